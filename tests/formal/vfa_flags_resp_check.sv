module vfa_flags_resp_check (
  input logic       clk,
  input logic       rst_n,
  input logic       fabric_rst_n,
  input logic [3:0] result_flags,
  input logic       result_illegal,
  input logic       overrun,
  input logic       flags_req,
  input logic       flags_write,
  input logic [5:0] flags_mask,
  input logic       flags_ack,
  input logic [5:0] flags_answer,
  input logic       flags_in_reset,
  input logic [5:0] flags,
  input logic [5:0] cleared
);

  // request through the two-flop synchronizer
  logic request_first;
  logic request_seen;

  always_ff @(posedge clk) begin
    request_first <= flags_req;
    request_seen <= request_first;
  end

  // what the last edge sampled
  logic [2:0] edges = 3'd0;
  logic       edge_rst_n;
  logic       edge_fabric_rst_n;
  logic [5:0] edge_raised;
  logic       edge_write;
  logic [5:0] edge_mask;
  logic       edge_request;
  logic [5:0] edge_cleared;
  logic [5:0] flags_before;
  logic       ack_before;
  logic [5:0] answer_before;
  logic       in_reset_before;
  logic       answered_before;
  logic       took_before = 1'b0;
  logic       core_reset_seen = 1'b0;
  logic       fabric_reset_seen = 1'b0;

  // the responder takes a request at the edge at which flags_ack rises
  logic       take;
  logic [5:0] clear_applied;
  logic       answered;

  assign take = !ack_before && flags_ack;
  assign clear_applied = take && edge_write && edge_rst_n ? edge_mask : '0;
  assign answered = edge_fabric_rst_n && edge_request && (answered_before || take);

  always_ff @(posedge clk) begin
    if (edges != 3'd7) begin
      edges <= edges + 3'd1;
    end
    edge_rst_n <= rst_n;
    edge_fabric_rst_n <= fabric_rst_n;
    edge_raised <= {result_illegal, overrun, result_flags};
    edge_write <= flags_write;
    edge_mask <= flags_mask;
    edge_request <= request_seen;
    edge_cleared <= cleared;
    flags_before <= flags;
    ack_before <= flags_ack;
    answer_before <= flags_answer;
    in_reset_before <= flags_in_reset;
    answered_before <= answered;
    took_before <= took_before || take;
    core_reset_seen <= core_reset_seen || !rst_n;
    fabric_reset_seen <= fabric_reset_seen || !fabric_rst_n;
  end

  // checked after each edge
  always_comb begin
    if (edges >= 3'd1) begin

      // flags
      if (!edge_rst_n) begin
        flags_reset: assert (flags == '0);
      end
      if (edge_rst_n) begin
        flag_raised_stays_set: assert ((edge_raised & ~flags) == '0);
        flag_cleared_only_by_write: assert ((flags_before & ~flags & ~clear_applied) == '0);
        flag_clear_applied: assert ((flags & clear_applied & ~edge_raised) == '0);
      end
      flag_set_only_when_raised: assert ((flags & ~flags_before & ~edge_raised) == '0);

      // answers
      if (take && !edge_write && edge_rst_n) begin
        read_answer_after_edge: assert (flags_answer == flags);
      end
      if (take) begin
        answer_in_reset: assert (flags_in_reset == !edge_rst_n);
      end
      // rst_n clears FLAGS at the same edge, so a clear applied in reset shows
      // only on the responder's own clear vector
      if (!edge_rst_n) begin
        no_clear_in_reset: assert (edge_cleared == '0);
      end
      if (!take) begin
        answer_held: assert (flags_answer == answer_before && flags_in_reset == in_reset_before);
      end

      // handshake
      if (!edge_fabric_rst_n) begin
        idle_in_fabric_reset: assert (!flags_ack);
      end
    end

    // both synchronizers hold their start state until the third edge
    if (edges >= 3'd3) begin
      if (take) begin
        ack_rises_on_request: assert (edge_fabric_rst_n && edge_request);
      end
      if (edge_fabric_rst_n && edge_request) begin
        ack_while_request: assert (flags_ack);
      end
      if (!edge_request) begin
        ack_falls_after_request: assert (!flags_ack);
      end
    end

    if (edges >= 3'd4 && take) begin
      one_answer_per_request: assert (!answered_before);
    end
  end

  // the cases that the rules are about, each reached after both resets
  always_comb begin
    if (core_reset_seen && fabric_reset_seen && edges >= 3'd3) begin
      clear_meets_flag: cover (take && edge_write && edge_rst_n && (edge_mask & edge_raised & flags_before) != '0);
      read_with_new_flag: cover (take && !edge_write && edge_rst_n && (edge_raised & ~flags_before) != '0);
      clear_in_reset: cover (take && edge_write && !edge_rst_n && edge_mask != '0 && flags_before != '0);
      request_in_fabric_reset: cover (!edge_fabric_rst_n && edge_request && ack_before);
      request_held: cover (edge_request && answered_before && ack_before);
      second_request: cover (take && took_before);
    end
  end

endmodule

bind vfa_flags_resp vfa_flags_resp_check u_check (.*);
