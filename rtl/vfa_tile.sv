module vfa_tile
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
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int UNIT_ADD = 0;
  localparam int UNIT_CMP = 1;
  localparam int UNIT_CVT = 2;

  // element starts for a container of 2^size bytes
  function automatic logic [7:0] start_mask(input logic [1:0] size);
    case (size)
      2'd0:    start_mask = 8'b1111_1111;
      2'd1:    start_mask = 8'b0101_0101;
      2'd2:    start_mask = 8'b0001_0001;
      default: start_mask = 8'b0000_0001;
    endcase
  endfunction

  // copy each element's active bit to all of its bytes
  function automatic logic [7:0] byte_active(input logic [7:0] act, input logic [1:0] size);
    for (int j = 0; j < 8; j++) begin
      case (size)
        2'd0:    byte_active[j] = act[j];
        2'd1:    byte_active[j] = act[j & 6];
        2'd2:    byte_active[j] = act[j & 4];
        default: byte_active[j] = act[0];
      endcase
    end
  endfunction

  // decode of the incoming pass
  logic [2:0] unit_next;
  logic       horizontal_next;
  logic [1:0] size_next;

  vfa_tile_decode u_decode (
    .code       (op_code),
    .fmt        (op_fmt),
    .dst_fmt    (op_dst_fmt),
    .unit       (unit_next),
    .horizontal (horizontal_next),
    .size       (size_next)
  );

  logic [7:0] pred_act;

  assign pred_act = op_pred & start_mask(size_next);

  // split of the own result for a within-lane pass
  logic [1:0]  within_size;
  logic [63:0] within_data;
  logic [7:0]  within_act;
  logic [7:0]  within_low;

  // within-lane passes are horizontal, so the element is the source format
  always_comb begin
    case (op_fmt)
      FMT_FP64: within_size = 2'd3;
      FMT_FP32: within_size = 2'd2;
      FMT_FP16,
      FMT_BF16: within_size = 2'd1;
      default:  within_size = 2'd0;
    endcase
  end

  always_comb begin
    case ({op_span, within_size})
      {2'd0, 2'd0}: begin
        within_data = {8'd0, fold_out_data[63:8]};
        within_act = {1'd0, fold_out_act[7:1]};
        within_low = 8'b0000_0001;
      end
      {2'd0, 2'd1},
      {2'd1, 2'd0}: begin
        within_data = {16'd0, fold_out_data[63:16]};
        within_act = {2'd0, fold_out_act[7:2]};
        within_low = 8'b0000_0011;
      end
      {2'd0, 2'd2},
      {2'd1, 2'd1},
      {2'd2, 2'd0}: begin
        within_data = {32'd0, fold_out_data[63:32]};
        within_act = {4'd0, fold_out_act[7:4]};
        within_low = 8'b0000_1111;
      end
      default: begin
        within_data = 64'd0;
        within_act = 8'd0;
        within_low = 8'b1111_1111;
      end
    endcase
  end

  // operand sources
  logic        a_from_own;
  logic        b_from_fold;
  logic [63:0] a_next;
  logic [7:0]  a_act_next;
  logic [63:0] b_local;
  logic [7:0]  b_local_act;
  logic [63:0] b_next;
  logic [7:0]  b_act_next;

  assign a_from_own = op_src inside {SRC_FOLD, SRC_WITHIN};
  assign b_from_fold = op_src inside {SRC_FIRST, SRC_FOLD};

  always_comb begin
    case (op_src)
      SRC_FOLD:   a_act_next = fold_out_act;
      SRC_WITHIN: a_act_next = fold_out_act & within_low;
      default:    a_act_next = pred_act;
    endcase
  end

  assign a_next = a_from_own ? fold_out_data : op_a;

  assign b_local = op_src == SRC_WITHIN ? within_data : op_b;
  assign b_local_act = op_src == SRC_WITHIN ? within_act : pred_act;

  // fold_in enters at the last select, which keeps the fold loop short
  assign b_next = b_from_fold ? fold_in_data : b_local;
  assign b_act_next = b_from_fold ? fold_in_act : b_local_act;

  // operand registers
  logic        opr_clk;
  logic [2:0]  opr_unit;
  logic        opr_wb;
  logic        opr_horizontal;
  logic [1:0]  opr_size;
  logic [3:0]  opr_code;
  logic [3:0]  opr_fmt;
  logic [3:0]  opr_dst_fmt;
  logic [1:0]  opr_rm;
  logic        opr_fz;
  logic        opr_dn;
  logic        opr_sat;
  logic [63:0] opr_a;
  logic [63:0] opr_b;
  logic [7:0]  opr_act_a;
  logic [7:0]  opr_act_b;

  vfa_clock_gate u_opr_gate (
    .clk     (clk),
    .en      (op_valid),
    .test_en (scan_en),
    .gclk    (opr_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opr_unit <= 3'b000;
    end else begin
      opr_unit <= op_valid ? unit_next : 3'b000;
    end
  end

  always_ff @(posedge opr_clk) begin
    opr_wb <= op_wb;
    opr_horizontal <= horizontal_next;
    opr_size <= size_next;
    opr_code <= op_code;
    opr_fmt <= op_fmt;
    opr_dst_fmt <= op_dst_fmt;
    opr_rm <= op_rm;
    opr_fz <= op_fz;
    opr_dn <= op_dn;
    opr_sat <= op_sat;
    opr_a <= a_next;
    opr_b <= b_next;
    opr_act_a <= a_act_next;
    opr_act_b <= b_act_next;
  end

  // execution units
  logic [63:0] add_data;
  logic [7:0]  add_act;
  logic [3:0]  add_flags;
  logic [63:0] cmp_data;
  logic [7:0]  cmp_act;
  logic [3:0]  cmp_flags;
  logic [63:0] cvt_data;
  logic [7:0]  cvt_act;
  logic [3:0]  cvt_flags;

  vfa_add u_add (
    .clk           (clk),
    .scan_en       (scan_en),
    .in_valid      (opr_unit[UNIT_ADD]),
    .in_horizontal (opr_horizontal),
    .in_code       (opr_code),
    .in_fmt        (opr_fmt),
    .in_dst_fmt    (opr_dst_fmt),
    .in_rm         (opr_rm),
    .in_fz         (opr_fz),
    .in_dn         (opr_dn),
    .in_sat        (opr_sat),
    .in_a          (opr_a),
    .in_b          (opr_b),
    .in_act_a      (opr_act_a),
    .in_act_b      (opr_act_b),
    .s3_data       (add_data),
    .s3_act        (add_act),
    .s3_flags      (add_flags)
  );

  vfa_cmp u_cmp (
    .clk           (clk),
    .scan_en       (scan_en),
    .in_valid      (opr_unit[UNIT_CMP]),
    .in_horizontal (opr_horizontal),
    .in_code       (opr_code),
    .in_fmt        (opr_fmt),
    .in_dst_fmt    (opr_dst_fmt),
    .in_rm         (opr_rm),
    .in_fz         (opr_fz),
    .in_dn         (opr_dn),
    .in_sat        (opr_sat),
    .in_a          (opr_a),
    .in_b          (opr_b),
    .in_act_a      (opr_act_a),
    .in_act_b      (opr_act_b),
    .s3_data       (cmp_data),
    .s3_act        (cmp_act),
    .s3_flags      (cmp_flags)
  );

  vfa_cvt u_cvt (
    .clk           (clk),
    .scan_en       (scan_en),
    .in_valid      (opr_unit[UNIT_CVT]),
    .in_horizontal (opr_horizontal),
    .in_code       (opr_code),
    .in_fmt        (opr_fmt),
    .in_dst_fmt    (opr_dst_fmt),
    .in_rm         (opr_rm),
    .in_fz         (opr_fz),
    .in_dn         (opr_dn),
    .in_sat        (opr_sat),
    .in_a          (opr_a),
    .in_b          (opr_b),
    .in_act_a      (opr_act_a),
    .in_act_b      (opr_act_b),
    .s3_data       (cvt_data),
    .s3_act        (cvt_act),
    .s3_flags      (cvt_flags)
  );

  // control stages beside the units
  logic       s1_clk;
  logic       s2_clk;
  logic       s3_clk;
  logic [2:0] s1_unit;
  logic [2:0] s2_unit;
  logic [2:0] s3_unit;
  logic       s1_wb;
  logic       s2_wb;
  logic       s3_wb;
  logic       s1_horizontal;
  logic       s2_horizontal;
  logic       s3_horizontal;
  logic [1:0] s1_size;
  logic [1:0] s2_size;
  logic [1:0] s3_size;

  vfa_clock_gate u_s1_gate (
    .clk     (clk),
    .en      (|opr_unit),
    .test_en (scan_en),
    .gclk    (s1_clk)
  );

  vfa_clock_gate u_s2_gate (
    .clk     (clk),
    .en      (|s1_unit),
    .test_en (scan_en),
    .gclk    (s2_clk)
  );

  vfa_clock_gate u_s3_gate (
    .clk     (clk),
    .en      (|s2_unit),
    .test_en (scan_en),
    .gclk    (s3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_unit <= 3'b000;
      s2_unit <= 3'b000;
      s3_unit <= 3'b000;
    end else begin
      s1_unit <= opr_unit;
      s2_unit <= s1_unit;
      s3_unit <= s2_unit;
    end
  end

  always_ff @(posedge s1_clk) begin
    s1_wb <= opr_wb;
    s1_horizontal <= opr_horizontal;
    s1_size <= opr_size;
  end

  always_ff @(posedge s2_clk) begin
    s2_wb <= s1_wb;
    s2_horizontal <= s1_horizontal;
    s2_size <= s1_size;
  end

  always_ff @(posedge s3_clk) begin
    s3_wb <= s2_wb;
    s3_horizontal <= s2_horizontal;
    s3_size <= s2_size;
  end

  // result select
  assign fold_out_data = ({64{s3_unit[UNIT_ADD]}} & add_data)
                       | ({64{s3_unit[UNIT_CMP]}} & cmp_data)
                       | ({64{s3_unit[UNIT_CVT]}} & cvt_data);
  assign fold_out_act = ({8{s3_unit[UNIT_ADD]}} & add_act)
                      | ({8{s3_unit[UNIT_CMP]}} & cmp_act)
                      | ({8{s3_unit[UNIT_CVT]}} & cvt_act);
  assign fold_out_flags = ({4{s3_unit[UNIT_ADD]}} & add_flags)
                        | ({4{s3_unit[UNIT_CMP]}} & cmp_flags)
                        | ({4{s3_unit[UNIT_CVT]}} & cvt_flags);

  // writeback result
  logic [7:0] res_act;
  logic [7:0] res_bytes;

  assign res_act = s3_horizontal ? {7'd0, fold_out_act[0]} : fold_out_act;
  assign res_bytes = {8{s3_wb}} & byte_active(res_act, s3_size);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      res_data[8*j +: 8] = fold_out_data[8*j +: 8] & {8{res_bytes[j]}};
    end
  end

  assign res_flags = {4{s3_wb}} & fold_out_flags;

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
