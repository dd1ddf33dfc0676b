module vfa_cmp
  import vfa_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_horizontal,
  input  logic [3:0]  in_code,
  input  logic [3:0]  in_fmt,
  input  logic [3:0]  in_dst_fmt,
  input  logic [1:0]  in_rm,
  input  logic        in_fz,
  input  logic        in_dn,
  input  logic        in_sat,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  input  logic [7:0]  in_act_a,
  input  logic [7:0]  in_act_b,
  output logic [63:0] s3_data,
  output logic [7:0]  s3_act,
  output logic [3:0]  s3_flags
);

  // element classes, indexed by the element's lowest byte
  logic [7:0] nan_a;
  logic [7:0] nan_b;
  logic [7:0] snan_a;
  logic [7:0] snan_b;
  logic [7:0] exp_zero_a;
  logic [7:0] exp_zero_b;
  logic [7:0] mant_zero_a;
  logic [7:0] mant_zero_b;

  vfa_cmp_classify u_classify_a (
    .fmt       (in_fmt),
    .data      (in_a),
    .nan       (nan_a),
    .snan      (snan_a),
    .exp_zero  (exp_zero_a),
    .mant_zero (mant_zero_a)
  );

  vfa_cmp_classify u_classify_b (
    .fmt       (in_fmt),
    .data      (in_b),
    .nan       (nan_b),
    .snan      (snan_b),
    .exp_zero  (exp_zero_b),
    .mant_zero (mant_zero_b)
  );

  function automatic logic [1:0] format_size(input logic [3:0] format);
    case (format)
      FMT_FP64: format_size = 2'd3;
      FMT_FP32: format_size = 2'd2;
      FMT_FP16,
      FMT_BF16: format_size = 2'd1;
      default:  format_size = 2'd0;
    endcase
  endfunction

  function automatic logic [7:0] start_mask(input logic [1:0] element_size);
    case (element_size)
      2'd0:    start_mask = 8'b1111_1111;
      2'd1:    start_mask = 8'b0101_0101;
      2'd2:    start_mask = 8'b0001_0001;
      default: start_mask = 8'b0000_0001;
    endcase
  endfunction

  function automatic logic [63:0] sign_mask(input logic [1:0] element_size);
    case (element_size)
      2'd0:    sign_mask = {8{8'h80}};
      2'd1:    sign_mask = {4{16'h8000}};
      2'd2:    sign_mask = {2{32'h8000_0000}};
      default: sign_mask = 64'h8000_0000_0000_0000;
    endcase
  endfunction

  // copy an element bit to every bit of the element
  function automatic logic [63:0] spread(input logic [7:0] element_bits, input logic [1:0] element_size);
    for (int j = 0; j < 8; j++) begin
      case (element_size)
        2'd0:    spread[8*j +: 8] = {8{element_bits[j]}};
        2'd1:    spread[8*j +: 8] = {8{element_bits[j & 6]}};
        2'd2:    spread[8*j +: 8] = {8{element_bits[j & 4]}};
        default: spread[8*j +: 8] = {8{element_bits[0]}};
      endcase
    end
  endfunction

  logic [1:0]  size;
  logic [7:0]  starts;
  logic [63:0] sign_bits;

  assign size = format_size(in_fmt);
  assign starts = start_mask(size);
  assign sign_bits = sign_mask(size);

  // operands, flushed wherever they are active
  logic [7:0]  both;
  logic [7:0]  only_a;
  logic [7:0]  only_b;
  logic [7:0]  flush_a;
  logic [7:0]  flush_b;
  logic [63:0] value_a;
  logic [63:0] value_b;
  logic [7:0]  zero_a;
  logic [7:0]  zero_b;

  assign both = in_act_a & in_act_b & starts;
  assign only_a = in_act_a & ~in_act_b & starts;
  assign only_b = in_act_b & ~in_act_a & starts;
  assign flush_a = {8{in_fz}} & in_act_a & starts & exp_zero_a;
  assign flush_b = {8{in_fz}} & in_act_b & starts & exp_zero_b;

  assign value_a = in_a & ~(spread(flush_a, size) & ~sign_bits);
  assign value_b = in_b & ~(spread(flush_b, size) & ~sign_bits);

  assign zero_a = exp_zero_a & (mant_zero_a | {8{in_fz}});
  assign zero_b = exp_zero_b & (mant_zero_b | {8{in_fz}});

  // magnitude compare, split at the element boundaries
  logic [63:0] magnitude_a;
  logic [63:0] magnitude_b;
  logic [7:0]  byte_greater;
  logic [7:0]  byte_equal;
  logic [3:0]  pair_greater;
  logic [3:0]  pair_equal;
  logic [1:0]  quad_greater;
  logic [1:0]  quad_equal;
  logic        lane_greater;
  logic        lane_equal;

  assign magnitude_a = in_a & ~sign_bits;
  assign magnitude_b = in_b & ~sign_bits;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      byte_greater[j] = magnitude_a[8*j +: 8] > magnitude_b[8*j +: 8];
      byte_equal[j] = magnitude_a[8*j +: 8] == magnitude_b[8*j +: 8];
    end
    for (int p = 0; p < 4; p++) begin
      pair_greater[p] = byte_greater[2*p+1] | (byte_equal[2*p+1] & byte_greater[2*p]);
      pair_equal[p] = byte_equal[2*p+1] & byte_equal[2*p];
    end
    for (int q = 0; q < 2; q++) begin
      quad_greater[q] = pair_greater[2*q+1] | (pair_equal[2*q+1] & pair_greater[2*q]);
      quad_equal[q] = pair_equal[2*q+1] & pair_equal[2*q];
    end
    lane_greater = quad_greater[1] | (quad_equal[1] & quad_greater[0]);
    lane_equal = quad_equal[1] & quad_equal[0];
  end

  logic [7:0] greater;
  logic [7:0] equal;
  logic [7:0] negative_a;
  logic [7:0] negative_b;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      case (size)
        2'd0: begin
          greater[k] = byte_greater[k];
          equal[k] = byte_equal[k];
          negative_a[k] = in_a[8*k+7];
          negative_b[k] = in_b[8*k+7];
        end
        2'd1: begin
          greater[k] = pair_greater[k/2];
          equal[k] = pair_equal[k/2];
          negative_a[k] = in_a[8*(k|1)+7];
          negative_b[k] = in_b[8*(k|1)+7];
        end
        2'd2: begin
          greater[k] = quad_greater[k/4];
          equal[k] = quad_equal[k/4];
          negative_a[k] = in_a[8*(k|3)+7];
          negative_b[k] = in_b[8*(k|3)+7];
        end
        default: begin
          greater[k] = lane_greater;
          equal[k] = lane_equal;
          negative_a[k] = in_a[63];
          negative_b[k] = in_b[63];
        end
      endcase
    end
  end

  // a flushed operand keeps its raw place in the order, which differs from that of a zero only against
  // another zero, and both_zero settles that case
  logic [7:0] less;
  logic [7:0] both_zero;

  assign both_zero = zero_a & zero_b;
  assign less = ~greater & ~equal;

  // ordering per element
  logic [7:0] unordered;
  logic [7:0] a_below_b;
  logic [7:0] b_below_a;
  logic [7:0] compare_equal;
  logic [7:0] compare_less;

  assign unordered = nan_a | nan_b;

  // total order of the values with -0 below +0
  assign a_below_b = (negative_a & ~negative_b)
                   | (~negative_a & ~negative_b & less)
                   | (negative_a & negative_b & greater);
  assign b_below_a = (negative_b & ~negative_a)
                   | (~negative_a & ~negative_b & greater)
                   | (negative_a & negative_b & less);

  assign compare_equal = ~unordered & ((equal & ~(negative_a ^ negative_b)) | both_zero);
  assign compare_less = ~unordered & ~both_zero & a_below_b;

  // choice per element
  logic       is_minimum;
  logic       is_maximum;
  logic [7:0] compare_true;
  logic [7:0] invalid;
  logic [7:0] take_a;
  logic [7:0] take_b;
  logic [7:0] take_nan;
  logic [7:0] take_ones;

  assign is_minimum = in_code inside {OP_MIN, OP_HMIN};
  assign is_maximum = in_code inside {OP_MAX, OP_HMAX};

  always_comb begin
    case (in_code)
      OP_CMPEQ: compare_true = compare_equal;
      OP_CMPLT: compare_true = compare_less;
      OP_CMPLE: compare_true = compare_less | compare_equal;
      OP_CMPUN: compare_true = unordered;
      default:  compare_true = 8'd0;
    endcase
  end

  always_comb begin
    if (in_code inside {OP_CMPLT, OP_CMPLE}) begin
      invalid = both & unordered;
    end else begin
      invalid = both & (snan_a | snan_b);
    end
  end

  always_comb begin
    take_a = only_a;
    take_b = only_b;
    take_nan = 8'd0;
    take_ones = 8'd0;
    if (is_minimum || is_maximum) begin
      take_nan = both & nan_a & nan_b;
      take_a = only_a | (both & ~nan_a & nan_b);
      take_b = only_b | (both & nan_a & ~nan_b);
      if (is_minimum) begin
        take_a = take_a | (both & ~unordered & a_below_b);
        take_b = take_b | (both & ~unordered & ~a_below_b);
      end else begin
        take_a = take_a | (both & ~unordered & b_below_a);
        take_b = take_b | (both & ~unordered & ~b_below_a);
      end
    end else begin
      take_ones = both & compare_true;
    end
  end

  logic [7:0] result_act;
  logic [3:0] result_flags;

  assign result_act = (in_act_a | in_act_b) & starts;

  always_comb begin
    result_flags = 4'd0;
    result_flags[FLAG_NV] = |invalid;
  end

  // choice stage
  logic        s1_clk;
  logic        s1_valid;
  logic [3:0]  s1_fmt;
  logic        s1_dn;
  logic [63:0] s1_value_a;
  logic [63:0] s1_value_b;
  logic [7:0]  s1_take_a;
  logic [7:0]  s1_take_b;
  logic [7:0]  s1_take_nan;
  logic [7:0]  s1_take_ones;
  logic [7:0]  s1_act;
  logic [3:0]  s1_flags;

  vfa_clock_gate u_s1_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (s1_clk)
  );

  always_ff @(posedge clk) begin
    s1_valid <= in_valid;
  end

  always_ff @(posedge s1_clk) begin
    s1_fmt <= in_fmt;
    s1_dn <= in_dn;
    s1_value_a <= value_a;
    s1_value_b <= value_b;
    s1_take_a <= take_a;
    s1_take_b <= take_b;
    s1_take_nan <= take_nan;
    s1_take_ones <= take_ones;
    s1_act <= result_act;
    s1_flags <= result_flags;
  end

  // NaN of the result
  logic [1:0]  s1_size;
  logic [63:0] quiet_bits;
  logic [63:0] default_nan;
  logic [63:0] nan_value;

  assign s1_size = format_size(s1_fmt);

  always_comb begin
    case (s1_fmt)
      FMT_FP64: begin
        quiet_bits = 64'h0008_0000_0000_0000;
        default_nan = 64'h7FF8_0000_0000_0000;
      end
      FMT_FP32: begin
        quiet_bits = {2{32'h0040_0000}};
        default_nan = {2{32'h7FC0_0000}};
      end
      FMT_FP16: begin
        quiet_bits = {4{16'h0200}};
        default_nan = {4{16'h7E00}};
      end
      FMT_BF16: begin
        quiet_bits = {4{16'h0040}};
        default_nan = {4{16'h7FC0}};
      end
      FMT_E4M3: begin
        quiet_bits = {8{8'h04}};
        default_nan = {8{8'h7F}};
      end
      default: begin
        quiet_bits = {8{8'h02}};
        default_nan = {8{8'h7E}};
      end
    endcase
  end

  // a NaN operand is never flushed, so the flushed A gives the NaN payload
  assign nan_value = s1_dn ? default_nan : (s1_value_a | quiet_bits);

  logic [63:0] result;

  assign result = (s1_value_a & spread(s1_take_a, s1_size))
                | (s1_value_b & spread(s1_take_b, s1_size))
                | (nan_value & spread(s1_take_nan, s1_size))
                | spread(s1_take_ones, s1_size);

  // result stages
  logic        s2_clk;
  logic        s3_clk;
  logic        s2_valid;
  logic        s3_valid;
  logic [63:0] s2_data;
  logic [63:0] s3_result;
  logic [7:0]  s2_act;
  logic [7:0]  s3_result_act;
  logic [3:0]  s2_flags;
  logic [3:0]  s3_result_flags;

  vfa_clock_gate u_s2_gate (
    .clk     (clk),
    .en      (s1_valid),
    .test_en (scan_en),
    .gclk    (s2_clk)
  );

  vfa_clock_gate u_s3_gate (
    .clk     (clk),
    .en      (s2_valid),
    .test_en (scan_en),
    .gclk    (s3_clk)
  );

  always_ff @(posedge clk) begin
    s2_valid <= s1_valid;
    s3_valid <= s2_valid;
  end

  always_ff @(posedge s2_clk) begin
    s2_data <= result;
    s2_act <= s1_act;
    s2_flags <= s1_flags;
  end

  always_ff @(posedge s3_clk) begin
    s3_result <= s2_data;
    s3_result_act <= s2_act;
    s3_result_flags <= s2_flags;
  end

  assign s3_data = s3_result;
  assign s3_act = {8{s3_valid}} & s3_result_act;
  assign s3_flags = {4{s3_valid}} & s3_result_flags;

endmodule
