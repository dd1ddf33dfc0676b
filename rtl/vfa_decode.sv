module vfa_decode
  import vfa_pkg::*;
(
  input  logic [3:0] op,
  input  logic [3:0] fmt,
  input  logic [3:0] dst_fmt,
  input  logic [2:0] rm,

  output logic       legal,
  output logic [3:0] legal_op,
  output logic [3:0] legal_fmt,
  output logic [3:0] legal_dst_fmt,
  output logic [2:0] legal_rm
);

  logic fmt_ok;
  logic cvt_pair;
  logic rm_ok;

  always_comb begin
    case ({fmt, dst_fmt})
      {FMT_FP64, FMT_FP32}, {FMT_FP32, FMT_FP64},
      {FMT_FP32, FMT_FP16}, {FMT_FP16, FMT_FP32},
      {FMT_FP32, FMT_BF16}, {FMT_BF16, FMT_FP32},
      {FMT_FP16, FMT_E4M3}, {FMT_FP16, FMT_E5M2},
      {FMT_BF16, FMT_E4M3}, {FMT_BF16, FMT_E5M2},
      {FMT_E4M3, FMT_FP16}, {FMT_E5M2, FMT_FP16},
      {FMT_E4M3, FMT_BF16}, {FMT_E5M2, FMT_BF16},
      {FMT_FP64, FMT_INT64}, {FMT_INT64, FMT_FP64},
      {FMT_FP32, FMT_INT32}, {FMT_INT32, FMT_FP32},
      {FMT_FP16, FMT_INT16}, {FMT_INT16, FMT_FP16}: cvt_pair = 1'b1;
      default: cvt_pair = 1'b0;
    endcase

    case (op)
      OP_ADD, OP_SUB, OP_HADD: fmt_ok = fmt <= FMT_BF16;
      OP_CMPEQ, OP_CMPLT, OP_CMPLE, OP_CMPUN, OP_MIN, OP_MAX, OP_HMIN, OP_HMAX: fmt_ok = fmt <= FMT_E5M2;
      OP_CVT: fmt_ok = cvt_pair;
      default: fmt_ok = 1'b0;
    endcase

    rm_ok = rm <= RM_RUP || rm == RM_DYN;
    legal = fmt_ok && rm_ok;
  end

  // an illegal operation runs as an FP64 add with no active element
  assign legal_op = legal ? op : OP_ADD;
  assign legal_fmt = legal ? fmt : FMT_FP64;
  assign legal_dst_fmt = legal ? dst_fmt : FMT_FP64;
  assign legal_rm = legal ? rm : RM_RNE;

endmodule
