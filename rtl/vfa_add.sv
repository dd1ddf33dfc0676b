module vfa_add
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

  // stage valids and clocks
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s1_clk;
  logic s2_clk;
  logic s3_clk;

  always_ff @(posedge clk) begin
    s1_valid <= in_valid;
    s2_valid <= s1_valid;
    s3_valid <= s2_valid;
  end

  vfa_clock_gate u_s1_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (s1_clk)
  );

  vfa_clock_gate u_s2_gate (
    .clk     (clk),
    .en      (s1_valid),
    .test_en (scan_en),
    .gclk    (s2_clk)
  );

  // one more S3 clock after the last pass returns the data to zero
  vfa_clock_gate u_s3_gate (
    .clk     (clk),
    .en      (s2_valid | s3_valid),
    .test_en (scan_en),
    .gclk    (s3_clk)
  );

  // decode
  fmt_e       format;
  logic       fp64;
  logic       fp32;
  logic       fp16;
  logic       subtract;
  logic [3:0] slot_act_a;
  logic [3:0] slot_act_b;

  assign format = fmt_e'(in_fmt);
  assign fp64 = format == FMT_FP64;
  assign fp32 = format == FMT_FP32;
  assign fp16 = (format == FMT_FP16) | (format == FMT_BF16);
  assign subtract = in_code == OP_SUB;

  // slot active bits from the lowest byte of each element
  assign slot_act_a[0] = in_act_a[0] & (fp64 | fp32 | fp16);
  assign slot_act_a[1] = in_act_a[2] & fp16;
  assign slot_act_a[2] = in_act_a[4] & (fp32 | fp16);
  assign slot_act_a[3] = in_act_a[6] & fp16;
  assign slot_act_b[0] = in_act_b[0] & (fp64 | fp32 | fp16);
  assign slot_act_b[1] = in_act_b[2] & fp16;
  assign slot_act_b[2] = in_act_b[4] & (fp32 | fp16);
  assign slot_act_b[3] = in_act_b[6] & fp16;

  // pass control
  fmt_e s1_fmt;
  rm_e  s1_rm;
  logic s1_fz;
  fmt_e s2_fmt;
  rm_e  s2_rm;
  logic s2_fz;

  always_ff @(posedge s1_clk) begin
    s1_fmt <= format;
    s1_rm <= rm_e'({1'b0, in_rm});
    s1_fz <= in_fz;
  end

  always_ff @(posedge s2_clk) begin
    s2_fmt <= s1_fmt;
    s2_rm <= s1_rm;
    s2_fz <= s1_fz;
  end

  // slots
  logic [63:0] result_0;
  logic [15:0] result_1;
  logic [31:0] result_2;
  logic [15:0] result_3;
  logic [3:0]  flags_0;
  logic [3:0]  flags_1;
  logic [3:0]  flags_2;
  logic [3:0]  flags_3;
  logic [3:0]  result_act;

  vfa_add_slot #(
    .WIDTH    (64),
    .EXP_BITS (11),
    .SIG_BITS (53)
  ) u_slot_0 (
    .s1_clk       (s1_clk),
    .s2_clk       (s2_clk),
    .in_fmt       (format),
    .in_subtract  (subtract),
    .in_fz        (in_fz),
    .in_dn        (in_dn),
    .in_a         (in_a),
    .in_b         (in_b),
    .in_act_a     (slot_act_a[0]),
    .in_act_b     (slot_act_b[0]),
    .s2_fmt       (s2_fmt),
    .s2_rm        (s2_rm),
    .s2_fz        (s2_fz),
    .result       (result_0),
    .result_flags (flags_0),
    .result_act   (result_act[0])
  );

  vfa_add_slot #(
    .WIDTH    (16),
    .EXP_BITS (8),
    .SIG_BITS (11)
  ) u_slot_1 (
    .s1_clk       (s1_clk),
    .s2_clk       (s2_clk),
    .in_fmt       (format),
    .in_subtract  (subtract),
    .in_fz        (in_fz),
    .in_dn        (in_dn),
    .in_a         (in_a[31:16]),
    .in_b         (in_b[31:16]),
    .in_act_a     (slot_act_a[1]),
    .in_act_b     (slot_act_b[1]),
    .s2_fmt       (s2_fmt),
    .s2_rm        (s2_rm),
    .s2_fz        (s2_fz),
    .result       (result_1),
    .result_flags (flags_1),
    .result_act   (result_act[1])
  );

  vfa_add_slot #(
    .WIDTH    (32),
    .EXP_BITS (8),
    .SIG_BITS (24)
  ) u_slot_2 (
    .s1_clk       (s1_clk),
    .s2_clk       (s2_clk),
    .in_fmt       (format),
    .in_subtract  (subtract),
    .in_fz        (in_fz),
    .in_dn        (in_dn),
    .in_a         (in_a[63:32]),
    .in_b         (in_b[63:32]),
    .in_act_a     (slot_act_a[2]),
    .in_act_b     (slot_act_b[2]),
    .s2_fmt       (s2_fmt),
    .s2_rm        (s2_rm),
    .s2_fz        (s2_fz),
    .result       (result_2),
    .result_flags (flags_2),
    .result_act   (result_act[2])
  );

  vfa_add_slot #(
    .WIDTH    (16),
    .EXP_BITS (8),
    .SIG_BITS (11)
  ) u_slot_3 (
    .s1_clk       (s1_clk),
    .s2_clk       (s2_clk),
    .in_fmt       (format),
    .in_subtract  (subtract),
    .in_fz        (in_fz),
    .in_dn        (in_dn),
    .in_a         (in_a[63:48]),
    .in_b         (in_b[63:48]),
    .in_act_a     (slot_act_a[3]),
    .in_act_b     (slot_act_b[3]),
    .s2_fmt       (s2_fmt),
    .s2_rm        (s2_rm),
    .s2_fz        (s2_fz),
    .result       (result_3),
    .result_flags (flags_3),
    .result_act   (result_act[3])
  );

  // lane result
  // slots outside the format are inactive and give zero, which lets an OR
  // merge them
  logic [63:0] lane_data;
  logic [7:0]  lane_act;
  logic [3:0]  lane_flags;

  assign lane_data = result_0
                   | {32'd0, result_1, 16'd0}
                   | {result_2, 32'd0}
                   | {result_3, 48'd0};
  assign lane_act = {1'b0, result_act[3], 1'b0, result_act[2], 1'b0, result_act[1], 1'b0, result_act[0]};
  assign lane_flags = flags_0 | flags_1 | flags_2 | flags_3;

  // S3
  always_ff @(posedge s3_clk) begin
    s3_data <= s2_valid ? lane_data : '0;
  end

  always_ff @(posedge clk) begin
    s3_act <= s2_valid ? lane_act : '0;
    s3_flags <= s2_valid ? lane_flags : '0;
  end

endmodule
