module vfa_top
  import vfa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     hclk,
  input  logic                     ahb_hresetn,

  input  logic                     iss_valid,
  input  logic [3:0]               iss_op,
  input  logic [3:0]               iss_fmt,
  input  logic [3:0]               iss_dst_fmt,
  input  logic [2:0]               iss_rm,
  input  logic                     iss_zeroing,
  input  logic [TAG_BITS-1:0]      iss_tag,
  input  logic [VEC_BITS-1:0]      iss_src_a,
  input  logic [VEC_BITS-1:0]      iss_src_b,
  input  logic [PRED_BITS-1:0]     iss_pred,
  output logic                     crd_return,

  output logic                     wb_valid,
  output logic [TAG_BITS-1:0]      wb_tag,
  output logic [VEC_BITS-1:0]      wb_data,
  output logic [PRED_BITS-1:0]     wb_be,
  output logic [3:0]               wb_flags,

  input  logic                     ahb_hsel,
  input  logic [AHB_ADDR_BITS-1:0] ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic                     ahb_hready,
  input  logic [31:0]              ahb_hwdata,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,
  output logic [31:0]              ahb_hrdata,

  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // issue register and credits
  logic                 buffer_read;
  logic                 overrun;
  logic                 issue_valid;
  logic [3:0]           issue_op;
  logic [3:0]           issue_fmt;
  logic [3:0]           issue_dst_fmt;
  logic [2:0]           issue_rm;
  logic                 issue_zeroing;
  logic [TAG_BITS-1:0]  issue_tag;
  logic [VEC_BITS-1:0]  issue_a;
  logic [VEC_BITS-1:0]  issue_b;
  logic [PRED_BITS-1:0] issue_pred;

  vfa_issue u_issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .iss_valid     (iss_valid),
    .iss_op        (iss_op),
    .iss_fmt       (iss_fmt),
    .iss_dst_fmt   (iss_dst_fmt),
    .iss_rm        (iss_rm),
    .iss_zeroing   (iss_zeroing),
    .iss_tag       (iss_tag),
    .iss_src_a     (iss_src_a),
    .iss_src_b     (iss_src_b),
    .iss_pred      (iss_pred),
    .buffer_read   (buffer_read),
    .crd_return    (crd_return),
    .overrun       (overrun),
    .issue_valid   (issue_valid),
    .issue_op      (issue_op),
    .issue_fmt     (issue_fmt),
    .issue_dst_fmt (issue_dst_fmt),
    .issue_rm      (issue_rm),
    .issue_zeroing (issue_zeroing),
    .issue_tag     (issue_tag),
    .issue_a       (issue_a),
    .issue_b       (issue_b),
    .issue_pred    (issue_pred)
  );

  // legality, checked before the fields are queued
  logic       issue_legal;
  logic [3:0] legal_op;
  logic [3:0] legal_fmt;
  logic [3:0] legal_dst_fmt;
  logic [2:0] legal_rm;

  vfa_decode u_decode (
    .op            (issue_op),
    .fmt           (issue_fmt),
    .dst_fmt       (issue_dst_fmt),
    .rm            (issue_rm),
    .legal         (issue_legal),
    .legal_op      (legal_op),
    .legal_fmt     (legal_fmt),
    .legal_dst_fmt (legal_dst_fmt),
    .legal_rm      (legal_rm)
  );

  // queue control and operation fields
  logic                       read_allowed;
  logic [QUEUE_ADDR_BITS-1:0] write_addr;
  logic [QUEUE_ADDR_BITS-1:0] read_addr;
  logic                       head_legal;
  logic [3:0]                 head_op;
  logic [3:0]                 head_fmt;
  logic [3:0]                 head_dst_fmt;
  logic [2:0]                 head_rm;
  logic                       head_zeroing;
  logic [TAG_BITS-1:0]        head_tag;

  vfa_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid),
    .issue_legal   (issue_legal),
    .issue_op      (legal_op),
    .issue_fmt     (legal_fmt),
    .issue_dst_fmt (legal_dst_fmt),
    .issue_rm      (legal_rm),
    .issue_zeroing (issue_zeroing),
    .issue_tag     (issue_tag),
    .read_allowed  (read_allowed),
    .buffer_read   (buffer_read),
    .write_addr    (write_addr),
    .read_addr     (read_addr),
    .head_legal    (head_legal),
    .head_op       (head_op),
    .head_fmt      (head_fmt),
    .head_dst_fmt  (head_dst_fmt),
    .head_rm       (head_rm),
    .head_zeroing  (head_zeroing),
    .head_tag      (head_tag)
  );

  // operand buffer
  logic [VEC_BITS-1:0]  buffer_a;
  logic [VEC_BITS-1:0]  buffer_b;
  logic [PRED_BITS-1:0] buffer_pred;

  vfa_regfile u_buf_a_0 (
    .clk        (clk),
    .write_en   (issue_valid),
    .write_addr (write_addr),
    .write_data (issue_a[63:0]),
    .read_en    (buffer_read),
    .read_addr  (read_addr),
    .read_data  (buffer_a[63:0])
  );

  vfa_regfile u_buf_a_1 (
    .clk        (clk),
    .write_en   (issue_valid),
    .write_addr (write_addr),
    .write_data (issue_a[127:64]),
    .read_en    (buffer_read),
    .read_addr  (read_addr),
    .read_data  (buffer_a[127:64])
  );

  vfa_regfile u_buf_a_2 (
    .clk        (clk),
    .write_en   (issue_valid),
    .write_addr (write_addr),
    .write_data (issue_a[191:128]),
    .read_en    (buffer_read),
    .read_addr  (read_addr),
    .read_data  (buffer_a[191:128])
  );

  vfa_regfile u_buf_a_3 (
    .clk        (clk),
    .write_en   (issue_valid),
    .write_addr (write_addr),
    .write_data (issue_a[255:192]),
    .read_en    (buffer_read),
    .read_addr  (read_addr),
    .read_data  (buffer_a[255:192])
  );

  vfa_regfile u_buf_a_4 (
    .clk        (clk),
    .write_en   (issue_valid),
    .write_addr (write_addr),
    .write_data (issue_a[319:256]),
    .read_en    (buffer_read),
    .read_addr  (read_addr),
    .read_data  (buffer_a[319:256])
  );

  vfa_regfile u_buf_a_5 (
    .clk        (clk),
    .write_en   (issue_valid),
    .write_addr (write_addr),
    .write_data (issue_a[383:320]),
    .read_en    (buffer_read),
    .read_addr  (read_addr),
    .read_data  (buffer_a[383:320])
  );

  vfa_regfile u_buf_a_6 (
    .clk        (clk),
    .write_en   (issue_valid),
    .write_addr (write_addr),
    .write_data (issue_a[447:384]),
    .read_en    (buffer_read),
    .read_addr  (read_addr),
    .read_data  (buffer_a[447:384])
  );

  vfa_regfile u_buf_a_7 (
    .clk        (clk),
    .write_en   (issue_valid),
    .write_addr (write_addr),
    .write_data (issue_a[511:448]),
    .read_en    (buffer_read),
    .read_addr  (read_addr),
    .read_data  (buffer_a[511:448])
  );

  vfa_regfile u_buf_b_0 (
    .clk        (clk),
    .write_en   (issue_valid),
    .write_addr (write_addr),
    .write_data (issue_b[63:0]),
    .read_en    (buffer_read),
    .read_addr  (read_addr),
    .read_data  (buffer_b[63:0])
  );

  vfa_regfile u_buf_b_1 (
    .clk        (clk),
    .write_en   (issue_valid),
    .write_addr (write_addr),
    .write_data (issue_b[127:64]),
    .read_en    (buffer_read),
    .read_addr  (read_addr),
    .read_data  (buffer_b[127:64])
  );

  vfa_regfile u_buf_b_2 (
    .clk        (clk),
    .write_en   (issue_valid),
    .write_addr (write_addr),
    .write_data (issue_b[191:128]),
    .read_en    (buffer_read),
    .read_addr  (read_addr),
    .read_data  (buffer_b[191:128])
  );

  vfa_regfile u_buf_b_3 (
    .clk        (clk),
    .write_en   (issue_valid),
    .write_addr (write_addr),
    .write_data (issue_b[255:192]),
    .read_en    (buffer_read),
    .read_addr  (read_addr),
    .read_data  (buffer_b[255:192])
  );

  vfa_regfile u_buf_b_4 (
    .clk        (clk),
    .write_en   (issue_valid),
    .write_addr (write_addr),
    .write_data (issue_b[319:256]),
    .read_en    (buffer_read),
    .read_addr  (read_addr),
    .read_data  (buffer_b[319:256])
  );

  vfa_regfile u_buf_b_5 (
    .clk        (clk),
    .write_en   (issue_valid),
    .write_addr (write_addr),
    .write_data (issue_b[383:320]),
    .read_en    (buffer_read),
    .read_addr  (read_addr),
    .read_data  (buffer_b[383:320])
  );

  vfa_regfile u_buf_b_6 (
    .clk        (clk),
    .write_en   (issue_valid),
    .write_addr (write_addr),
    .write_data (issue_b[447:384]),
    .read_en    (buffer_read),
    .read_addr  (read_addr),
    .read_data  (buffer_b[447:384])
  );

  vfa_regfile u_buf_b_7 (
    .clk        (clk),
    .write_en   (issue_valid),
    .write_addr (write_addr),
    .write_data (issue_b[511:448]),
    .read_en    (buffer_read),
    .read_addr  (read_addr),
    .read_data  (buffer_b[511:448])
  );

  vfa_regfile u_buf_p (
    .clk        (clk),
    .write_en   (issue_valid),
    .write_addr (write_addr),
    .write_data (issue_pred),
    .read_en    (buffer_read),
    .read_addr  (read_addr),
    .read_data  (buffer_pred)
  );

  // clk-side CTRL copy and fabric reset
  logic       fabric_rst_n;
  logic       ctrl_req;
  logic [4:0] ctrl_data;
  logic       ctrl_ack;
  logic [1:0] ctrl_rm;
  logic       ctrl_fz;
  logic       ctrl_dn;
  logic       ctrl_sat;

  vfa_ctrl_copy u_ctrl_copy (
    .clk          (clk),
    .scan_en      (scan_en),
    .ahb_hresetn  (ahb_hresetn),
    .fabric_rst_n (fabric_rst_n),
    .ctrl_req     (ctrl_req),
    .ctrl_data    (ctrl_data),
    .ctrl_ack     (ctrl_ack),
    .ctrl_rm      (ctrl_rm),
    .ctrl_fz      (ctrl_fz),
    .ctrl_dn      (ctrl_dn),
    .ctrl_sat     (ctrl_sat)
  );

  // decode, reduction sequencer and shadow pipeline
  logic [LANES-1:0]     lane_valid;
  logic [LANES-1:0]     lane_wb;
  logic [2*LANES-1:0]   lane_src;
  logic [1:0]           lane_span;
  logic [3:0]           lane_code;
  logic [3:0]           lane_fmt;
  logic [3:0]           lane_dst_fmt;
  logic [1:0]           lane_rm;
  logic                 lane_fz;
  logic                 lane_dn;
  logic                 lane_sat;
  logic [PRED_BITS-1:0] lane_pred;
  logic [3:0]           fold_first;
  logic [1:0]           fold_pair;
  logic                 fold_next;
  logic [3:0]           result_flags;
  logic                 result_illegal;

  logic [LANE_BITS-1:0] fold_in_data [LANES];
  logic [7:0]           fold_in_act [LANES];
  logic [LANE_BITS-1:0] fold_out_data [LANES];
  logic [7:0]           fold_out_act [LANES];
  logic [3:0]           fold_out_flags [LANES];
  logic [4*LANES-1:0]   res_flags;

  vfa_seq u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .buffer_read    (buffer_read),
    .head_legal     (head_legal),
    .head_op        (head_op),
    .head_fmt       (head_fmt),
    .head_dst_fmt   (head_dst_fmt),
    .head_rm        (head_rm),
    .head_zeroing   (head_zeroing),
    .head_tag       (head_tag),
    .read_allowed   (read_allowed),
    .ctrl_rm        (ctrl_rm),
    .ctrl_fz        (ctrl_fz),
    .ctrl_dn        (ctrl_dn),
    .ctrl_sat       (ctrl_sat),
    .read_pred      (buffer_pred),
    .lane_valid     (lane_valid),
    .lane_wb        (lane_wb),
    .lane_src       (lane_src),
    .lane_span      (lane_span),
    .lane_code      (lane_code),
    .lane_fmt       (lane_fmt),
    .lane_dst_fmt   (lane_dst_fmt),
    .lane_rm        (lane_rm),
    .lane_fz        (lane_fz),
    .lane_dn        (lane_dn),
    .lane_sat       (lane_sat),
    .lane_pred      (lane_pred),
    .fold_first     (fold_first),
    .fold_pair      (fold_pair),
    .fold_next      (fold_next),
    .fold_flags     ({fold_out_flags[3], fold_out_flags[2], fold_out_flags[1], fold_out_flags[0]}),
    .res_flags      (res_flags),
    .wb_valid       (wb_valid),
    .wb_tag         (wb_tag),
    .wb_be          (wb_be),
    .wb_flags       (wb_flags),
    .result_flags   (result_flags),
    .result_illegal (result_illegal)
  );

  // fold muxes, lanes 0 to 3
  vfa_fold_mux u_fold_mux_0 (
    .sel_first  (fold_first[0]),
    .sel_pair   (fold_pair[0]),
    .sel_next   (fold_next),
    .first_data (buffer_a[319:256]),
    .first_act  (buffer_pred[39:32]),
    .pair_data  (fold_out_data[2]),
    .pair_act   (fold_out_act[2]),
    .next_data  (fold_out_data[1]),
    .next_act   (fold_out_act[1]),
    .fold_data  (fold_in_data[0]),
    .fold_act   (fold_in_act[0])
  );

  vfa_fold_mux u_fold_mux_1 (
    .sel_first  (fold_first[1]),
    .sel_pair   (fold_pair[1]),
    .sel_next   (1'b0),
    .first_data (buffer_a[383:320]),
    .first_act  (buffer_pred[47:40]),
    .pair_data  (fold_out_data[3]),
    .pair_act   (fold_out_act[3]),
    .next_data  ('0),
    .next_act   ('0),
    .fold_data  (fold_in_data[1]),
    .fold_act   (fold_in_act[1])
  );

  vfa_fold_mux u_fold_mux_2 (
    .sel_first  (fold_first[2]),
    .sel_pair   (1'b0),
    .sel_next   (1'b0),
    .first_data (buffer_a[447:384]),
    .first_act  (buffer_pred[55:48]),
    .pair_data  ('0),
    .pair_act   ('0),
    .next_data  ('0),
    .next_act   ('0),
    .fold_data  (fold_in_data[2]),
    .fold_act   (fold_in_act[2])
  );

  vfa_fold_mux u_fold_mux_3 (
    .sel_first  (fold_first[3]),
    .sel_pair   (1'b0),
    .sel_next   (1'b0),
    .first_data (buffer_a[511:448]),
    .first_act  (buffer_pred[63:56]),
    .pair_data  ('0),
    .pair_act   ('0),
    .next_data  ('0),
    .next_act   ('0),
    .fold_data  (fold_in_data[3]),
    .fold_act   (fold_in_act[3])
  );

  for (genvar lane = 4; lane < LANES; lane++) begin : gen_no_fold
    assign fold_in_data[lane] = '0;
    assign fold_in_act[lane] = '0;
  end

  // lane tiles
  vfa_tile u_tile_0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_valid       (lane_valid[0]),
    .op_wb          (lane_wb[0]),
    .op_src         (lane_src[1:0]),
    .op_span        (lane_span),
    .op_code        (lane_code),
    .op_fmt         (lane_fmt),
    .op_dst_fmt     (lane_dst_fmt),
    .op_rm          (lane_rm),
    .op_fz          (lane_fz),
    .op_dn          (lane_dn),
    .op_sat         (lane_sat),
    .op_a           (buffer_a[63:0]),
    .op_b           (buffer_b[63:0]),
    .op_pred        (lane_pred[7:0]),
    .fold_in_data   (fold_in_data[0]),
    .fold_in_act    (fold_in_act[0]),
    .fold_out_data  (fold_out_data[0]),
    .fold_out_act   (fold_out_act[0]),
    .fold_out_flags (fold_out_flags[0]),
    .res_data       (wb_data[63:0]),
    .res_flags      (res_flags[3:0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  vfa_tile u_tile_1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_valid       (lane_valid[1]),
    .op_wb          (lane_wb[1]),
    .op_src         (lane_src[3:2]),
    .op_span        (lane_span),
    .op_code        (lane_code),
    .op_fmt         (lane_fmt),
    .op_dst_fmt     (lane_dst_fmt),
    .op_rm          (lane_rm),
    .op_fz          (lane_fz),
    .op_dn          (lane_dn),
    .op_sat         (lane_sat),
    .op_a           (buffer_a[127:64]),
    .op_b           (buffer_b[127:64]),
    .op_pred        (lane_pred[15:8]),
    .fold_in_data   (fold_in_data[1]),
    .fold_in_act    (fold_in_act[1]),
    .fold_out_data  (fold_out_data[1]),
    .fold_out_act   (fold_out_act[1]),
    .fold_out_flags (fold_out_flags[1]),
    .res_data       (wb_data[127:64]),
    .res_flags      (res_flags[7:4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  vfa_tile u_tile_2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_valid       (lane_valid[2]),
    .op_wb          (lane_wb[2]),
    .op_src         (lane_src[5:4]),
    .op_span        (lane_span),
    .op_code        (lane_code),
    .op_fmt         (lane_fmt),
    .op_dst_fmt     (lane_dst_fmt),
    .op_rm          (lane_rm),
    .op_fz          (lane_fz),
    .op_dn          (lane_dn),
    .op_sat         (lane_sat),
    .op_a           (buffer_a[191:128]),
    .op_b           (buffer_b[191:128]),
    .op_pred        (lane_pred[23:16]),
    .fold_in_data   (fold_in_data[2]),
    .fold_in_act    (fold_in_act[2]),
    .fold_out_data  (fold_out_data[2]),
    .fold_out_act   (fold_out_act[2]),
    .fold_out_flags (fold_out_flags[2]),
    .res_data       (wb_data[191:128]),
    .res_flags      (res_flags[11:8]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  vfa_tile u_tile_3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_valid       (lane_valid[3]),
    .op_wb          (lane_wb[3]),
    .op_src         (lane_src[7:6]),
    .op_span        (lane_span),
    .op_code        (lane_code),
    .op_fmt         (lane_fmt),
    .op_dst_fmt     (lane_dst_fmt),
    .op_rm          (lane_rm),
    .op_fz          (lane_fz),
    .op_dn          (lane_dn),
    .op_sat         (lane_sat),
    .op_a           (buffer_a[255:192]),
    .op_b           (buffer_b[255:192]),
    .op_pred        (lane_pred[31:24]),
    .fold_in_data   (fold_in_data[3]),
    .fold_in_act    (fold_in_act[3]),
    .fold_out_data  (fold_out_data[3]),
    .fold_out_act   (fold_out_act[3]),
    .fold_out_flags (fold_out_flags[3]),
    .res_data       (wb_data[255:192]),
    .res_flags      (res_flags[15:12]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  vfa_tile u_tile_4 (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_valid       (lane_valid[4]),
    .op_wb          (lane_wb[4]),
    .op_src         (lane_src[9:8]),
    .op_span        (lane_span),
    .op_code        (lane_code),
    .op_fmt         (lane_fmt),
    .op_dst_fmt     (lane_dst_fmt),
    .op_rm          (lane_rm),
    .op_fz          (lane_fz),
    .op_dn          (lane_dn),
    .op_sat         (lane_sat),
    .op_a           (buffer_a[319:256]),
    .op_b           (buffer_b[319:256]),
    .op_pred        (lane_pred[39:32]),
    .fold_in_data   (fold_in_data[4]),
    .fold_in_act    (fold_in_act[4]),
    .fold_out_data  (fold_out_data[4]),
    .fold_out_act   (fold_out_act[4]),
    .fold_out_flags (fold_out_flags[4]),
    .res_data       (wb_data[319:256]),
    .res_flags      (res_flags[19:16]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  vfa_tile u_tile_5 (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_valid       (lane_valid[5]),
    .op_wb          (lane_wb[5]),
    .op_src         (lane_src[11:10]),
    .op_span        (lane_span),
    .op_code        (lane_code),
    .op_fmt         (lane_fmt),
    .op_dst_fmt     (lane_dst_fmt),
    .op_rm          (lane_rm),
    .op_fz          (lane_fz),
    .op_dn          (lane_dn),
    .op_sat         (lane_sat),
    .op_a           (buffer_a[383:320]),
    .op_b           (buffer_b[383:320]),
    .op_pred        (lane_pred[47:40]),
    .fold_in_data   (fold_in_data[5]),
    .fold_in_act    (fold_in_act[5]),
    .fold_out_data  (fold_out_data[5]),
    .fold_out_act   (fold_out_act[5]),
    .fold_out_flags (fold_out_flags[5]),
    .res_data       (wb_data[383:320]),
    .res_flags      (res_flags[23:20]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  vfa_tile u_tile_6 (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_valid       (lane_valid[6]),
    .op_wb          (lane_wb[6]),
    .op_src         (lane_src[13:12]),
    .op_span        (lane_span),
    .op_code        (lane_code),
    .op_fmt         (lane_fmt),
    .op_dst_fmt     (lane_dst_fmt),
    .op_rm          (lane_rm),
    .op_fz          (lane_fz),
    .op_dn          (lane_dn),
    .op_sat         (lane_sat),
    .op_a           (buffer_a[447:384]),
    .op_b           (buffer_b[447:384]),
    .op_pred        (lane_pred[55:48]),
    .fold_in_data   (fold_in_data[6]),
    .fold_in_act    (fold_in_act[6]),
    .fold_out_data  (fold_out_data[6]),
    .fold_out_act   (fold_out_act[6]),
    .fold_out_flags (fold_out_flags[6]),
    .res_data       (wb_data[447:384]),
    .res_flags      (res_flags[27:24]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  vfa_tile u_tile_7 (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_valid       (lane_valid[7]),
    .op_wb          (lane_wb[7]),
    .op_src         (lane_src[15:14]),
    .op_span        (lane_span),
    .op_code        (lane_code),
    .op_fmt         (lane_fmt),
    .op_dst_fmt     (lane_dst_fmt),
    .op_rm          (lane_rm),
    .op_fz          (lane_fz),
    .op_dn          (lane_dn),
    .op_sat         (lane_sat),
    .op_a           (buffer_a[511:448]),
    .op_b           (buffer_b[511:448]),
    .op_pred        (lane_pred[63:56]),
    .fold_in_data   (fold_in_data[7]),
    .fold_in_act    (fold_in_act[7]),
    .fold_out_data  (fold_out_data[7]),
    .fold_out_act   (fold_out_act[7]),
    .fold_out_flags (fold_out_flags[7]),
    .res_data       (wb_data[511:448]),
    .res_flags      (res_flags[31:28]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:LANES*TILE_SCAN_CHAINS] = '0;

  // AHB-Lite slave
  logic       flags_req;
  logic       flags_write;
  logic [5:0] flags_mask;
  logic       flags_ack;
  logic [5:0] flags_answer;
  logic       flags_in_reset;

  vfa_ahb u_ahb (
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .rst_n          (rst_n),
    .ctrl_req       (ctrl_req),
    .ctrl_data      (ctrl_data),
    .ctrl_ack       (ctrl_ack),
    .flags_req      (flags_req),
    .flags_write    (flags_write),
    .flags_mask     (flags_mask),
    .flags_ack      (flags_ack),
    .flags_answer   (flags_answer),
    .flags_in_reset (flags_in_reset)
  );

  // FLAGS and its responder
  vfa_flags_resp u_flags_resp (
    .clk            (clk),
    .rst_n          (rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .result_flags   (result_flags),
    .result_illegal (result_illegal),
    .overrun        (overrun),
    .flags_req      (flags_req),
    .flags_write    (flags_write),
    .flags_mask     (flags_mask),
    .flags_ack      (flags_ack),
    .flags_answer   (flags_answer),
    .flags_in_reset (flags_in_reset)
  );

endmodule
