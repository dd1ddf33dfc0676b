module vfa_flags_resp_formal (
  input        rst_n,
  input        fabric_rst_n,
  input  [3:0] result_flags,
  input        result_illegal,
  input        overrun,
  input        flags_req,
  input        flags_write,
  input  [5:0] flags_mask,
  output       flags_ack,
  output [5:0] flags_answer,
  output       flags_in_reset
);

  // one clk phase per solver step; every other input is free on every step
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // functional mode only
  vfa_flags_resp u_dut (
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
