module vfa_ctrl_copy (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       ahb_hresetn,
  output logic       fabric_rst_n,

  input  logic       ctrl_req,
  input  logic [4:0] ctrl_data,
  output logic       ctrl_ack,

  output logic [1:0] ctrl_rm,
  output logic       ctrl_fz,
  output logic       ctrl_dn,
  output logic       ctrl_sat
);

  // fabric reset synchronizer
  // the second stage delays the release by two edges, until the request
  // synchronizer has settled to the fabric side's reset value
  logic reset_first;
  logic reset_second;

  vfa_sync u_reset_sync_0 (
    .clk (clk),
    .d   (ahb_hresetn),
    .q   (reset_first)
  );

  vfa_sync u_reset_sync_1 (
    .clk (clk),
    .d   (reset_first),
    .q   (reset_second)
  );

  assign fabric_rst_n = reset_first && reset_second;

  // request
  logic req_sync;
  logic take;

  vfa_sync u_req_sync (
    .clk (clk),
    .d   (ctrl_req),
    .q   (req_sync)
  );

  assign take = fabric_rst_n && req_sync && !ctrl_ack;

  always_ff @(posedge clk) begin
    if (!fabric_rst_n) begin
      ctrl_ack <= 1'b0;
    end else if (take) begin
      ctrl_ack <= 1'b1;
    end else if (!req_sync) begin
      ctrl_ack <= 1'b0;
    end
  end

  // held copy
  logic clk_copy;

  vfa_clock_gate u_gate_copy (
    .clk     (clk),
    .en      (take || !fabric_rst_n),
    .test_en (scan_en),
    .gclk    (clk_copy)
  );

  always_ff @(posedge clk_copy) begin
    {ctrl_sat, ctrl_dn, ctrl_fz, ctrl_rm} <= fabric_rst_n ? ctrl_data : '0;
  end

endmodule
