module vfa_flags_resp (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fabric_rst_n,

  input  logic [3:0] result_flags,
  input  logic       result_illegal,
  input  logic       overrun,

  input  logic       flags_req,
  input  logic       flags_write,
  input  logic [5:0] flags_mask,
  output logic       flags_ack,
  output logic [5:0] flags_answer,
  output logic       flags_in_reset
);

  logic req_sync;
  logic take;

  vfa_sync u_req_sync (
    .clk (clk),
    .d   (flags_req),
    .q   (req_sync)
  );

  assign take = fabric_rst_n && req_sync && !flags_ack;

  // sticky flags, a flag raised at the clearing edge stays set
  logic [5:0] flags;
  logic [5:0] raised;
  logic [5:0] cleared;
  logic [5:0] flags_next;

  assign raised = {result_illegal, overrun, result_flags};
  assign cleared = take && rst_n && flags_write ? flags_mask : '0;
  assign flags_next = (flags & ~cleared) | raised;

  // The six flags take clk itself, with no clock gate. A gate sits a leaf
  // of the tree ahead of its registers, and its enable would carry rst_n,
  // which arrives from the port late in the cycle and crosses half the die
  // to the FLAGS responder (run R025: the top's worst setup path, +14.8 ps).
  always_ff @(posedge clk) begin
    flags <= rst_n ? flags_next : '0;
  end

  // responder, reset by the fabric reset alone
  always_ff @(posedge clk) begin
    if (!fabric_rst_n) begin
      flags_ack <= 1'b0;
    end else if (take) begin
      flags_ack <= 1'b1;
    end else if (!req_sync) begin
      flags_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      flags_answer <= flags_next;
      flags_in_reset <= !rst_n;
    end
  end

endmodule
