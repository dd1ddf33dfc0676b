`timescale 1ns / 1ps

package vfa_tb_pkg;

  // encodings of the interface, typed in so that the bench also runs on a netlist
  typedef enum logic [3:0] {
    OP_ADD = 4'd0,
    OP_SUB = 4'd1,
    OP_CMPEQ = 4'd2,
    OP_CMPLT = 4'd3,
    OP_CMPLE = 4'd4,
    OP_CMPUN = 4'd5,
    OP_MIN = 4'd6,
    OP_MAX = 4'd7,
    OP_CVT = 4'd8,
    OP_HADD = 4'd9,
    OP_HMIN = 4'd10,
    OP_HMAX = 4'd11
  } op_e;

  typedef enum logic [3:0] {
    FMT_FP64 = 4'd0,
    FMT_FP32 = 4'd1,
    FMT_FP16 = 4'd2,
    FMT_BF16 = 4'd3,
    FMT_E4M3 = 4'd4,
    FMT_E5M2 = 4'd5,
    FMT_INT64 = 4'd8,
    FMT_INT32 = 4'd9,
    FMT_INT16 = 4'd10
  } fmt_e;

  parameter int FLAG_OVERRUN = 4;
  parameter int FLAG_NX = 3;
  parameter logic [9:0] REG_CTRL = 10'h000;
  parameter logic [9:0] REG_FLAGS = 10'h001;
  parameter logic [9:0] REG_STATUS = 10'h002;
  parameter int SCAN_CHAINS = 41;

  // must match the RTL package, because at 32 a 64-bit convert holds the next read one cycle
  parameter int CVT_WIDTH = 64;

  // one line of a vector file, fields from the top
  typedef struct packed {
    logic [3:0] op;
    logic [3:0] fmt;
    logic [3:0] dst_fmt;
    logic [3:0] rm;
    logic [3:0] zeroing;
    logic [7:0] ctrl;
    logic [7:0] tag;
    logic [63:0] pred;
    logic [511:0] src_a;
    logic [511:0] src_b;
    logic [511:0] exp_data;
    logic [63:0] exp_be;
    logic [3:0] exp_flags;
  } vector_t;

  parameter int VECTOR_BITS = $bits(vector_t);
  parameter int VECTOR_DIGITS = VECTOR_BITS / 4;

  // latency classes, in the order of the figures
  parameter int CLASS_ELEMENTWISE = 0;
  parameter int CLASS_FP64 = 1;
  parameter int CLASS_FP32 = 2;
  parameter int CLASS_FP16 = 3;
  parameter int CLASS_BF16 = 4;
  parameter int CLASS_FP8 = 5;
  parameter int CLASSES = 6;

  parameter logic [5:0] FLAGS_ALL = 6'h3f;

  function automatic string class_name(int latency_class);
    case (latency_class)
      CLASS_ELEMENTWISE: return "elementwise";
      CLASS_FP64: return "horizontal_fp64";
      CLASS_FP32: return "horizontal_fp32";
      CLASS_FP16: return "horizontal_fp16";
      CLASS_BF16: return "horizontal_bf16";
      default: return "horizontal_fp8";
    endcase
  endfunction

  function automatic bit is_float(logic [3:0] fmt);
    return fmt <= 4'd5;
  endfunction

  function automatic bit is_horizontal_op(logic [3:0] op);
    return op == OP_HADD || op == OP_HMIN || op == OP_HMAX;
  endfunction

  // element width in bytes, or 0 for an illegal code
  function automatic int format_bytes(logic [3:0] fmt);
    case (fmt)
      FMT_FP64, FMT_INT64: return 8;
      FMT_FP32, FMT_INT32: return 4;
      FMT_FP16, FMT_BF16, FMT_INT16: return 2;
      FMT_E4M3, FMT_E5M2: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic bit legal_convert(logic [3:0] src, logic [3:0] dst);
    case ({src, dst})
      {FMT_FP64, FMT_FP32}, {FMT_FP32, FMT_FP64},
      {FMT_FP32, FMT_FP16}, {FMT_FP16, FMT_FP32},
      {FMT_FP32, FMT_BF16}, {FMT_BF16, FMT_FP32},
      {FMT_FP16, FMT_E4M3}, {FMT_FP16, FMT_E5M2},
      {FMT_BF16, FMT_E4M3}, {FMT_BF16, FMT_E5M2},
      {FMT_E4M3, FMT_FP16}, {FMT_E5M2, FMT_FP16},
      {FMT_E4M3, FMT_BF16}, {FMT_E5M2, FMT_BF16},
      {FMT_FP64, FMT_INT64}, {FMT_INT64, FMT_FP64},
      {FMT_FP32, FMT_INT32}, {FMT_INT32, FMT_FP32},
      {FMT_FP16, FMT_INT16}, {FMT_INT16, FMT_FP16}: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit is_legal(vector_t v);
    bit rm_legal = v.rm <= 4'd3 || v.rm == 4'd7;
    if (!rm_legal) return 1'b0;
    case (v.op)
      OP_ADD, OP_SUB, OP_HADD: return v.fmt <= 4'd3;
      OP_CMPEQ, OP_CMPLT, OP_CMPLE, OP_CMPUN, OP_MIN, OP_MAX, OP_HMIN, OP_HMAX: return is_float(v.fmt);
      OP_CVT: return legal_convert(v.fmt, v.dst_fmt);
      default: return 1'b0;
    endcase
  endfunction

  function automatic int passes(logic [3:0] fmt);
    case (fmt)
      FMT_FP64: return 3;
      FMT_FP32: return 4;
      FMT_FP16, FMT_BF16: return 5;
      default: return 6;
    endcase
  endfunction

  function automatic bit is_reduction(vector_t v);
    return is_legal(v) && is_horizontal_op(v.op);
  endfunction

  function automatic int latency_class(vector_t v);
    if (!is_reduction(v)) return CLASS_ELEMENTWISE;
    case (v.fmt)
      FMT_FP64: return CLASS_FP64;
      FMT_FP32: return CLASS_FP32;
      FMT_FP16: return CLASS_FP16;
      FMT_BF16: return CLASS_BF16;
      default: return CLASS_FP8;
    endcase
  endfunction

  function automatic int expected_latency(vector_t v);
    if (!is_reduction(v)) return 5;
    return 4 * passes(v.fmt) + 1;
  endfunction

  // edges from this operation's read to the next read
  function automatic int read_gap(vector_t v);
    if (is_reduction(v)) return 4 * passes(v.fmt) - 3;
    if (CVT_WIDTH < 64 && is_legal(v) && v.op == OP_CVT && (format_bytes(v.fmt) == 8 || format_bytes(v.dst_fmt) == 8))
      return 2;
    return 1;
  endfunction

  function automatic int container_bytes(vector_t v);
    int source = format_bytes(v.fmt);
    int destination = format_bytes(v.dst_fmt);
    if (v.op == OP_CVT && destination > source) return destination;
    return source;
  endfunction

  // Functions with loops over the vector carry a no_inline_task pragma. Inlined at every
  // call site they made the bench's C++ take many minutes to compile.

  // byte enables that the predication rules give
  function automatic logic [63:0] rule_byte_enables(vector_t v);
    /* verilator no_inline_task */
    logic [63:0] enables = '0;
    int width;
    if (!is_legal(v)) return v.zeroing[0] ? '1 : '0;
    if (is_horizontal_op(v.op)) begin
      width = format_bytes(v.fmt);
      for (int b = 0; b < 64; b++) enables[b] = v.zeroing[0] || b < width;
      return enables;
    end
    width = container_bytes(v);
    for (int b = 0; b < 64; b++) enables[b] = v.zeroing[0] || v.pred[b - b % width];
    return enables;
  endfunction

  // bytes that must carry zero whatever the arithmetic gives
  function automatic logic [63:0] rule_zero_bytes(vector_t v);
    /* verilator no_inline_task */
    logic [63:0] zero = '0;
    int width;
    if (!is_legal(v)) return '1;
    if (is_horizontal_op(v.op)) begin
      width = format_bytes(v.fmt);
      for (int b = 0; b < 64; b++) zero[b] = b >= width;
      return zero;
    end
    width = container_bytes(v);
    for (int b = 0; b < 64; b++) zero[b] = !v.pred[b - b % width];
    return zero;
  endfunction

  function automatic logic [511:0] expand_bytes(logic [63:0] mask);
    /* verilator no_inline_task */
    logic [511:0] bits;
    for (int b = 0; b < 64; b++) bits[8*b +: 8] = {8{mask[b]}};
    return bits;
  endfunction

  function automatic logic [5:0] sticky_flags(vector_t v);
    return {!is_legal(v), 1'b0, v.exp_flags};
  endfunction

  // what keeps a vector from agreeing with the predication and encoding rules, or ""
  function automatic string vector_problem(vector_t v);
    /* verilator no_inline_task */
    if (v.rm[3] || v.zeroing[3:1] != 0) return $sformatf("rm %h zeroing %h out of range", v.rm, v.zeroing);
    if (v.exp_be !== rule_byte_enables(v))
      return $sformatf("exp_be %016h, the predication rules give %016h", v.exp_be, rule_byte_enables(v));
    if ((v.exp_data & expand_bytes(rule_zero_bytes(v))) != 0) return "exp_data is not zero in inactive or unwritten bytes";
    if (!is_legal(v) && v.exp_flags != 0) return $sformatf("an illegal encoding with flags %h", v.exp_flags);
    return "";
  endfunction

  function automatic vector_t make_vector(logic [3:0] op, logic [3:0] fmt, logic [3:0] rm, bit zeroing,
                                          logic [7:0] ctrl, logic [7:0] tag, logic [63:0] pred,
                                          logic [511:0] src_a, logic [511:0] src_b,
                                          logic [511:0] exp_data, logic [63:0] exp_be, logic [3:0] exp_flags);
    /* verilator no_inline_task */
    vector_t v;
    v.op = op;
    v.fmt = fmt;
    v.dst_fmt = fmt;
    v.rm = rm;
    v.zeroing = {3'b0, zeroing};
    v.ctrl = ctrl;
    v.tag = tag;
    v.pred = pred;
    v.src_a = src_a;
    v.src_b = src_b;
    v.exp_data = exp_data;
    v.exp_be = exp_be;
    v.exp_flags = exp_flags;
    return v;
  endfunction

  // a vector of one repeated element
  function automatic logic [511:0] splat(logic [3:0] fmt, logic [63:0] value);
    /* verilator no_inline_task */
    logic [511:0] bits;
    int width = 8 * format_bytes(fmt);
    for (int j = 0; j < 512 / width; j++)
      for (int k = 0; k < width; k++) bits[j * width + k] = value[k];
    return bits;
  endfunction

  function automatic logic [511:0] set_element(logic [511:0] bits, logic [3:0] fmt, int index, logic [63:0] value);
    /* verilator no_inline_task */
    int width = 8 * format_bytes(fmt);
    for (int k = 0; k < width; k++) bits[index * width + k] = value[k];
    return bits;
  endfunction

  // predicate bit of an element's lowest byte
  function automatic logic [63:0] element_pred(logic [3:0] fmt, int index);
    /* verilator no_inline_task */
    logic [63:0] pred = '0;
    pred[index * format_bytes(fmt)] = 1'b1;
    return pred;
  endfunction

  function automatic logic [63:0] all_elements_pred(logic [3:0] fmt);
    /* verilator no_inline_task */
    logic [63:0] pred = '0;
    for (int b = 0; b < 64; b += format_bytes(fmt)) pred[b] = 1'b1;
    return pred;
  endfunction

  // constants of the directed cases
  function automatic logic [63:0] float_one(logic [3:0] fmt);
    case (fmt)
      FMT_FP64: return 64'h3ff0_0000_0000_0000;
      FMT_FP32: return 64'h3f80_0000;
      FMT_FP16: return 64'h3c00;
      FMT_BF16: return 64'h3f80;
      FMT_E4M3: return 64'h38;
      default: return 64'h3c;
    endcase
  endfunction

  function automatic logic [63:0] float_two(logic [3:0] fmt);
    case (fmt)
      FMT_FP64: return 64'h4000_0000_0000_0000;
      FMT_FP32: return 64'h4000_0000;
      FMT_FP16: return 64'h4000;
      FMT_BF16: return 64'h4000;
      default: return 64'h40;
    endcase
  endfunction

  function automatic logic [63:0] float_three(logic [3:0] fmt);
    case (fmt)
      FMT_FP64: return 64'h4008_0000_0000_0000;
      FMT_FP32: return 64'h4040_0000;
      FMT_FP16: return 64'h4200;
      FMT_BF16: return 64'h4040;
      FMT_E4M3: return 64'h44;
      default: return 64'h42;
    endcase
  endfunction

  // the element count of the format as a float: 8, 16, 32 or 64
  function automatic logic [63:0] float_count(logic [3:0] fmt);
    case (fmt)
      FMT_FP64: return 64'h4020_0000_0000_0000;
      FMT_FP32: return 64'h4180_0000;
      FMT_FP16: return 64'h5000;
      default: return 64'h4200;
    endcase
  endfunction

  // one less than the element count: 7, 15, 31 or 31
  function automatic logic [63:0] float_count_less_one(logic [3:0] fmt);
    case (fmt)
      FMT_FP64: return 64'h401c_0000_0000_0000;
      FMT_FP32: return 64'h4170_0000;
      FMT_FP16: return 64'h4fc0;
      default: return 64'h41f8;
    endcase
  endfunction

  // below half an ulp of 1.0: 2^-60, 2^-30, 2^-12, 2^-10
  function automatic logic [63:0] float_tiny(logic [3:0] fmt);
    case (fmt)
      FMT_FP64: return 64'h3c30_0000_0000_0000;
      FMT_FP32: return 64'h3080_0000;
      FMT_FP16: return 64'h0c00;
      default: return 64'h3a80;
    endcase
  endfunction

  function automatic logic [63:0] float_largest(logic [3:0] fmt);
    case (fmt)
      FMT_FP64: return 64'h7fef_ffff_ffff_ffff;
      FMT_FP32: return 64'h7f7f_ffff;
      FMT_FP16: return 64'h7bff;
      default: return 64'h7f7f;
    endcase
  endfunction

  function automatic logic [63:0] float_infinity(logic [3:0] fmt);
    case (fmt)
      FMT_FP64: return 64'h7ff0_0000_0000_0000;
      FMT_FP32: return 64'h7f80_0000;
      FMT_FP16: return 64'h7c00;
      default: return 64'h7f80;
    endcase
  endfunction

  function automatic logic [63:0] float_signaling_nan(logic [3:0] fmt);
    case (fmt)
      FMT_FP64: return 64'h7ff0_0000_0000_0001;
      FMT_FP32: return 64'h7f80_0001;
      FMT_FP16: return 64'h7c01;
      default: return 64'h7f81;
    endcase
  endfunction

  // 512 bits of noise from one seed
  function automatic logic [511:0] scramble(logic [31:0] seed);
    /* verilator no_inline_task */
    logic [511:0] bits;
    logic [31:0] state = seed | 32'h1;
    for (int k = 0; k < 16; k++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      bits[32*k +: 32] = state;
    end
    return bits;
  endfunction

  // every issue field but iss_valid
  function automatic logic [1111:0] junk_issue(logic [31:0] seed);
    /* verilator no_inline_task */
    return {scramble(seed ^ 32'h9e37_79b9)[87:0], scramble(seed), scramble(~seed)};
  endfunction

  // directed operations; FILLER stands for operands that must not matter
  parameter logic [511:0] FILLER = {16{32'h5a3c_96e1}};
  parameter logic [63:0] FP32_THREE_QUARTER_ULP = 64'h33c0_0000;

  // 1.0 + 0.75 ulp in every FP32 element, which rounds up under RNE and RUP and down under RTZ and RDN
  function automatic vector_t rounding_add(logic [7:0] tag, logic [3:0] rm, logic [7:0] ctrl);
    /* verilator no_inline_task */
    logic [1:0] mode = rm == 4'd7 ? ctrl[1:0] : rm[1:0];
    logic [63:0] result = (mode == 2'd0 || mode == 2'd3) ? 64'h3f80_0001 : 64'h3f80_0000;
    return make_vector(OP_ADD, FMT_FP32, rm, 1'b1, ctrl, tag, '1, splat(FMT_FP32, float_one(FMT_FP32)),
                       splat(FMT_FP32, FP32_THREE_QUARTER_ULP), splat(FMT_FP32, result), '1, 4'h8);
  endfunction

  // 1.0 + 2.0 in every FP32 element, exact and without a flag
  function automatic vector_t exact_add(logic [7:0] tag);
    /* verilator no_inline_task */
    return make_vector(OP_ADD, FMT_FP32, 4'd0, 1'b1, 8'h00, tag, '1, splat(FMT_FP32, float_one(FMT_FP32)),
                       splat(FMT_FP32, float_two(FMT_FP32)), splat(FMT_FP32, float_three(FMT_FP32)), '1, 4'h0);
  endfunction

  // CTRL probes, an FP16 add and an FP16 to E5M2 convert, whose results show the CTRL value in force.
  // The add shows RM, FZ and DN. The convert shows SAT as well, but RM only in part once FZ and SAT are set.
  parameter int PROBE_KINDS = 2;
  parameter int PROBE_ADD = 0;
  parameter int PROBE_CONVERT = 1;

  function automatic string probe_name(int kind);
    return kind == PROBE_ADD ? "add" : "convert";
  endfunction

  // one lane's sources, elements from the bottom
  function automatic logic [63:0] probe_lane_source(int kind, bit odd, bit operand_b);
    if (kind == PROBE_CONVERT) return operand_b ? FILLER[63:0] : odd ? 64'hff00_fbff_81c0_01c0 : 64'h7c00_7bff_81c0_01c0;
    if (operand_b) return odd ? 64'h7d11_8400_9200_1200 : 64'h3c00_0001_9200_1200;
    return odd ? 64'h3c00_0600_bc00_3c00 : 64'hfe55_0400_bc00_3c00;
  endfunction

  // Add elements: +-(1.0 + 0.75 ulp), then 2^-14 plus the smallest subnormal (even lanes) or an exact
  // difference of 2^-15 (odd lanes), then a NaN in A (even lanes) or a signaling NaN in B (odd lanes).
  // Convert elements: +-1.75 * 2^-16, which fall on E5M2 subnormals, then +-65504, which overflows
  // E5M2 when rounded away from zero, then +infinity (even lanes) or a negative NaN (odd lanes).
  function automatic logic [63:0] probe_lane_result(int kind, bit odd, logic [4:0] ctrl);
    bit away_up = ctrl[1:0] == 2'd0 || ctrl[1:0] == 2'd3;
    bit away_down = ctrl[1:0] == 2'd0 || ctrl[1:0] == 2'd2;
    bit flush = ctrl[2];
    bit default_nan = ctrl[3];
    bit saturate = ctrl[4];
    logic [15:0] element[4];
    if (kind == PROBE_ADD) begin
      element[0] = away_up ? 16'h3c01 : 16'h3c00;
      element[1] = away_down ? 16'hbc01 : 16'hbc00;
      if (odd) begin
        element[2] = flush ? 16'h0000 : 16'h0200;
        element[3] = default_nan ? 16'h7e00 : 16'h7f11;
      end
      else begin
        element[2] = flush ? 16'h0400 : 16'h0401;
        element[3] = default_nan ? 16'h7e00 : 16'hfe55;
      end
    end
    else begin
      element[0] = flush ? 16'h00 : away_up ? 16'h02 : 16'h01;
      element[1] = flush ? 16'h80 : away_down ? 16'h82 : 16'h81;
      if (odd) begin
        element[2] = away_down && !saturate ? 16'hfc : 16'hfb;
        element[3] = default_nan ? 16'h7e : 16'hff;
      end
      else begin
        element[2] = away_up && !saturate ? 16'h7c : 16'h7b;
        element[3] = saturate ? 16'h7b : 16'h7c;
      end
    end
    return {element[3], element[2], element[1], element[0]};
  endfunction

  function automatic logic [511:0] probe_result(int kind, logic [4:0] ctrl);
    /* verilator no_inline_task */
    logic [511:0] bits;
    for (int lane = 0; lane < 8; lane++) bits[64*lane +: 64] = probe_lane_result(kind, lane[0], ctrl);
    return bits;
  endfunction

  // the add's invalid comes from the signaling NaN, and the convert's overflow from 65504 in every mode but RTZ
  function automatic logic [3:0] probe_flags(int kind, logic [4:0] ctrl);
    if (kind == PROBE_ADD) return {1'b1, ctrl[2], 2'b01};
    return {1'b1, !ctrl[2], ctrl[1:0] != 2'd1, 1'b0};
  endfunction

  function automatic vector_t ctrl_probe(int kind, logic [7:0] tag);
    /* verilator no_inline_task */
    vector_t v;
    logic [511:0] source_a;
    logic [511:0] source_b;
    for (int lane = 0; lane < 8; lane++) begin
      source_a[64*lane +: 64] = probe_lane_source(kind, lane[0], 1'b0);
      source_b[64*lane +: 64] = probe_lane_source(kind, lane[0], 1'b1);
    end
    v = make_vector(kind == PROBE_ADD ? OP_ADD : OP_CVT, FMT_FP16, 4'd7, 1'b1, 8'h00, tag, '1, source_a, source_b,
                    probe_result(kind, 5'h00), '1, probe_flags(kind, 5'h00));
    if (kind == PROBE_CONVERT) v.dst_fmt = FMT_E5M2;
    return v;
  endfunction

  function automatic vector_t invalid_add(logic [7:0] tag, logic [7:0] ctrl);
    /* verilator no_inline_task */
    return make_vector(OP_ADD, FMT_FP32, 4'd0, 1'b1, ctrl, tag, '1, splat(FMT_FP32, float_infinity(FMT_FP32)),
                       splat(FMT_FP32, 64'hff80_0000), splat(FMT_FP32, 64'h7fc0_0000), '1, 4'h1);
  endfunction

  function automatic vector_t overflow_add(logic [7:0] tag, logic [7:0] ctrl);
    /* verilator no_inline_task */
    return make_vector(OP_ADD, FMT_FP32, 4'd0, 1'b1, ctrl, tag, '1, splat(FMT_FP32, float_largest(FMT_FP32)),
                       splat(FMT_FP32, float_largest(FMT_FP32)), splat(FMT_FP32, float_infinity(FMT_FP32)), '1, 4'ha);
  endfunction

  function automatic vector_t illegal_op(logic [7:0] tag, logic [7:0] ctrl);
    /* verilator no_inline_task */
    return make_vector(4'd12, FMT_FP64, 4'd0, 1'b1, ctrl, tag, '1, FILLER, ~FILLER, '0, '1, 4'h0);
  endfunction

  // E4M3 maximum of six passes over 64 elements of 1.0 with 2.0 at one position
  function automatic vector_t slow_max(logic [7:0] tag, logic [7:0] ctrl);
    /* verilator no_inline_task */
    logic [511:0] source = set_element(splat(FMT_E4M3, float_one(FMT_E4M3)), FMT_E4M3, int'(tag) % 64, float_two(FMT_E4M3));
    return make_vector(OP_HMAX, FMT_E4M3, 4'd0, 1'b1, ctrl, tag, '1, source, FILLER, {448'b0, float_two(FMT_E4M3)},
                       '1, 4'h0);
  endfunction

  function automatic logic [511:0] element_zero(logic [3:0] fmt, logic [63:0] value);
    return set_element('0, fmt, 0, value);
  endfunction

  function automatic logic [63:0] element_zero_be(logic [3:0] fmt, bit zeroing);
    return zeroing ? '1 : (64'hff >> (8 - format_bytes(fmt)));
  endfunction

  // reductions of the design review cases in every format that has them, and 0 past the last
  function automatic bit reduction_case(int index, output vector_t v);
    /* verilator no_inline_task */
    vector_t cases[$];
    logic [3:0] fmt;
    logic [3:0] op;
    logic [511:0] source;
    logic [63:0] pred;
    int count;
    int lane_elements;
    int partner;
    for (int f = 0; f < 6; f++) begin
      fmt = 4'(f);
      op = f < 4 ? OP_HADD : OP_HMAX;
      count = 64 / format_bytes(fmt);
      lane_elements = count / 8;

      // single active element, at the far end, among larger inactive ones
      source = set_element(splat(fmt, float_three(fmt)), fmt, count - 1, float_one(fmt));
      for (int zeroing = 0; zeroing < 2; zeroing++)
        cases.push_back(make_vector(op, fmt, 4'd0, zeroing[0], 8'h00, 8'h00, element_pred(fmt, count - 1), source,
                                    FILLER, element_zero(fmt, float_one(fmt)), element_zero_be(fmt, zeroing[0]), 4'h0));

      // two active elements, one in lane 0 and one in the last lane
      source = set_element(splat(fmt, float_three(fmt)), fmt, 1, float_one(fmt));
      source = set_element(source, fmt, count - 1, op == OP_HADD ? float_one(fmt) : float_two(fmt));
      pred = element_pred(fmt, 1) | element_pred(fmt, count - 1);
      cases.push_back(make_vector(op, fmt, 4'd0, 1'b1, 8'h00, 8'h00, pred, source, FILLER,
                                  element_zero(fmt, float_two(fmt)), '1, 4'h0));

      // no active element
      for (int zeroing = 0; zeroing < 2; zeroing++)
        cases.push_back(make_vector(op, fmt, 4'd0, zeroing[0], 8'h00, 8'h00, '0, FILLER, FILLER, '0,
                                    element_zero_be(fmt, zeroing[0]), 4'h0));

      // merging with element 0 inactive
      source = set_element(splat(fmt, float_one(fmt)), fmt, 0, float_three(fmt));
      pred = all_elements_pred(fmt) & ~element_pred(fmt, 0);
      cases.push_back(make_vector(op, fmt, 4'd0, 1'b0, 8'h00, 8'h00, pred, source, FILLER,
                                  element_zero(fmt, op == OP_HADD ? float_count_less_one(fmt) : float_one(fmt)),
                                  element_zero_be(fmt, 1'b0), 4'h0));

      // element-wise work right before a zeroing reduction leaves 3.0 in every lane's last stage
      if (op == OP_HADD)
        cases.push_back(make_vector(OP_ADD, fmt, 4'd0, 1'b1, 8'h00, 8'h00, '1, splat(fmt, float_one(fmt)),
                                    splat(fmt, float_two(fmt)), splat(fmt, float_three(fmt)), '1, 4'h0));
      else
        cases.push_back(make_vector(OP_MAX, fmt, 4'd0, 1'b1, 8'h00, 8'h00, '1, splat(fmt, float_one(fmt)),
                                    splat(fmt, float_three(fmt)), splat(fmt, float_three(fmt)), '1, 4'h0));
      cases.push_back(make_vector(op, fmt, 4'd0, 1'b1, 8'h00, 8'h00, '1, splat(fmt, float_one(fmt)), FILLER,
                                  element_zero(fmt, op == OP_HADD ? float_count(fmt) : float_one(fmt)), '1, 4'h0));

      // inexact raised in one pass only: element 0 meets the tiny element in pass p
      if (op == OP_HADD) begin
        for (int p = 1; p <= passes(fmt); p++) begin
          if (p <= 3) partner = (8 >> p) * lane_elements;
          else partner = lane_elements >> (p - 3);
          source = set_element(set_element('0, fmt, 0, float_one(fmt)), fmt, partner, float_tiny(fmt));
          cases.push_back(make_vector(op, fmt, 4'd0, 1'b1, 8'h00, 8'h00, '1, source, FILLER,
                                      element_zero(fmt, float_one(fmt)), '1, 4'h8));
        end

        // invalid from a signaling NaN and overflow, both in pass 1 only
        source = set_element(splat(fmt, float_one(fmt)), fmt, 4 * lane_elements, float_signaling_nan(fmt));
        cases.push_back(make_vector(OP_HMIN, fmt, 4'd0, 1'b1, 8'h00, 8'h00, '1, source, FILLER,
                                    element_zero(fmt, float_one(fmt)), '1, 4'h1));
        source = set_element(set_element('0, fmt, 0, float_largest(fmt)), fmt, 4 * lane_elements, float_largest(fmt));
        cases.push_back(make_vector(op, fmt, 4'd0, 1'b1, 8'h00, 8'h00, '1, source, FILLER,
                                    element_zero(fmt, float_infinity(fmt)), '1, 4'ha));
      end
    end

    // maximum of -5.0 (element 0) and -3.0 (element 6) in FP64, the others +7.0 and inactive
    source = splat(FMT_FP64, 64'h401c_0000_0000_0000);
    source = set_element(set_element(source, FMT_FP64, 0, 64'hc014_0000_0000_0000), FMT_FP64, 6, 64'hc008_0000_0000_0000);
    cases.push_back(make_vector(OP_HMAX, FMT_FP64, 4'd0, 1'b1, 8'h00, 8'h00, 64'h0001_0000_0000_0001, source, FILLER,
                                element_zero(FMT_FP64, 64'hc008_0000_0000_0000), '1, 4'h0));

    if (index >= cases.size()) return 1'b0;
    v = cases[index];
    v.tag = 8'(index);
    return 1'b1;
  endfunction

endpackage
