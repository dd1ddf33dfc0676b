module vfa_issue
  import vfa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 iss_valid,
  input  logic [3:0]           iss_op,
  input  logic [3:0]           iss_fmt,
  input  logic [3:0]           iss_dst_fmt,
  input  logic [2:0]           iss_rm,
  input  logic                 iss_zeroing,
  input  logic [TAG_BITS-1:0]  iss_tag,
  input  logic [VEC_BITS-1:0]  iss_src_a,
  input  logic [VEC_BITS-1:0]  iss_src_b,
  input  logic [PRED_BITS-1:0] iss_pred,

  input  logic                 buffer_read,
  output logic                 crd_return,
  output logic                 overrun,

  output logic                 issue_valid,
  output logic [3:0]           issue_op,
  output logic [3:0]           issue_fmt,
  output logic [3:0]           issue_dst_fmt,
  output logic [2:0]           issue_rm,
  output logic                 issue_zeroing,
  output logic [TAG_BITS-1:0]  issue_tag,
  output logic [VEC_BITS-1:0]  issue_a,
  output logic [VEC_BITS-1:0]  issue_b,
  output logic [PRED_BITS-1:0] issue_pred
);

  logic [6:0] credits;
  logic       accept;

  assign accept = iss_valid && credits != 7'd0;
  assign overrun = iss_valid && credits == 7'd0;

  // credits and valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 7'(QUEUE_DEPTH);
      issue_valid <= 1'b0;
      crd_return <= 1'b0;
    end else begin
      case ({accept, buffer_read})
        2'b10: credits <= credits - 7'd1;
        2'b01: credits <= credits + 7'd1;
        default: credits <= credits;
      endcase
      issue_valid <= accept;
      crd_return <= buffer_read;
    end
  end

  // operand slices, one gate each so that it sits beside its registers
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic                 clk_a;
    logic                 clk_b;
    logic [LANE_BITS-1:0] slice_a;
    logic [LANE_BITS-1:0] slice_b;

    vfa_clock_gate u_gate_a (
      .clk     (clk),
      .en      (iss_valid),
      .test_en (scan_en),
      .gclk    (clk_a)
    );

    vfa_clock_gate u_gate_b (
      .clk     (clk),
      .en      (iss_valid),
      .test_en (scan_en),
      .gclk    (clk_b)
    );

    always_ff @(posedge clk_a) begin
      slice_a <= iss_src_a[lane*LANE_BITS +: LANE_BITS];
    end

    always_ff @(posedge clk_b) begin
      slice_b <= iss_src_b[lane*LANE_BITS +: LANE_BITS];
    end

    assign issue_a[lane*LANE_BITS +: LANE_BITS] = slice_a;
    assign issue_b[lane*LANE_BITS +: LANE_BITS] = slice_b;
  end

  // predicate and operation fields
  logic clk_pred;

  vfa_clock_gate u_gate_pred (
    .clk     (clk),
    .en      (iss_valid),
    .test_en (scan_en),
    .gclk    (clk_pred)
  );

  always_ff @(posedge clk_pred) begin
    issue_pred <= iss_pred;
    issue_op <= iss_op;
    issue_fmt <= iss_fmt;
    issue_dst_fmt <= iss_dst_fmt;
    issue_rm <= iss_rm;
    issue_zeroing <= iss_zeroing;
    issue_tag <= iss_tag;
  end

endmodule
