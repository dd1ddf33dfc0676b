module vfa_add_unpack
  import vfa_pkg::*;
#(
  parameter int WIDTH = 64,
  parameter int EXP_BITS = 11,
  parameter int MANT_BITS = 52
) (
  input  fmt_e                 fmt,
  input  logic [WIDTH-1:0]     raw,
  output logic                 sign,
  output logic [EXP_BITS-1:0]  exponent,
  output logic [MANT_BITS-1:0] mantissa
);

  logic [63:0] raw_wide;
  logic [10:0] exp_wide;
  logic [63:0] mant_wide;

  assign raw_wide = 64'(raw);

  // fields, mantissa aligned to the top
  always_comb begin
    case (fmt)
      FMT_FP64: begin
        sign = raw_wide[63];
        exp_wide = raw_wide[62:52];
        mant_wide = {raw_wide[51:0], 12'd0};
      end
      FMT_FP32: begin
        sign = raw_wide[31];
        exp_wide = {3'd0, raw_wide[30:23]};
        mant_wide = {raw_wide[22:0], 41'd0};
      end
      FMT_FP16: begin
        sign = raw_wide[15];
        exp_wide = {6'd0, raw_wide[14:10]};
        mant_wide = {raw_wide[9:0], 54'd0};
      end
      default: begin
        sign = raw_wide[15];
        exp_wide = {3'd0, raw_wide[14:7]};
        mant_wide = {raw_wide[6:0], 57'd0};
      end
    endcase
  end

  assign exponent = exp_wide[EXP_BITS-1:0];
  assign mantissa = mant_wide[63 -: MANT_BITS];

endmodule
