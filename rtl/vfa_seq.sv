module vfa_seq
  import vfa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   buffer_read,
  input  logic                   head_legal,
  input  logic [3:0]             head_op,
  input  logic [3:0]             head_fmt,
  input  logic [3:0]             head_dst_fmt,
  input  logic [2:0]             head_rm,
  input  logic                   head_zeroing,
  input  logic [TAG_BITS-1:0]    head_tag,
  output logic                   read_allowed,

  input  logic [1:0]             ctrl_rm,
  input  logic                   ctrl_fz,
  input  logic                   ctrl_dn,
  input  logic                   ctrl_sat,

  input  logic [PRED_BITS-1:0]   read_pred,

  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0]       lane_wb,
  output logic [2*LANES-1:0]     lane_src,
  output logic [1:0]             lane_span,
  output logic [3:0]             lane_code,
  output logic [3:0]             lane_fmt,
  output logic [3:0]             lane_dst_fmt,
  output logic [1:0]             lane_rm,
  output logic                   lane_fz,
  output logic                   lane_dn,
  output logic                   lane_sat,
  output logic [PRED_BITS-1:0]   lane_pred,

  output logic [3:0]             fold_first,
  output logic [1:0]             fold_pair,
  output logic                   fold_next,

  input  logic [15:0]            fold_flags,
  input  logic [4*LANES-1:0]     res_flags,

  output logic                   wb_valid,
  output logic [TAG_BITS-1:0]    wb_tag,
  output logic [PRED_BITS-1:0]   wb_be,
  output logic [3:0]             wb_flags,
  output logic [3:0]             result_flags,
  output logic                   result_illegal
);

  function automatic logic [1:0] size_log2(logic [3:0] fmt);
    case (fmt)
      FMT_FP64, FMT_INT64: return 2'd3;
      FMT_FP32, FMT_INT32: return 2'd2;
      FMT_FP16, FMT_BF16, FMT_INT16: return 2'd1;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [2:0] pass_count(logic [3:0] fmt);
    case (fmt)
      FMT_FP64: return 3'd3;
      FMT_FP32: return 3'd4;
      FMT_FP16, FMT_BF16: return 3'd5;
      default: return 3'd6;
    endcase
  endfunction

  // decode at the read edge
  logic       horizontal;
  logic       wide_convert;
  logic [1:0] size;
  logic [1:0] resolved_rm;

  always_comb begin
    horizontal = head_op == OP_HADD || head_op == OP_HMIN || head_op == OP_HMAX;
    if (head_op == OP_CVT && size_log2(head_dst_fmt) > size_log2(head_fmt)) begin
      size = size_log2(head_dst_fmt);
    end else begin
      size = size_log2(head_fmt);
    end
    wide_convert = head_op == OP_CVT && size == 2'd3;
    resolved_rm = head_rm == RM_DYN ? ctrl_rm : head_rm[1:0];
  end

  // reduction sequencer
  logic       seq_active;
  logic [1:0] seq_phase;
  logic [2:0] seq_pass;
  logic [2:0] seq_passes;
  logic [2:0] pass_number;
  logic       pass_due;
  logic       convert_hold;

  assign pass_due = seq_active && seq_phase == 2'd3;
  assign pass_number = seq_pass + 3'd1;
  assign read_allowed = !seq_active && !convert_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
      seq_phase <= '0;
      seq_pass <= '0;
      seq_passes <= '0;
      convert_hold <= 1'b0;
    end else begin
      if (buffer_read && horizontal) begin
        seq_active <= 1'b1;
        seq_phase <= '0;
        seq_pass <= 3'd1;
        seq_passes <= pass_count(head_fmt);
      end else if (seq_active) begin
        seq_phase <= seq_phase + 2'd1;
        if (pass_due) begin
          seq_pass <= pass_number;
          seq_active <= pass_number != seq_passes;
        end
      end

      // a 64-bit convert takes two cycles of a narrow convert unit
      convert_hold <= CVT_WIDTH < 64 && buffer_read && wide_convert;
    end
  end

  // lane control for the next pass
  logic [LANES-1:0]   next_valid;
  logic [LANES-1:0]   next_wb;
  logic [2*LANES-1:0] next_src;
  logic [1:0]         next_span;
  logic [3:0]         next_first;
  logic [1:0]         next_pair;
  logic               next_next;
  logic               next_result;
  logic               next_accumulate;
  logic               final_pass;

  always_comb begin
    next_valid = '0;
    next_wb = '0;
    next_src = '0;
    next_span = '0;
    next_first = '0;
    next_pair = '0;
    next_next = 1'b0;
    next_result = 1'b0;
    next_accumulate = 1'b0;
    final_pass = pass_number == seq_passes;

    if (buffer_read && horizontal) begin
      next_valid[3:0] = '1;
      for (int lane = 0; lane < 4; lane++) begin
        next_src[2*lane +: 2] = SRC_FIRST;
      end
      next_first = '1;
      next_accumulate = 1'b1;
    end else if (buffer_read) begin
      next_valid = '1;
      next_wb = '1;
      next_result = 1'b1;
    end else if (pass_due) begin
      next_wb[0] = final_pass;
      next_result = final_pass;
      next_accumulate = !final_pass;
      case (pass_number)
        3'd2: begin
          next_valid[1:0] = '1;
          next_src[1:0] = SRC_FOLD;
          next_src[3:2] = SRC_FOLD;
          next_pair = '1;
        end
        3'd3: begin
          next_valid[0] = 1'b1;
          next_src[1:0] = SRC_FOLD;
          next_next = 1'b1;
        end
        default: begin
          next_valid[0] = 1'b1;
          next_src[1:0] = SRC_WITHIN;
          next_span = 2'(seq_passes - pass_number);
        end
      endcase
    end
  end

  // dispatch stage, seen by the tiles before their operand registers
  logic dispatch_new;
  logic dispatch_result;
  logic dispatch_accumulate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_wb <= '0;
      lane_src <= '0;
      lane_span <= '0;
      fold_first <= '0;
      fold_pair <= '0;
      fold_next <= 1'b0;
      dispatch_new <= 1'b0;
      dispatch_result <= 1'b0;
      dispatch_accumulate <= 1'b0;
    end else begin
      lane_valid <= next_valid;
      lane_wb <= next_wb;
      lane_src <= next_src;
      lane_span <= next_span;
      fold_first <= next_first;
      fold_pair <= next_pair;
      fold_next <= next_next;
      dispatch_new <= buffer_read;
      dispatch_result <= next_result;
      dispatch_accumulate <= next_accumulate;
    end
  end

  // operation fields, loaded at the read edge and held through a reduction
  logic                clk_dispatch;
  logic                dispatch_legal;
  logic                dispatch_horizontal;
  logic                dispatch_zeroing;
  logic [1:0]          dispatch_size;
  logic [TAG_BITS-1:0] dispatch_tag;

  vfa_clock_gate u_gate_dispatch (
    .clk     (clk),
    .en      (buffer_read),
    .test_en (scan_en),
    .gclk    (clk_dispatch)
  );

  always_ff @(posedge clk_dispatch) begin
    lane_code <= head_op;
    lane_fmt <= head_fmt;
    lane_dst_fmt <= head_dst_fmt;
    lane_rm <= resolved_rm;
    lane_fz <= ctrl_fz;
    lane_dn <= ctrl_dn;
    lane_sat <= ctrl_sat;
    dispatch_legal <= head_legal;
    dispatch_horizontal <= horizontal;
    dispatch_zeroing <= head_zeroing;
    dispatch_size <= size;
    dispatch_tag <= head_tag;
  end

  // illegal operations run with no active element
  assign lane_pred = read_pred & {PRED_BITS{dispatch_legal}};

  // byte enables
  logic [PRED_BITS-1:0] element_active;
  logic [PRED_BITS-1:0] next_be;

  always_comb begin
    for (int b = 0; b < PRED_BITS; b++) begin
      case (dispatch_size)
        2'd0: element_active[b] = read_pred[b];
        2'd1: element_active[b] = read_pred[b - b % 2];
        2'd2: element_active[b] = read_pred[b - b % 4];
        default: element_active[b] = read_pred[b - b % 8];
      endcase
      if (dispatch_horizontal) begin
        next_be[b] = dispatch_zeroing || b < (1 << dispatch_size);
      end else begin
        next_be[b] = dispatch_zeroing || (dispatch_legal && element_active[b]);
      end
    end
  end

  // shadow pipeline beside the lanes
  logic                 opr_result;
  logic                 opr_accumulate;
  logic                 s1_result;
  logic                 s1_accumulate;
  logic                 s2_result;
  logic                 s2_accumulate;
  logic                 s3_accumulate;
  logic                 s3_illegal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opr_result <= 1'b0;
      opr_accumulate <= 1'b0;
      s1_result <= 1'b0;
      s1_accumulate <= 1'b0;
      s2_result <= 1'b0;
      s2_accumulate <= 1'b0;
      s3_accumulate <= 1'b0;
    end else begin
      opr_result <= dispatch_result;
      opr_accumulate <= dispatch_accumulate;
      s1_result <= opr_result;
      s1_accumulate <= opr_accumulate;
      s2_result <= s1_result;
      s2_accumulate <= s1_accumulate;
      s3_accumulate <= s2_accumulate;
    end
  end

  logic                 clk_opr;
  logic                 clk_s1;
  logic                 clk_s2;
  logic [TAG_BITS-1:0]  opr_tag;
  logic [PRED_BITS-1:0] opr_be;
  logic                 opr_illegal;
  logic [TAG_BITS-1:0]  s1_tag;
  logic [PRED_BITS-1:0] s1_be;
  logic                 s1_illegal;
  logic [TAG_BITS-1:0]  s2_tag;
  logic [PRED_BITS-1:0] s2_be;
  logic                 s2_illegal;

  vfa_clock_gate u_gate_opr (
    .clk     (clk),
    .en      (dispatch_new),
    .test_en (scan_en),
    .gclk    (clk_opr)
  );

  vfa_clock_gate u_gate_s1 (
    .clk     (clk),
    .en      (opr_result),
    .test_en (scan_en),
    .gclk    (clk_s1)
  );

  vfa_clock_gate u_gate_s2 (
    .clk     (clk),
    .en      (s1_result),
    .test_en (scan_en),
    .gclk    (clk_s2)
  );

  // loaded only by a read, which leaves a reduction's tag and enables for its final pass
  always_ff @(posedge clk_opr) begin
    opr_tag <= dispatch_tag;
    opr_be <= next_be;
    opr_illegal <= !dispatch_legal;
  end

  always_ff @(posedge clk_s1) begin
    s1_tag <= opr_tag;
    s1_be <= opr_be;
    s1_illegal <= opr_illegal;
  end

  always_ff @(posedge clk_s2) begin
    s2_tag <= s1_tag;
    s2_be <= s1_be;
    s2_illegal <= s1_illegal;
  end

  // writeback registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_tag <= '0;
      wb_be <= '0;
      s3_illegal <= 1'b0;
    end else begin
      wb_valid <= s2_result;
      wb_tag <= s2_result ? s2_tag : '0;
      wb_be <= s2_result ? s2_be : '0;
      s3_illegal <= s2_result && s2_illegal;
    end
  end

  // flags of the earlier reduction passes
  logic [3:0] fold_flags_any;
  logic [3:0] lane_flags_any;
  logic [3:0] reduction_flags;

  always_comb begin
    fold_flags_any = '0;
    for (int lane = 0; lane < 4; lane++) begin
      fold_flags_any |= fold_flags[4*lane +: 4];
    end
    lane_flags_any = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_flags_any |= res_flags[4*lane +: 4];
    end
  end

  // cleared at every writeback, so that it never reaches an element-wise result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduction_flags <= '0;
    end else if (s3_accumulate) begin
      reduction_flags <= reduction_flags | fold_flags_any;
    end else if (wb_valid) begin
      reduction_flags <= '0;
    end
  end

  assign wb_flags = lane_flags_any | (reduction_flags & {4{wb_valid}});
  assign result_flags = wb_valid ? wb_flags : '0;
  assign result_illegal = s3_illegal;

endmodule
