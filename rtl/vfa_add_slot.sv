module vfa_add_slot
  import vfa_pkg::*;
#(
  parameter int WIDTH = 64,
  parameter int EXP_BITS = 11,
  parameter int SIG_BITS = 53
) (
  input  logic             s1_clk,
  input  logic             s2_clk,
  input  fmt_e             in_fmt,
  input  logic             in_subtract,
  input  logic             in_fz,
  input  logic             in_dn,
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic             in_act_a,
  input  logic             in_act_b,
  input  fmt_e             s2_fmt,
  input  rm_e              s2_rm,
  input  logic             s2_fz,
  output logic [WIDTH-1:0] result,
  output logic [3:0]       result_flags,
  output logic             result_act
);

  localparam int MANT_BITS = SIG_BITS - 1;
  localparam int ALIGN_BITS = SIG_BITS + 3;
  localparam int SUM_BITS = SIG_BITS + 4;
  localparam int NEAR_BITS = SIG_BITS + 1;
  localparam int FRAME_BITS = SIG_BITS + 2;
  localparam int COUNT_BITS = $clog2(NEAR_BITS + 1);

  function automatic logic [EXP_BITS-1:0] exp_ones(input fmt_e format);
    case (format)
      FMT_FP64: exp_ones = EXP_BITS'(2047);
      FMT_FP16: exp_ones = EXP_BITS'(31);
      default:  exp_ones = EXP_BITS'(255);
    endcase
  endfunction

  // weight of the last kept bit of a result frame
  function automatic logic [FRAME_BITS-1:0] round_unit(input fmt_e format);
    int precision;
    case (format)
      FMT_FP64: precision = 53;
      FMT_FP32: precision = 24;
      FMT_FP16: precision = 11;
      default:  precision = 8;
    endcase
    if (precision > SIG_BITS) begin
      precision = SIG_BITS;
    end
    round_unit = FRAME_BITS'(1) << (FRAME_BITS - precision);
  endfunction

  // unpack
  logic                 sign_a;
  logic                 sign_b;
  logic [EXP_BITS-1:0]  field_a;
  logic [EXP_BITS-1:0]  field_b;
  logic [MANT_BITS-1:0] mant_a;
  logic [MANT_BITS-1:0] mant_b;

  vfa_add_unpack #(
    .WIDTH     (WIDTH),
    .EXP_BITS  (EXP_BITS),
    .MANT_BITS (MANT_BITS)
  ) u_unpack_a (
    .fmt      (in_fmt),
    .raw      (in_a),
    .sign     (sign_a),
    .exponent (field_a),
    .mantissa (mant_a)
  );

  vfa_add_unpack #(
    .WIDTH     (WIDTH),
    .EXP_BITS  (EXP_BITS),
    .MANT_BITS (MANT_BITS)
  ) u_unpack_b (
    .fmt      (in_fmt),
    .raw      (in_b),
    .sign     (sign_b),
    .exponent (field_b),
    .mantissa (mant_b)
  );

  // classify
  logic [EXP_BITS-1:0] ones;
  logic                max_exp_a;
  logic                max_exp_b;
  logic                nan_a;
  logic                nan_b;
  logic                snan_a;
  logic                snan_b;
  logic                inf_a;
  logic                inf_b;
  logic                normal_a;
  logic                normal_b;

  assign ones = exp_ones(in_fmt);
  assign max_exp_a = field_a == ones;
  assign max_exp_b = field_b == ones;
  assign nan_a = max_exp_a & (|mant_a);
  assign nan_b = max_exp_b & (|mant_b);
  assign snan_a = nan_a & ~mant_a[MANT_BITS-1];
  assign snan_b = nan_b & ~mant_b[MANT_BITS-1];
  assign inf_a = max_exp_a & ~(|mant_a);
  assign inf_b = max_exp_b & ~(|mant_b);
  assign normal_a = |field_a;
  assign normal_b = |field_b;

  // subnormals read as zero under flush-to-zero
  logic [MANT_BITS-1:0] fraction_a;
  logic [MANT_BITS-1:0] fraction_b;
  logic [SIG_BITS-1:0]  sig_a;
  logic [SIG_BITS-1:0]  sig_b;
  logic [EXP_BITS-1:0]  exp_a;
  logic [EXP_BITS-1:0]  exp_b;

  assign fraction_a = (in_fz & ~normal_a) ? '0 : mant_a;
  assign fraction_b = (in_fz & ~normal_b) ? '0 : mant_b;
  assign sig_a = {normal_a, fraction_a};
  assign sig_b = {normal_b, fraction_b};
  assign exp_a = normal_a ? field_a : EXP_BITS'(1);
  assign exp_b = normal_b ? field_b : EXP_BITS'(1);

  // swap by magnitude
  logic                sign_b_effective;
  logic                effective_subtract;
  logic                b_larger;
  logic [SIG_BITS-1:0] big_sig;
  logic [SIG_BITS-1:0] small_sig;
  logic [EXP_BITS-1:0] big_exp;
  logic                big_sign;
  logic [EXP_BITS-1:0] distance;

  assign sign_b_effective = sign_b ^ in_subtract;
  assign effective_subtract = sign_a ^ sign_b_effective;
  assign b_larger = {field_b, fraction_b} > {field_a, fraction_a};
  assign big_sig = b_larger ? sig_b : sig_a;
  assign small_sig = b_larger ? sig_a : sig_b;
  assign big_exp = b_larger ? exp_b : exp_a;
  assign big_sign = b_larger ? sign_b_effective : sign_a;
  assign distance = b_larger ? (exp_b - exp_a) : (exp_a - exp_b);

  // far path alignment with sticky
  logic [ALIGN_BITS-1:0] small_wide;
  logic [ALIGN_BITS-1:0] shifted;
  logic [ALIGN_BITS-1:0] lost;
  logic [ALIGN_BITS-1:0] aligned;

  assign small_wide = {small_sig, 3'b000};
  assign shifted = small_wide >> distance;
  assign lost = small_wide & ~({ALIGN_BITS{1'b1}} << distance);
  assign aligned = {shifted[ALIGN_BITS-1:1], shifted[0] | (|lost)};

  // near path for close effective subtraction
  logic near;

  assign near = effective_subtract & (distance <= EXP_BITS'(1));

  // special results
  logic                 both;
  logic                 special;
  logic                 special_sign;
  logic [EXP_BITS-1:0]  special_exp;
  logic [MANT_BITS-1:0] special_mant;
  logic                 special_invalid;
  logic [MANT_BITS-1:0] quiet;

  assign both = in_act_a & in_act_b;
  assign special = ~both | nan_a | nan_b | inf_a | inf_b;
  assign quiet = {1'b1, {(MANT_BITS - 1){1'b0}}};

  always_comb begin
    special_sign = 1'b0;
    special_exp = '0;
    special_mant = '0;
    special_invalid = 1'b0;
    if (in_act_a & ~in_act_b) begin
      special_sign = sign_a;
      special_exp = field_a;
      special_mant = fraction_a;
    end else if (~in_act_a & in_act_b) begin
      special_sign = sign_b;
      special_exp = field_b;
      special_mant = fraction_b;
    end else if (both) begin
      if (nan_a | nan_b) begin
        special_invalid = snan_a | snan_b;
        special_exp = ones;
        if (in_dn) begin
          special_mant = quiet;
        end else if (nan_a) begin
          special_sign = sign_a;
          special_mant = mant_a | quiet;
        end else begin
          special_sign = sign_b;
          special_mant = mant_b | quiet;
        end
      end else if (inf_a & inf_b & effective_subtract) begin
        special_invalid = 1'b1;
        special_exp = ones;
        special_mant = quiet;
      end else if (inf_a) begin
        special_sign = sign_a;
        special_exp = ones;
      end else if (inf_b) begin
        special_sign = sign_b_effective;
        special_exp = ones;
      end
    end
  end

  // special results ride through the adder as big + 0 and need no
  // registers of their own
  logic                  s1_sign;
  logic [EXP_BITS-1:0]   s1_exp;
  logic [SIG_BITS-1:0]   s1_big;
  logic [ALIGN_BITS-1:0] s1_small;
  logic                  s1_subtract;
  logic                  s1_near;
  logic                  s1_special;
  logic                  s1_invalid;
  logic                  s1_act;

  always_ff @(posedge s1_clk) begin
    s1_sign <= special ? special_sign : big_sign;
    s1_exp <= special ? special_exp : big_exp;
    s1_big <= special ? {1'b0, special_mant} : big_sig;
    s1_small <= special ? '0 : aligned;
    s1_subtract <= ~special & effective_subtract;
    s1_near <= ~special & near;
    s1_special <= special;
    s1_invalid <= special_invalid;
    s1_act <= in_act_a | in_act_b;
  end

  // significand add
  logic [SUM_BITS-1:0] addend;
  logic [SUM_BITS-1:0] sum;

  assign addend = {1'b0, s1_small} ^ {SUM_BITS{s1_subtract}};
  assign sum = {1'b0, s1_big, 3'b000} + addend + SUM_BITS'(s1_subtract);

  // a one at the limit position keeps the left shift from taking the
  // exponent below 1, where the result stays subnormal
  logic [NEAR_BITS-1:0]   limit;
  logic [COUNT_BITS-1:0]  count;

  assign limit = NEAR_BITS'({1'b1, {NEAR_BITS{1'b0}}} >> s1_exp);

  vfa_add_lzc #(
    .WIDTH      (NEAR_BITS),
    .COUNT_BITS (COUNT_BITS)
  ) u_lzc (
    .value (sum[SUM_BITS-2:2] | limit),
    .count (count)
  );

  // S2
  logic [SUM_BITS-1:0]   s2_sum;
  logic [COUNT_BITS-1:0] s2_count;
  logic [EXP_BITS-1:0]   s2_exp;
  logic                  s2_sign;
  logic                  s2_subtract;
  logic                  s2_near;
  logic                  s2_special;
  logic                  s2_invalid;
  logic                  s2_zero;
  logic                  s2_act;

  always_ff @(posedge s2_clk) begin
    s2_sum <= sum;
    s2_count <= count;
    s2_exp <= s1_exp;
    s2_sign <= s1_sign;
    s2_subtract <= s1_subtract;
    s2_near <= s1_near;
    s2_special <= s1_special;
    s2_invalid <= s1_invalid;
    s2_zero <= ~(|sum);
    s2_act <= s1_act;
  end

  // near path normalization
  logic [NEAR_BITS-1:0]  near_shifted;
  logic [FRAME_BITS-1:0] near_frame;
  logic [EXP_BITS:0]     near_exp;

  assign near_shifted = s2_sum[SUM_BITS-2:2] << s2_count;
  assign near_frame = {near_shifted, 1'b0};
  assign near_exp = {1'b0, s2_exp} - (EXP_BITS + 1)'(s2_count);

  // far path normalization, one bit either way
  logic [FRAME_BITS-1:0] far_frame;
  logic [EXP_BITS:0]     far_exp;

  always_comb begin
    if (s2_sum[SUM_BITS-1]) begin
      far_frame = {s2_sum[SUM_BITS-1:3], |s2_sum[2:0]};
      far_exp = {1'b0, s2_exp} + 1'b1;
    end else if (s2_sum[SUM_BITS-2] | ~s2_subtract) begin
      far_frame = {s2_sum[SUM_BITS-2:2], |s2_sum[1:0]};
      far_exp = {1'b0, s2_exp};
    end else begin
      far_frame = s2_sum[SUM_BITS-3:0];
      far_exp = {1'b0, s2_exp} - 1'b1;
    end
  end

  // round
  logic [FRAME_BITS-1:0] frame;
  logic [EXP_BITS:0]     exp_norm;
  logic [FRAME_BITS-1:0] unit;
  logic [FRAME_BITS-1:0] half;
  logic                  lsb;
  logic                  guard;
  logic                  sticky;
  logic                  inexact;
  logic                  increment;
  logic [FRAME_BITS:0]   rounded;
  logic                  carry;
  logic [EXP_BITS:0]     limit_exp;
  logic                  tiny;
  logic                  overflow;
  logic                  to_infinity;

  assign frame = s2_near ? near_frame : far_frame;
  assign exp_norm = s2_near ? near_exp : far_exp;
  assign unit = round_unit(s2_fmt);
  assign half = unit >> 1;
  assign lsb = |(frame & unit);
  assign guard = |(frame & half);
  assign sticky = |(frame & (half - 1'b1));
  assign inexact = guard | sticky;

  always_comb begin
    case (s2_rm)
      RM_RNE:  increment = guard & (sticky | lsb);
      RM_RDN:  increment = s2_sign & inexact;
      RM_RUP:  increment = ~s2_sign & inexact;
      default: increment = 1'b0;
    endcase
  end

  assign rounded = {1'b0, frame & ~(unit - 1'b1)} + (increment ? {1'b0, unit} : '0);
  assign carry = rounded[FRAME_BITS];
  assign limit_exp = {1'b0, exp_ones(s2_fmt)};
  assign tiny = ~frame[FRAME_BITS-1];
  assign overflow = (exp_norm >= limit_exp) | (carry & (exp_norm == limit_exp - 1'b1));
  assign to_infinity = (s2_rm == RM_RNE) | (s2_rm == RM_RUP & ~s2_sign) | (s2_rm == RM_RDN & s2_sign);

  // result fields
  logic                 out_sign;
  logic [EXP_BITS-1:0]  out_exp;
  logic [MANT_BITS-1:0] out_mant;
  logic [EXP_BITS-1:0]  exp_final;

  assign exp_final = exp_norm[EXP_BITS-1:0] + EXP_BITS'(carry);

  always_comb begin
    out_sign = s2_sign;
    out_exp = exp_final;
    out_mant = rounded[FRAME_BITS-2 -: MANT_BITS];
    result_flags = 4'd0;
    if (s2_special) begin
      out_exp = s2_exp;
      out_mant = s2_sum[SUM_BITS-3 -: MANT_BITS];
      result_flags[FLAG_NV] = s2_invalid;
    end else if (s2_zero) begin
      out_sign = s2_subtract ? (s2_rm == RM_RDN) : s2_sign;
      out_exp = '0;
      out_mant = '0;
    end else if (tiny) begin
      out_exp = '0;
      if (s2_fz) begin
        out_mant = '0;
        result_flags[FLAG_UF] = 1'b1;
        result_flags[FLAG_NX] = 1'b1;
      end
    end else if (overflow) begin
      result_flags[FLAG_OF] = 1'b1;
      result_flags[FLAG_NX] = 1'b1;
      if (to_infinity) begin
        out_exp = exp_ones(s2_fmt);
        out_mant = '0;
      end else begin
        out_exp = exp_ones(s2_fmt) - 1'b1;
        out_mant = '1;
      end
    end else begin
      result_flags[FLAG_NX] = inexact;
    end
  end

  // pack
  logic [10:0] exp_wide;
  logic [63:0] mant_wide;
  logic [63:0] packed_wide;

  assign exp_wide = 11'(out_exp);
  assign mant_wide = {out_mant, {(64 - MANT_BITS){1'b0}}};

  always_comb begin
    case (s2_fmt)
      FMT_FP64: packed_wide = {out_sign, exp_wide, mant_wide[63:12]};
      FMT_FP32: packed_wide = {32'd0, out_sign, exp_wide[7:0], mant_wide[63:41]};
      FMT_FP16: packed_wide = {48'd0, out_sign, exp_wide[4:0], mant_wide[63:54]};
      default:  packed_wide = {48'd0, out_sign, exp_wide[7:0], mant_wide[63:57]};
    endcase
  end

  assign result = packed_wide[WIDTH-1:0];
  assign result_act = s2_act;

endmodule
