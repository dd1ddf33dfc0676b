module vfa_cmp_classify
  import vfa_pkg::*;
(
  input  logic [3:0]  fmt,
  input  logic [63:0] data,
  output logic [7:0]  nan,
  output logic [7:0]  snan,
  output logic [7:0]  exp_zero,
  output logic [7:0]  mant_zero
);

  logic [7:0] exp_ones;
  logic [7:0] mant_ones;
  logic [7:0] quiet;

  // fields of the element whose lowest byte is k
  always_comb begin
    exp_ones = 8'd0;
    exp_zero = 8'd0;
    mant_zero = 8'd0;
    mant_ones = 8'd0;
    quiet = 8'd0;
    for (int k = 0; k < 8; k++) begin
      case (fmt)
        FMT_FP64: begin
          if (k == 0) begin
            exp_ones[k] = &data[62:52];
            exp_zero[k] = ~|data[62:52];
            mant_zero[k] = ~|data[51:0];
            quiet[k] = data[51];
          end
        end
        FMT_FP32: begin
          if (k % 4 == 0) begin
            exp_ones[k] = &data[8*k+23 +: 8];
            exp_zero[k] = ~|data[8*k+23 +: 8];
            mant_zero[k] = ~|data[8*k +: 23];
            quiet[k] = data[8*k+22];
          end
        end
        FMT_FP16: begin
          if (k % 2 == 0) begin
            exp_ones[k] = &data[8*k+10 +: 5];
            exp_zero[k] = ~|data[8*k+10 +: 5];
            mant_zero[k] = ~|data[8*k +: 10];
            quiet[k] = data[8*k+9];
          end
        end
        FMT_BF16: begin
          if (k % 2 == 0) begin
            exp_ones[k] = &data[8*k+7 +: 8];
            exp_zero[k] = ~|data[8*k+7 +: 8];
            mant_zero[k] = ~|data[8*k +: 7];
            quiet[k] = data[8*k+6];
          end
        end
        FMT_E4M3: begin
          exp_ones[k] = &data[8*k+3 +: 4];
          exp_zero[k] = ~|data[8*k+3 +: 4];
          mant_zero[k] = ~|data[8*k +: 3];
          mant_ones[k] = &data[8*k +: 3];
        end
        FMT_E5M2: begin
          exp_ones[k] = &data[8*k+2 +: 5];
          exp_zero[k] = ~|data[8*k+2 +: 5];
          mant_zero[k] = ~|data[8*k +: 2];
        end
        default: begin
          exp_ones[k] = 1'b0;
        end
      endcase
    end
  end

  // every FP8 NaN is quiet, and E4M3 has only S.1111.111
  always_comb begin
    if (fmt == FMT_E4M3) begin
      nan = exp_ones & mant_ones;
      snan = 8'd0;
    end else if (fmt == FMT_E5M2) begin
      nan = exp_ones & ~mant_zero;
      snan = 8'd0;
    end else begin
      nan = exp_ones & ~mant_zero;
      snan = nan & ~quiet;
    end
  end

endmodule
