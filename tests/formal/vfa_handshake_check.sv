module vfa_handshake_check (
  input logic clk,
  input logic hclk,
  input logic clk_rose,
  input logic hclk_rose,
  input logic armed,
  input logic strict,
  input logic req,
  input logic req_old,
  input logic late_req,
  input logic late_ack,
  input logic req_synced,
  input logic take,
  input logic accept,
  input logic reset_held
);

  // The parity of the number of requests raised travels beside each request
  // through the responder's synchronizer, and back beside the acknowledge, so
  // that the hclk side can tell whose answer it takes.
  logic parity_count = 1'b0;
  logic parity;
  logic parity_first;
  logic parity_synced;
  logic answered = 1'b0;
  logic answered_old;
  logic answered_first;
  logic answered_synced;

  assign parity = parity_count ^ (req && !req_old);

  always_ff @(posedge hclk) begin
    parity_count <= parity;
    answered_first <= late_ack && clk_rose ? answered_old : answered;
    answered_synced <= answered_first;
  end

  always_ff @(posedge clk) begin
    parity_first <= late_req && hclk_rose ? parity_count : parity;
    parity_synced <= parity_first;
    answered_old <= answered;
    if (take) begin
      answered <= parity_synced;
    end
  end

  // Has the responder seen no request since its last take, and since the
  // fabric reset synchronizer's first stage last held the reset?
  logic idle_since_take = 1'b1;
  logic reset_since_idle = 1'b0;

  always_ff @(posedge clk) begin
    if (take) begin
      idle_since_take <= 1'b0;
    end else if (!req_synced) begin
      idle_since_take <= 1'b1;
    end
    if (reset_held) begin
      reset_since_idle <= 1'b1;
    end else if (!req_synced) begin
      reset_since_idle <= 1'b0;
    end
  end

  // what the last edges saw
  logic take_edge = 1'b0;
  logic take_after_idle;
  logic take_after_reset;
  logic accept_edge = 1'b0;
  logic accept_parity;
  logic accept_answered;

  always_ff @(posedge clk) begin
    take_edge <= take;
    take_after_idle <= idle_since_take;
    take_after_reset <= reset_since_idle;
  end

  always_ff @(posedge hclk) begin
    accept_edge <= accept;
    accept_parity <= parity;
    accept_answered <= answered_synced;
  end

  always_comb begin
    if (armed && strict && clk_rose && take_edge) begin
      one_answer_per_request: assert (take_after_idle);
      no_answer_after_reset: assert (!take_after_reset);
    end
    if (armed && hclk_rose && accept_edge) begin
      answer_of_this_request: assert (accept_answered == accept_parity);
    end
  end

endmodule
