module vfa_cvt_element
  import vfa_pkg::*;
#(
  parameter int WIDTH = 64
) (
  input  logic             s1_clk,
  input  logic             s2_clk,
  input  logic [3:0]       in_fmt,
  input  logic [3:0]       in_dst_fmt,
  input  logic             in_fz,
  input  logic             in_sat,
  input  logic [WIDTH-1:0] in_data,
  input  logic [3:0]       s1_dst_fmt,
  input  logic             s1_dn,
  input  logic             s1_sat,
  input  logic [3:0]       s2_dst_fmt,
  input  logic [1:0]       s2_rm,
  input  logic             s2_fz,
  input  logic             s2_dn,
  input  logic             s2_sat,
  output logic [WIDTH-1:0] result,
  output logic [3:0]       flags
);

  localparam int COUNT_BITS = $clog2(WIDTH + 1);
  localparam int LEVELS = $clog2(WIDTH);
  localparam int SHIFT_BITS = $clog2(WIDTH + 2);
  localparam int EXP_BITS = 13;

  typedef logic signed [EXP_BITS-1:0] exponent_t;

  // destination format constants, 64 bits wide and cut to WIDTH where used
  typedef struct packed {
    logic        is_int;
    logic        is_fp8;
    logic        is_e4m3;
    logic [6:0]  precision;
    exponent_t   exponent_min;
    exponent_t   exponent_max;
    logic [63:0] exponent_mask;
    logic [63:0] fraction_mask;
    logic [63:0] quiet_mask;
    logic [63:0] sign_mask;
    logic [63:0] width_mask;
    logic [63:0] max_finite;
  } format_t;

  function automatic format_t destination(input logic [3:0] code);
    format_t f;
    f = '0;
    case (code)
      FMT_FP64: begin
        f.precision = 7'd53;
        f.exponent_min = -13'sd1022;
        f.exponent_max = 13'sd1023;
        f.exponent_mask = 64'h7FF0_0000_0000_0000;
        f.fraction_mask = 64'h000F_FFFF_FFFF_FFFF;
        f.quiet_mask = 64'h0008_0000_0000_0000;
        f.sign_mask = 64'h8000_0000_0000_0000;
        f.width_mask = 64'hFFFF_FFFF_FFFF_FFFF;
        f.max_finite = 64'h7FEF_FFFF_FFFF_FFFF;
      end
      FMT_FP32: begin
        f.precision = 7'd24;
        f.exponent_min = -13'sd126;
        f.exponent_max = 13'sd127;
        f.exponent_mask = 64'h7F80_0000;
        f.fraction_mask = 64'h007F_FFFF;
        f.quiet_mask = 64'h0040_0000;
        f.sign_mask = 64'h8000_0000;
        f.width_mask = 64'hFFFF_FFFF;
        f.max_finite = 64'h7F7F_FFFF;
      end
      FMT_FP16: begin
        f.precision = 7'd11;
        f.exponent_min = -13'sd14;
        f.exponent_max = 13'sd15;
        f.exponent_mask = 64'h7C00;
        f.fraction_mask = 64'h03FF;
        f.quiet_mask = 64'h0200;
        f.sign_mask = 64'h8000;
        f.width_mask = 64'hFFFF;
        f.max_finite = 64'h7BFF;
      end
      FMT_BF16: begin
        f.precision = 7'd8;
        f.exponent_min = -13'sd126;
        f.exponent_max = 13'sd127;
        f.exponent_mask = 64'h7F80;
        f.fraction_mask = 64'h007F;
        f.quiet_mask = 64'h0040;
        f.sign_mask = 64'h8000;
        f.width_mask = 64'hFFFF;
        f.max_finite = 64'h7F7F;
      end
      FMT_E4M3: begin
        f.is_fp8 = 1'b1;
        f.is_e4m3 = 1'b1;
        f.precision = 7'd4;
        f.exponent_min = -13'sd6;
        f.exponent_max = 13'sd8;
        f.exponent_mask = 64'h78;
        f.fraction_mask = 64'h07;
        f.quiet_mask = 64'h04;
        f.sign_mask = 64'h80;
        f.width_mask = 64'hFF;
        f.max_finite = 64'h7E;
      end
      FMT_E5M2: begin
        f.is_fp8 = 1'b1;
        f.precision = 7'd3;
        f.exponent_min = -13'sd14;
        f.exponent_max = 13'sd15;
        f.exponent_mask = 64'h7C;
        f.fraction_mask = 64'h03;
        f.quiet_mask = 64'h02;
        f.sign_mask = 64'h80;
        f.width_mask = 64'hFF;
        f.max_finite = 64'h7B;
      end
      FMT_INT64: begin
        f.is_int = 1'b1;
        f.precision = 7'd64;
        f.exponent_min = 13'sd63;
        f.exponent_max = 13'sd63;
        f.sign_mask = 64'h8000_0000_0000_0000;
        f.width_mask = 64'hFFFF_FFFF_FFFF_FFFF;
        f.max_finite = 64'h7FFF_FFFF_FFFF_FFFF;
      end
      FMT_INT32: begin
        f.is_int = 1'b1;
        f.precision = 7'd32;
        f.exponent_min = 13'sd31;
        f.exponent_max = 13'sd31;
        f.sign_mask = 64'h8000_0000;
        f.width_mask = 64'hFFFF_FFFF;
        f.max_finite = 64'h7FFF_FFFF;
      end
      FMT_INT16: begin
        f.is_int = 1'b1;
        f.precision = 7'd16;
        f.exponent_min = 13'sd15;
        f.exponent_max = 13'sd15;
        f.sign_mask = 64'h8000;
        f.width_mask = 64'hFFFF;
        f.max_finite = 64'h7FFF;
      end
      default: ;
    endcase
    return f;
  endfunction

  function automatic logic [COUNT_BITS-1:0] leading_zeros(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0]      empty;
    logic [COUNT_BITS-1:0] count [WIDTH];
    for (int i = 0; i < WIDTH; i++) begin
      empty[i] = ~value[WIDTH-1-i];
      count[i] = '0;
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < (WIDTH >> (level + 1)); i++) begin
        if (empty[2*i]) begin
          count[i] = count[2*i+1] | COUNT_BITS'(1 << level);
        end else begin
          count[i] = count[2*i];
        end
        empty[i] = empty[2*i] & empty[2*i+1];
      end
    end
    if (empty[0]) begin
      return COUNT_BITS'(WIDTH);
    end
    return count[0];
  endfunction

  function automatic int format_width(input logic [3:0] code);
    case (code)
      FMT_FP64, FMT_INT64: return 64;
      FMT_FP32, FMT_INT32: return 32;
      FMT_FP16, FMT_BF16, FMT_INT16: return 16;
      default: return 8;
    endcase
  endfunction

  function automatic int format_bias(input logic [3:0] code);
    case (code)
      FMT_FP64: return 1023;
      FMT_FP32, FMT_BF16: return 127;
      FMT_FP16, FMT_E5M2: return 15;
      FMT_E4M3: return 7;
      default: return 0;
    endcase
  endfunction

  function automatic logic format_is_int(input logic [3:0] code);
    return (code == FMT_INT64) | (code == FMT_INT32) | (code == FMT_INT16);
  endfunction

  // limits of a convert pair, as constants against the source's biased exponent field. Each
  // call below has constant arguments, so the table folds to a decoder of the two format codes.
  typedef struct packed {
    exponent_t   shift_base;
    exponent_t   clamp_limit;
    exponent_t   low_limit;
    exponent_t   high_limit;
    logic [10:0] exponent_offset;
    logic        subnormal_tiny;
  } limits_t;

  function automatic limits_t pair_limits(input logic [3:0] src, input logic [3:0] dst);
    limits_t limits;
    format_t target;
    int      precision;
    int      exponent_min;
    int      exponent_max;
    target = destination(dst);
    precision = int'(target.precision);
    exponent_min = int'(target.exponent_min);
    exponent_max = int'(target.exponent_max);
    limits.shift_base = exponent_t'(WIDTH - precision + exponent_min + format_bias(src));
    limits.clamp_limit = exponent_t'(exponent_min + format_bias(src) - precision - 1);
    limits.low_limit = exponent_t'(exponent_min + format_bias(src));
    limits.high_limit = exponent_t'(exponent_max + format_bias(src));
    if (format_is_int(src)) begin
      limits.exponent_offset = 11'(format_width(src) - 1 + format_bias(dst));
    end else begin
      limits.exponent_offset = 11'(format_bias(dst) - format_bias(src));
    end
    limits.subnormal_tiny = (exponent_min + format_bias(src)) > 0;
    return limits;
  endfunction

  localparam int PAIRS = 20;
  localparam logic [7:0] PAIR_CODES [PAIRS] = '{
    {FMT_FP64, FMT_FP32}, {FMT_FP32, FMT_FP64}, {FMT_FP64, FMT_INT64}, {FMT_INT64, FMT_FP64},
    {FMT_FP32, FMT_FP16}, {FMT_FP16, FMT_FP32}, {FMT_FP32, FMT_BF16}, {FMT_BF16, FMT_FP32},
    {FMT_FP32, FMT_INT32}, {FMT_INT32, FMT_FP32},
    {FMT_FP16, FMT_E4M3}, {FMT_FP16, FMT_E5M2}, {FMT_BF16, FMT_E4M3}, {FMT_BF16, FMT_E5M2},
    {FMT_E4M3, FMT_FP16}, {FMT_E5M2, FMT_FP16}, {FMT_E4M3, FMT_BF16}, {FMT_E5M2, FMT_BF16},
    {FMT_FP16, FMT_INT16}, {FMT_INT16, FMT_FP16}
  };

  // source fields
  logic [63:0] source;
  logic        source_int;
  logic        source_fp8;
  logic        source_e4m3;
  logic        source_sign;
  logic [10:0] exponent_field;
  logic        exponent_ones;
  logic [62:0] fraction;
  logic [63:0] int_justified;

  assign source = 64'(in_data);

  always_comb begin
    source_int = 1'b0;
    source_fp8 = 1'b0;
    source_e4m3 = 1'b0;
    source_sign = 1'b0;
    exponent_field = '0;
    exponent_ones = 1'b0;
    fraction = '0;
    int_justified = '0;
    case (in_fmt)
      FMT_FP64: begin
        if (WIDTH >= 64) begin
          source_sign = source[63];
          exponent_field = source[62:52];
          exponent_ones = &source[62:52];
          fraction = {source[51:0], 11'b0};
        end
      end
      FMT_FP32: begin
        if (WIDTH >= 32) begin
          source_sign = source[31];
          exponent_field = {3'b0, source[30:23]};
          exponent_ones = &source[30:23];
          fraction = {source[22:0], 40'b0};
        end
      end
      FMT_FP16: begin
        source_sign = source[15];
        exponent_field = {6'b0, source[14:10]};
        exponent_ones = &source[14:10];
        fraction = {source[9:0], 53'b0};
      end
      FMT_BF16: begin
        source_sign = source[15];
        exponent_field = {3'b0, source[14:7]};
        exponent_ones = &source[14:7];
        fraction = {source[6:0], 56'b0};
      end
      FMT_E4M3: begin
        source_fp8 = 1'b1;
        source_e4m3 = 1'b1;
        source_sign = source[7];
        exponent_field = {7'b0, source[6:3]};
        exponent_ones = &source[6:3];
        fraction = {source[2:0], 60'b0};
      end
      FMT_E5M2: begin
        source_fp8 = 1'b1;
        source_sign = source[7];
        exponent_field = {6'b0, source[6:2]};
        exponent_ones = &source[6:2];
        fraction = {source[1:0], 61'b0};
      end
      FMT_INT64: begin
        if (WIDTH >= 64) begin
          source_int = 1'b1;
          source_sign = source[63];
          int_justified = source;
        end
      end
      FMT_INT32: begin
        if (WIDTH >= 32) begin
          source_int = 1'b1;
          source_sign = source[31];
          int_justified = {source[31:0], 32'b0};
        end
      end
      FMT_INT16: begin
        source_int = 1'b1;
        source_sign = source[15];
        int_justified = {source[15:0], 48'b0};
      end
      default: ;
    endcase
  end

  // significand, left-justified
  logic             exponent_zero;
  logic             fraction_zero;
  logic [63:0]      float_significand;
  logic [63:0]      int_magnitude;
  logic [63:0]      int_complement;
  logic [WIDTH-1:0] significand;
  logic [WIDTH-1:0] count_input;

  assign exponent_zero = exponent_field == '0;
  assign fraction_zero = fraction == '0;
  assign float_significand = {~exponent_zero, fraction};
  assign int_magnitude = source_sign ? -int_justified : int_justified;
  assign int_complement = int_justified ^ {64{source_sign}};
  assign significand = source_int ? int_magnitude[63 -: WIDTH] : float_significand[63 -: WIDTH];

  // a negative integer is counted on its ones' complement, which can read one more leading zero
  // than the magnitude has. The normalizing shift in stage 2 takes the extra place back.
  assign count_input = source_int ? int_complement[63 -: WIDTH] : float_significand[63 -: WIDTH];

  // classify
  logic source_nan;
  logic source_inf;
  logic source_zero;
  logic source_snan;
  logic source_subnormal;
  logic source_finite;

  assign source_nan = ~source_int & exponent_ones & (source_e4m3 ? (&fraction[62:60]) : ~fraction_zero);
  assign source_inf = ~source_int & ~source_e4m3 & exponent_ones & fraction_zero;
  assign source_snan = source_nan & ~source_fp8 & ~fraction[62];
  assign source_subnormal = ~source_int & exponent_zero;
  assign source_finite = ~source_nan & ~source_inf & ~source_zero;

  always_comb begin
    if (source_int) begin
      source_zero = int_justified == '0;
    end else begin
      source_zero = exponent_zero & (fraction_zero | in_fz);
    end
  end

  // pair limits
  limits_t limits;

  always_comb begin
    limits = '0;
    for (int i = 0; i < PAIRS; i++) begin
      if ((format_width(PAIR_CODES[i][7:4]) <= WIDTH) && (format_width(PAIR_CODES[i][3:0]) <= WIDTH)
          && ({in_fmt, in_dst_fmt} == PAIR_CODES[i])) begin
        limits = pair_limits(PAIR_CODES[i][7:4], PAIR_CODES[i][3:0]);
      end
    end
  end

  // range tests and the right shift of unnormalized results
  format_t               target;
  logic [COUNT_BITS-1:0] count;
  exponent_t             exponent_used;
  logic [SHIFT_BITS-1:0] shift;
  logic                  tiny;
  logic                  overflow_early;
  logic                  at_max;
  logic                  normalize;
  logic [10:0]           biased_base;
  logic                  saturate;
  logic                  invalid;

  assign target = destination(in_dst_fmt);
  assign count = leading_zeros(count_input);
  assign exponent_used = exponent_zero ? 13'sd1 : exponent_t'(exponent_field);

  always_comb begin
    if (exponent_used > limits.shift_base) begin
      shift = '0;
    end else if (exponent_used < limits.clamp_limit) begin
      shift = SHIFT_BITS'(WIDTH + 1);
    end else begin
      shift = limits.shift_base[SHIFT_BITS-1:0] - exponent_used[SHIFT_BITS-1:0];
    end
  end

  // a subnormal source is tiny in a destination whose normal range does not reach further down
  always_comb begin
    if (source_subnormal) begin
      tiny = limits.subnormal_tiny;
    end else begin
      tiny = exponent_used < limits.low_limit;
    end
    tiny = tiny & source_finite & ~source_int & ~target.is_int;
  end

  assign overflow_early = source_finite & ~source_int & ~source_subnormal & (exponent_used > limits.high_limit);
  assign at_max = source_finite & ~source_int & ~source_subnormal & (exponent_used == limits.high_limit);
  assign normalize = ~target.is_int & ~tiny;
  assign saturate = target.is_int & (source_inf | overflow_early);
  assign invalid = (source_snan & ~target.is_int)
                 | (target.is_int & (source_nan | source_inf | overflow_early))
                 | (target.is_e4m3 & source_inf & ~in_sat);
  assign biased_base = (source_int ? 11'd0 : exponent_used[10:0]) + limits.exponent_offset;

  // stage 1 registers
  logic                  s1_sign;
  logic [WIDTH-1:0]      s1_significand;
  logic [COUNT_BITS-1:0] s1_count;
  logic [SHIFT_BITS-1:0] s1_shift;
  logic                  s1_nan;
  logic                  s1_inf;
  logic                  s1_zero;
  logic                  s1_overflow;
  logic                  s1_at_max;
  logic                  s1_tiny;
  logic                  s1_normalize;
  logic [10:0]           s1_biased_base;
  logic                  s1_saturate;
  logic                  s1_invalid;

  always_ff @(posedge s1_clk) begin
    s1_sign <= source_sign;
    s1_significand <= significand;
    s1_count <= count;
    s1_shift <= shift;
    s1_nan <= source_nan;
    s1_inf <= source_inf;
    s1_zero <= source_zero;
    s1_overflow <= overflow_early;
    s1_at_max <= at_max;
    s1_tiny <= tiny;
    s1_normalize <= normalize;
    s1_biased_base <= biased_base;
    s1_saturate <= saturate;
    s1_invalid <= invalid;
  end

  // normalized results, cut at the destination's precision
  logic [WIDTH:0]   normalized_wide;
  logic             count_over;
  logic [WIDTH-1:0] normalized;
  logic [63:0]      normalized_full;
  logic [63:0]      normal_aligned;
  logic             normal_guard;
  logic             normal_sticky;

  assign normalized_wide = {1'b0, s1_significand} << s1_count;
  assign count_over = normalized_wide[WIDTH];
  assign normalized = count_over ? normalized_wide[WIDTH:1] : normalized_wide[WIDTH-1:0];
  assign normalized_full = 64'(normalized) << (64 - WIDTH);

  always_comb begin
    normal_aligned = '0;
    normal_guard = 1'b0;
    normal_sticky = 1'b0;
    case (s1_dst_fmt)
      FMT_FP64: begin
        normal_aligned = 64'(normalized_full[63:11]);
        normal_guard = normalized_full[10];
        normal_sticky = |normalized_full[9:0];
      end
      FMT_FP32: begin
        normal_aligned = 64'(normalized_full[63:40]);
        normal_guard = normalized_full[39];
        normal_sticky = |normalized_full[38:0];
      end
      FMT_FP16: begin
        normal_aligned = 64'(normalized_full[63:53]);
        normal_guard = normalized_full[52];
        normal_sticky = |normalized_full[51:0];
      end
      FMT_BF16: begin
        normal_aligned = 64'(normalized_full[63:56]);
        normal_guard = normalized_full[55];
        normal_sticky = |normalized_full[54:0];
      end
      FMT_E4M3: begin
        normal_aligned = 64'(normalized_full[63:60]);
        normal_guard = normalized_full[59];
        normal_sticky = |normalized_full[58:0];
      end
      FMT_E5M2: begin
        normal_aligned = 64'(normalized_full[63:61]);
        normal_guard = normalized_full[60];
        normal_sticky = |normalized_full[59:0];
      end
      default: ;
    endcase
  end

  // tiny and integer results, shifted right from the source's own position
  logic [WIDTH:0]   extended;
  logic [WIDTH:0]   shifted;
  logic [WIDTH:0]   lost_mask;
  logic [WIDTH-1:0] aligned;
  logic             guard;
  logic             sticky;

  assign extended = {s1_significand, 1'b0};
  assign shifted = extended >> s1_shift;
  assign lost_mask = ~({(WIDTH + 1){1'b1}} << s1_shift);

  always_comb begin
    if (s1_normalize) begin
      aligned = normal_aligned[WIDTH-1:0];
      guard = normal_guard;
      sticky = normal_sticky;
    end else begin
      aligned = shifted[WIDTH:1];
      guard = shifted[0];
      sticky = |(extended & lost_mask);
    end
  end

  // exponent placed above the fraction
  format_t     target_s2;
  logic [10:0] biased;
  logic [63:0] exponent_placed;

  assign target_s2 = destination(s1_dst_fmt);
  assign biased = s1_biased_base - 11'(s1_count) + 11'(count_over);

  always_comb begin
    exponent_placed = '0;
    case (s1_dst_fmt)
      FMT_FP64: exponent_placed[62:52] = biased;
      FMT_FP32: exponent_placed[30:23] = biased[7:0];
      FMT_FP16: exponent_placed[14:10] = biased[4:0];
      FMT_BF16: exponent_placed[14:7] = biased[7:0];
      FMT_E4M3: exponent_placed[6:3] = biased[3:0];
      FMT_E5M2: exponent_placed[6:2] = biased[4:0];
      default: ;
    endcase
  end

  // packed result before the increment
  logic [63:0] packed_value;
  logic        rounding_bits;
  logic        nan_result;
  logic        result_sign;

  assign nan_result = (s1_nan & ~target_s2.is_int) | (s1_inf & target_s2.is_e4m3 & ~s1_sat);
  assign result_sign = s1_sign & ~(nan_result & s1_dn);
  assign rounding_bits = ~s1_nan & ~s1_inf & ~s1_zero;

  always_comb begin
    if (target_s2.is_e4m3 & nan_result) begin
      packed_value = target_s2.exponent_mask | target_s2.fraction_mask;
    end else if (nan_result & s1_dn) begin
      packed_value = target_s2.exponent_mask | target_s2.quiet_mask;
    end else if (nan_result) begin
      packed_value = target_s2.exponent_mask | target_s2.quiet_mask | (64'(aligned) & target_s2.fraction_mask);
    end else if (s1_inf & target_s2.is_fp8 & s1_sat) begin
      packed_value = target_s2.max_finite;
    end else if (s1_inf & ~target_s2.is_int) begin
      packed_value = target_s2.exponent_mask;
    end else if (~rounding_bits) begin
      packed_value = '0;
    end else if (~s1_normalize) begin
      packed_value = 64'(aligned);
    end else begin
      packed_value = exponent_placed | (64'(aligned) & target_s2.fraction_mask);
    end
  end

  // stage 2 registers
  logic             s2_sign;
  logic [WIDTH-1:0] s2_packed;
  logic             s2_guard;
  logic             s2_sticky;
  logic             s2_overflow;
  logic             s2_at_max;
  logic             s2_tiny;
  logic             s2_saturate;
  logic             s2_invalid;

  always_ff @(posedge s2_clk) begin
    s2_sign <= result_sign;
    s2_packed <= packed_value[WIDTH-1:0];
    s2_guard <= guard & rounding_bits;
    s2_sticky <= sticky & rounding_bits;
    s2_overflow <= s1_overflow;
    s2_at_max <= s1_at_max;
    s2_tiny <= s1_tiny;
    s2_saturate <= s1_saturate;
    s2_invalid <= s1_invalid;
  end

  // round
  format_t          target_s3;
  logic [WIDTH-1:0] fraction_mask;
  logic [WIDTH-1:0] sign_mask;
  logic [WIDTH-1:0] width_mask;
  logic [WIDTH-1:0] max_finite;
  logic [WIDTH-1:0] int_low_mask;
  logic             inexact;
  logic             increment;
  logic             negate;
  logic [WIDTH-1:0] sum;

  assign target_s3 = destination(s2_dst_fmt);
  assign fraction_mask = target_s3.fraction_mask[WIDTH-1:0];
  assign sign_mask = target_s3.sign_mask[WIDTH-1:0];
  assign width_mask = target_s3.width_mask[WIDTH-1:0];
  assign max_finite = target_s3.max_finite[WIDTH-1:0];
  assign int_low_mask = width_mask & ~sign_mask;
  assign inexact = s2_guard | s2_sticky;

  always_comb begin
    case (s2_rm)
      2'd0: increment = s2_guard & (s2_sticky | s2_packed[0]);
      2'd1: increment = 1'b0;
      2'd2: increment = s2_sign & inexact;
      default: increment = ~s2_sign & inexact;
    endcase
  end

  // a negative integer is formed as ~(packed) + ~increment, the two's complement of packed + increment
  assign negate = target_s3.is_int & s2_sign;
  assign sum = (s2_packed ^ {WIDTH{negate}}) + WIDTH'(increment ^ negate);

  // float overflow
  logic             fraction_full;
  logic             carry_overflow;
  logic             float_overflow;
  logic             to_infinity;
  logic             default_overflow_nan;
  logic [WIDTH-1:0] overflow_value;

  assign fraction_full = &(s2_packed | ~fraction_mask);

  always_comb begin
    if (target_s3.is_e4m3) begin
      carry_overflow = s2_at_max & ((s2_packed[2:0] == 3'b111) | ((s2_packed[2:0] == 3'b110) & increment));
    end else begin
      carry_overflow = s2_at_max & fraction_full & increment;
    end
  end

  assign float_overflow = ~target_s3.is_int & (s2_overflow | carry_overflow);
  assign default_overflow_nan = target_s3.is_e4m3 & ~s2_sat & to_infinity & s2_dn;
  assign to_infinity = (s2_rm == 2'd0) | ((s2_rm == 2'd3) & ~s2_sign) | ((s2_rm == 2'd2) & s2_sign);

  always_comb begin
    if (target_s3.is_fp8 & s2_sat) begin
      overflow_value = max_finite;
    end else if (to_infinity & target_s3.is_e4m3) begin
      overflow_value = max_finite | fraction_mask;
    end else if (to_infinity) begin
      overflow_value = max_finite + 1'b1;
    end else begin
      overflow_value = max_finite;
    end
  end

  // integer range
  logic int_top;
  logic int_low_any;
  logic int_overflow;

  assign int_top = |(s2_packed & sign_mask);
  assign int_low_any = |(s2_packed & int_low_mask);

  // every source has fewer significand bits than its integer, so a value that rounds past the
  // range is already past it unrounded, and the increment need not be looked at here.
  always_comb begin
    if (s2_sign) begin
      int_overflow = int_top & int_low_any;
    end else begin
      int_overflow = int_top;
    end
    int_overflow = target_s3.is_int & (s2_saturate | int_overflow);
  end

  // result and flags
  logic flush;

  assign flush = s2_tiny & s2_fz;

  always_comb begin
    if (target_s3.is_int) begin
      if (int_overflow) begin
        result = s2_sign ? sign_mask : int_low_mask;
      end else begin
        result = sum & width_mask;
      end
    end else begin
      if (float_overflow) begin
        result = overflow_value;
      end else if (flush) begin
        result = '0;
      end else begin
        result = sum & width_mask & ~sign_mask;
      end
      if (s2_sign & ~(float_overflow & default_overflow_nan)) begin
        result = result | sign_mask;
      end
    end
  end

  always_comb begin
    flags = '0;
    flags[FLAG_NV] = s2_invalid | int_overflow;
    flags[FLAG_OF] = float_overflow;
    flags[FLAG_UF] = ~target_s3.is_int & s2_tiny & (inexact | s2_fz);
    if (target_s3.is_int) begin
      flags[FLAG_NX] = inexact & ~int_overflow;
    end else begin
      flags[FLAG_NX] = inexact | float_overflow | flush;
    end
  end

endmodule
