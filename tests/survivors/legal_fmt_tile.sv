module vfa_tile_fmt_kept
  import vfa_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        op_valid,
  input  logic                        op_wb,
  input  logic [1:0]                  op_src,
  input  logic [1:0]                  op_span,
  input  logic [3:0]                  op_code,
  input  logic [3:0]                  op_fmt,
  input  logic [3:0]                  op_dst_fmt,
  input  logic [1:0]                  op_rm,
  input  logic                        op_fz,
  input  logic                        op_dn,
  input  logic                        op_sat,
  input  logic [63:0]                 op_a,
  input  logic [63:0]                 op_b,
  input  logic [7:0]                  op_pred,
  input  logic [63:0]                 fold_in_data,
  input  logic [7:0]                  fold_in_act,
  output logic [63:0]                 fold_out_data,
  output logic [7:0]                  fold_out_act,
  output logic [3:0]                  fold_out_flags,
  output logic [63:0]                 res_data,
  output logic [3:0]                  res_flags,
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,
  input  logic                        choose
);

  vfa_tile u_tile (.*);

endmodule

// where choose is high, an FP64 add with no active element runs in INT64, as
// an illegal operation does after the change
module vfa_tile_fmt_chosen
  import vfa_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        op_valid,
  input  logic                        op_wb,
  input  logic [1:0]                  op_src,
  input  logic [1:0]                  op_span,
  input  logic [3:0]                  op_code,
  input  logic [3:0]                  op_fmt,
  input  logic [3:0]                  op_dst_fmt,
  input  logic [1:0]                  op_rm,
  input  logic                        op_fz,
  input  logic                        op_dn,
  input  logic                        op_sat,
  input  logic [63:0]                 op_a,
  input  logic [63:0]                 op_b,
  input  logic [7:0]                  op_pred,
  input  logic [63:0]                 fold_in_data,
  input  logic [7:0]                  fold_in_act,
  output logic [63:0]                 fold_out_data,
  output logic [7:0]                  fold_out_act,
  output logic [3:0]                  fold_out_flags,
  output logic [63:0]                 res_data,
  output logic [3:0]                  res_flags,
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,
  input  logic                        choose
);

  logic       empty_add;
  logic [3:0] tile_fmt;

  assign empty_add = op_code == OP_ADD && op_fmt == FMT_FP64 && op_pred == '0 && op_src == SRC_LOAD;
  assign tile_fmt = choose && empty_add ? FMT_INT64 : op_fmt;

  vfa_tile u_tile (
    .op_fmt (tile_fmt),
    .*
  );

endmodule

// the same for every FP64 add, which must show at the outputs
module vfa_tile_fmt_any
  import vfa_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        op_valid,
  input  logic                        op_wb,
  input  logic [1:0]                  op_src,
  input  logic [1:0]                  op_span,
  input  logic [3:0]                  op_code,
  input  logic [3:0]                  op_fmt,
  input  logic [3:0]                  op_dst_fmt,
  input  logic [1:0]                  op_rm,
  input  logic                        op_fz,
  input  logic                        op_dn,
  input  logic                        op_sat,
  input  logic [63:0]                 op_a,
  input  logic [63:0]                 op_b,
  input  logic [7:0]                  op_pred,
  input  logic [63:0]                 fold_in_data,
  input  logic [7:0]                  fold_in_act,
  output logic [63:0]                 fold_out_data,
  output logic [7:0]                  fold_out_act,
  output logic [3:0]                  fold_out_flags,
  output logic [63:0]                 res_data,
  output logic [3:0]                  res_flags,
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,
  input  logic                        choose
);

  logic       empty_add;
  logic [3:0] tile_fmt;

  assign empty_add = op_code == OP_ADD && op_fmt == FMT_FP64;
  assign tile_fmt = choose && empty_add ? FMT_INT64 : op_fmt;

  vfa_tile u_tile (
    .op_fmt (tile_fmt),
    .*
  );

endmodule
