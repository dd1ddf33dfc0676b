module vfa_cvt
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

  // a narrower converter would need a second pass for 64-bit converts, which this unit does not build.
  if (CVT_WIDTH != 64) begin : gen_width_check
    $fatal(1, "vfa_cvt supports CVT_WIDTH = 64 only, got %0d", CVT_WIDTH);
  end

  // container of each legal pair
  localparam logic [1:0] CONTAINER_NONE = 2'd0;
  localparam logic [1:0] CONTAINER_16 = 2'd1;
  localparam logic [1:0] CONTAINER_32 = 2'd2;
  localparam logic [1:0] CONTAINER_64 = 2'd3;

  logic [1:0] container;

  always_comb begin
    container = CONTAINER_NONE;
    case ({in_fmt, in_dst_fmt})
      {FMT_FP64, FMT_FP32},
      {FMT_FP32, FMT_FP64},
      {FMT_FP64, FMT_INT64},
      {FMT_INT64, FMT_FP64}: container = CONTAINER_64;
      {FMT_FP32, FMT_FP16},
      {FMT_FP16, FMT_FP32},
      {FMT_FP32, FMT_BF16},
      {FMT_BF16, FMT_FP32},
      {FMT_FP32, FMT_INT32},
      {FMT_INT32, FMT_FP32}: container = CONTAINER_32;
      {FMT_FP16, FMT_E4M3},
      {FMT_FP16, FMT_E5M2},
      {FMT_BF16, FMT_E4M3},
      {FMT_BF16, FMT_E5M2},
      {FMT_E4M3, FMT_FP16},
      {FMT_E5M2, FMT_FP16},
      {FMT_E4M3, FMT_BF16},
      {FMT_E5M2, FMT_BF16},
      {FMT_FP16, FMT_INT16},
      {FMT_INT16, FMT_FP16}: container = CONTAINER_16;
      default: ;
    endcase
    if (in_code != OP_CVT) begin
      container = CONTAINER_NONE;
    end
  end

  // elements sit in four slots at bytes 0, 2, 4 and 6, and only slot 0 is as wide as the lane.
  logic [3:0] slot_active;

  always_comb begin
    slot_active = '0;
    case (container)
      CONTAINER_64: slot_active = {3'b000, in_act_a[0]};
      CONTAINER_32: slot_active = {1'b0, in_act_a[4], 1'b0, in_act_a[0]};
      CONTAINER_16: slot_active = {in_act_a[6], in_act_a[4], in_act_a[2], in_act_a[0]};
      default: ;
    endcase
  end

  // stage valids and clock gates
  logic s1_valid;
  logic s2_valid;
  logic s1_clk;
  logic s2_clk;
  logic s3_clk;

  always_ff @(posedge clk) begin
    s1_valid <= in_valid;
    s2_valid <= s1_valid;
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

  vfa_clock_gate u_s3_gate (
    .clk     (clk),
    .en      (s2_valid),
    .test_en (scan_en),
    .gclk    (s3_clk)
  );

  // pass control
  logic [3:0] s1_active;
  logic [3:0] s1_dst_fmt;
  logic [1:0] s1_rm;
  logic       s1_fz;
  logic       s1_dn;
  logic       s1_sat;
  logic [3:0] s2_active;
  logic [3:0] s2_dst_fmt;
  logic [1:0] s2_rm;
  logic       s2_fz;
  logic       s2_dn;
  logic       s2_sat;

  always_ff @(posedge s1_clk) begin
    s1_active <= slot_active;
    s1_dst_fmt <= in_dst_fmt;
    s1_rm <= in_rm;
    s1_fz <= in_fz;
    s1_dn <= in_dn;
    s1_sat <= in_sat;
  end

  always_ff @(posedge s2_clk) begin
    s2_active <= s1_active;
    s2_dst_fmt <= s1_dst_fmt;
    s2_rm <= s1_rm;
    s2_fz <= s1_fz;
    s2_dn <= s1_dn;
    s2_sat <= s1_sat;
  end

  // converters
  logic [63:0] result_0;
  logic [15:0] result_1;
  logic [31:0] result_2;
  logic [15:0] result_3;
  logic [3:0]  flags_0;
  logic [3:0]  flags_1;
  logic [3:0]  flags_2;
  logic [3:0]  flags_3;

  vfa_cvt_element #(.WIDTH(CVT_WIDTH)) u_element_0 (
    .s1_clk     (s1_clk),
    .s2_clk     (s2_clk),
    .in_fmt     (in_fmt),
    .in_dst_fmt (in_dst_fmt),
    .in_fz      (in_fz),
    .in_sat     (in_sat),
    .in_data    (in_a),
    .s1_dst_fmt (s1_dst_fmt),
    .s1_dn      (s1_dn),
    .s1_sat     (s1_sat),
    .s2_dst_fmt (s2_dst_fmt),
    .s2_rm      (s2_rm),
    .s2_fz      (s2_fz),
    .s2_dn      (s2_dn),
    .s2_sat     (s2_sat),
    .result     (result_0),
    .flags      (flags_0)
  );

  vfa_cvt_element #(.WIDTH(16)) u_element_1 (
    .s1_clk     (s1_clk),
    .s2_clk     (s2_clk),
    .in_fmt     (in_fmt),
    .in_dst_fmt (in_dst_fmt),
    .in_fz      (in_fz),
    .in_sat     (in_sat),
    .in_data    (in_a[31:16]),
    .s1_dst_fmt (s1_dst_fmt),
    .s1_dn      (s1_dn),
    .s1_sat     (s1_sat),
    .s2_dst_fmt (s2_dst_fmt),
    .s2_rm      (s2_rm),
    .s2_fz      (s2_fz),
    .s2_dn      (s2_dn),
    .s2_sat     (s2_sat),
    .result     (result_1),
    .flags      (flags_1)
  );

  vfa_cvt_element #(.WIDTH(32)) u_element_2 (
    .s1_clk     (s1_clk),
    .s2_clk     (s2_clk),
    .in_fmt     (in_fmt),
    .in_dst_fmt (in_dst_fmt),
    .in_fz      (in_fz),
    .in_sat     (in_sat),
    .in_data    (in_a[63:32]),
    .s1_dst_fmt (s1_dst_fmt),
    .s1_dn      (s1_dn),
    .s1_sat     (s1_sat),
    .s2_dst_fmt (s2_dst_fmt),
    .s2_rm      (s2_rm),
    .s2_fz      (s2_fz),
    .s2_dn      (s2_dn),
    .s2_sat     (s2_sat),
    .result     (result_2),
    .flags      (flags_2)
  );

  vfa_cvt_element #(.WIDTH(16)) u_element_3 (
    .s1_clk     (s1_clk),
    .s2_clk     (s2_clk),
    .in_fmt     (in_fmt),
    .in_dst_fmt (in_dst_fmt),
    .in_fz      (in_fz),
    .in_sat     (in_sat),
    .in_data    (in_a[63:48]),
    .s1_dst_fmt (s1_dst_fmt),
    .s1_dn      (s1_dn),
    .s1_sat     (s1_sat),
    .s2_dst_fmt (s2_dst_fmt),
    .s2_rm      (s2_rm),
    .s2_fz      (s2_fz),
    .s2_dn      (s2_dn),
    .s2_sat     (s2_sat),
    .result     (result_3),
    .flags      (flags_3)
  );

  // each converter's result is already cut to its destination width, so inactive slots are zeroed and the rest ORed.
  logic [63:0] data_next;
  logic [3:0]  flags_next;
  logic [7:0]  act_next;

  always_comb begin
    data_next = '0;
    flags_next = '0;
    if (s2_active[0]) begin
      data_next = data_next | result_0;
      flags_next = flags_next | flags_0;
    end
    if (s2_active[1]) begin
      data_next[31:16] = data_next[31:16] | result_1;
      flags_next = flags_next | flags_1;
    end
    if (s2_active[2]) begin
      data_next[63:32] = data_next[63:32] | result_2;
      flags_next = flags_next | flags_2;
    end
    if (s2_active[3]) begin
      data_next[63:48] = data_next[63:48] | result_3;
      flags_next = flags_next | flags_3;
    end
    act_next = {1'b0, s2_active[3], 1'b0, s2_active[2], 1'b0, s2_active[1], 1'b0, s2_active[0]};
  end

  // stage 3 registers
  always_ff @(posedge s3_clk) begin
    s3_data <= data_next;
  end

  // active bits and flags stay on the free clock so that they read zero while S3 holds no pass
  always_ff @(posedge clk) begin
    s3_act <= s2_valid ? act_next : '0;
    s3_flags <= s2_valid ? flags_next : '0;
  end

endmodule
