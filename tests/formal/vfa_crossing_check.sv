module vfa_crossing_check #(
  parameter int HANDSHAKE_HOLD = 8
) (
  input logic        clk,
  input logic        hclk,
  input logic        clk_rose,
  input logic        hclk_rose,
  input logic        armed,
  input logic        strict,
  input logic        rst_n,
  input logic        ahb_hresetn,
  input logic        hresetn_clk,
  input logic        ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic        other_hready,
  input logic [31:0] ahb_hwdata,
  input logic [3:0]  result_flags,
  input logic        result_illegal,
  input logic        overrun,
  input logic        core_idle,
  input logic [7:0]  late
);

  // the slave, the CTRL copy with the fabric reset synchronizer, and the FLAGS responder
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        fabric_rst_n;
  logic        fabric_reset_hold;
  logic        fabric_reset_first;
  logic        ctrl_req;
  logic [4:0]  ctrl_data;
  logic        ctrl_ack;
  logic [1:0]  ctrl_rm;
  logic        ctrl_fz;
  logic        ctrl_dn;
  logic        ctrl_sat;
  logic        flags_req;
  logic        flags_write;
  logic [5:0]  flags_mask;
  logic        flags_ack;
  logic [5:0]  flags_answer;
  logic        flags_in_reset;

  // HREADY is this slave's own while its data phase lasts, another slave's otherwise
  assign ahb_hready = u_ahb.data_valid ? ahb_hreadyout : other_hready;

  // A synchronizer's first flop may resolve to the old value when its input
  // changed at the other clock's edge just before. Each crossing passes
  // through such a choice on its way in.
  logic flags_req_old;
  logic ctrl_req_old;
  logic flags_ack_old;
  logic ctrl_ack_old;
  logic rst_n_old;
  logic core_idle_old;
  logic hold_old;
  logic first_old;
  logic flags_req_seen;
  logic ctrl_req_seen;
  logic flags_ack_seen;
  logic ctrl_ack_seen;
  logic rst_n_seen;
  logic core_idle_seen;
  logic hold_seen;
  logic first_seen;

  always_ff @(posedge hclk) begin
    flags_req_old <= flags_req;
    ctrl_req_old <= ctrl_req;
    hold_old <= fabric_reset_hold;
  end

  always_ff @(posedge clk) begin
    flags_ack_old <= flags_ack;
    ctrl_ack_old <= ctrl_ack;
    rst_n_old <= rst_n;
    core_idle_old <= core_idle;
    first_old <= fabric_reset_first;
  end

  assign flags_req_seen = late[0] && hclk_rose ? flags_req_old : flags_req;
  assign ctrl_req_seen = late[1] && hclk_rose ? ctrl_req_old : ctrl_req;
  assign flags_ack_seen = late[2] && clk_rose ? flags_ack_old : flags_ack;
  assign ctrl_ack_seen = late[3] && clk_rose ? ctrl_ack_old : ctrl_ack;
  assign rst_n_seen = late[4] && clk_rose ? rst_n_old : rst_n;
  assign core_idle_seen = late[5] && clk_rose ? core_idle_old : core_idle;
  assign hold_seen = late[6] && hclk_rose ? hold_old : fabric_reset_hold;
  assign first_seen = late[7] && clk_rose ? first_old : fabric_reset_first;

  vfa_ahb #(
    .HANDSHAKE_HOLD (HANDSHAKE_HOLD)
  ) u_ahb (
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .scan_en        (1'b0),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .rst_n          (rst_n_seen),
    .core_idle      (core_idle_seen),
    .fabric_reset_hold (fabric_reset_hold),
    .fabric_reset_first (first_seen),
    .ctrl_req       (ctrl_req),
    .ctrl_data      (ctrl_data),
    .ctrl_ack       (ctrl_ack_seen),
    .flags_req      (flags_req),
    .flags_write    (flags_write),
    .flags_mask     (flags_mask),
    .flags_ack      (flags_ack_seen),
    .flags_answer   (flags_answer),
    .flags_in_reset (flags_in_reset)
  );

  vfa_ctrl_copy u_ctrl_copy (
    .clk          (clk),
    .scan_en      (1'b0),
    .ahb_hresetn  (hresetn_clk),
    .fabric_reset_hold (hold_seen),
    .fabric_rst_n (fabric_rst_n),
    .fabric_reset_first (fabric_reset_first),
    .ctrl_req     (ctrl_req_seen),
    .ctrl_data    (ctrl_data),
    .ctrl_ack     (ctrl_ack),
    .ctrl_rm      (ctrl_rm),
    .ctrl_fz      (ctrl_fz),
    .ctrl_dn      (ctrl_dn),
    .ctrl_sat     (ctrl_sat)
  );

  vfa_flags_resp u_flags_resp (
    .clk            (clk),
    .rst_n          (rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .result_flags   (result_flags),
    .result_illegal (result_illegal),
    .overrun        (overrun),
    .flags_req      (flags_req_seen),
    .flags_write    (flags_write),
    .flags_mask     (flags_mask),
    .flags_ack      (flags_ack),
    .flags_answer   (flags_answer),
    .flags_in_reset (flags_in_reset)
  );

  // both handshakes across the reset
  vfa_handshake_check u_flags_handshake (
    .clk        (clk),
    .hclk       (hclk),
    .clk_rose   (clk_rose),
    .hclk_rose  (hclk_rose),
    .armed      (armed),
    .strict     (strict),
    .req        (flags_req),
    .req_old    (flags_req_old),
    .late_req   (late[0]),
    .late_ack   (late[2]),
    .req_synced (u_flags_resp.req_sync),
    .take       (u_flags_resp.take),
    .accept     (ahb_hresetn && u_ahb.flags_state == 3'd1 && u_ahb.flags_ack_sync),
    .reset_held (!u_ctrl_copy.u_reset_sync_0.meta)
  );

  vfa_handshake_check u_ctrl_handshake (
    .clk        (clk),
    .hclk       (hclk),
    .clk_rose   (clk_rose),
    .hclk_rose  (hclk_rose),
    .armed      (armed),
    .strict     (strict),
    .req        (ctrl_req),
    .req_old    (ctrl_req_old),
    .late_req   (late[1]),
    .late_ack   (late[3]),
    .req_synced (u_ctrl_copy.req_sync),
    .take       (u_ctrl_copy.take),
    .accept     (ahb_hresetn && ctrl_req && u_ahb.ctrl_ack_sync),
    .reset_held (!u_ctrl_copy.u_reset_sync_0.meta)
  );

  // a FLAGS clear acts once, and never after the reset has reached the clk side
  logic clear_edge = 1'b0;

  always_ff @(posedge clk) begin
    clear_edge <= u_flags_resp.cleared != '0;
  end

  always_comb begin
    if (armed && clk_rose && clear_edge) begin
      one_clear_per_request: assert (u_flags_handshake.take_after_idle);
      no_clear_after_reset: assert (!u_flags_handshake.take_after_reset);
    end
  end

  // what the last hclk edge saw of CTRL_PENDING
  logic pending_edge = 1'b0;

  always_ff @(posedge hclk) begin
    pending_edge <= ahb_hresetn && u_ahb.ctrl_pending;
  end

  // the CTRL copy as the last clk edge left it
  logic [4:0] copy;
  logic [4:0] copy_before;
  logic       copy_in_reset;
  logic       copy_take;
  logic [4:0] copy_data;

  assign copy = {ctrl_sat, ctrl_dn, ctrl_fz, ctrl_rm};

  always_ff @(posedge clk) begin
    copy_before <= copy;
    copy_in_reset <= !fabric_rst_n;
    copy_take <= u_ctrl_copy.take;
    copy_data <= ctrl_data;
  end

  // cases that the proof must reach: a FLAGS request cut in the synchronizer
  // and one cut after its take, each followed by an answered access, a CTRL
  // field written alone, and a CTRL write in the first cycle after a reset
  logic       cut_in_synchronizer = 1'b0;
  logic       cut_after_take = 1'b0;
  logic       answer_edge = 1'b0;
  logic       written_after_reset = 1'b0;
  logic [1:0] edges_after_reset = 2'd3;
  logic [4:0] copy_change = '0;

  always_ff @(posedge hclk) begin
    if (armed && !ahb_hresetn && flags_req && !u_flags_resp.req_sync) begin
      cut_in_synchronizer <= 1'b1;
    end
    if (armed && !ahb_hresetn && flags_req && flags_ack) begin
      cut_after_take <= 1'b1;
    end
    answer_edge <= ahb_hresetn && u_ahb.flags_state == 3'd1 && u_ahb.flags_ack_sync;
    if (armed && !ahb_hresetn) begin
      edges_after_reset <= 2'd0;
    end else if (edges_after_reset != 2'd3) begin
      edges_after_reset <= edges_after_reset + 2'd1;
    end
    if (ahb_hresetn && u_ahb.ctrl_write) begin
      written_after_reset <= edges_after_reset == 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (u_ctrl_copy.take) begin
      copy_change <= ctrl_data ^ copy;
    end
  end

  always_comb begin
    if (armed && hclk_rose) begin
      answer_after_cut_in_synchronizer: cover (answer_edge && cut_in_synchronizer);
      answer_after_cut_after_take: cover (answer_edge && cut_after_take);
      field_alone_settled: cover (pending_edge && !u_ahb.ctrl_pending && copy_change == 5'b00100);
      write_after_reset_settled: cover (pending_edge && !u_ahb.ctrl_pending && written_after_reset);
    end
  end

  // CTRL copy
  always_comb begin
    if (armed && clk_rose) begin
      if (copy_in_reset) begin
        copy_reset: assert (copy == '0);
      end else if (copy_take) begin
        copy_takes_whole_value: assert (copy == copy_data);
      end else begin
        copy_held: assert (copy == copy_before);
      end
    end
    if (armed && hclk_rose && pending_edge && !u_ahb.ctrl_pending) begin
      copy_equal_when_pending_falls: assert (copy == u_ahb.ctrl);
    end
  end

  // Steps for the proofs by induction, which the held fabric reset (release
  // 1.5) needs: it keeps the clk side in reset for long. A running handshake
  // carries CTRL as it stands unless a write followed, no handshake runs
  // while the reset is held, and after the holdoff the clk side stays in
  // reset while it is held.
  always_comb begin
    if (armed && hclk_rose) begin
      data_of_running_handshake: assert (!u_ahb.ctrl_req || u_ahb.ctrl_dirty || u_ahb.ctrl_data == u_ahb.ctrl);
      if (u_ahb.fabric_reset_hold) begin
        no_request_while_held: assert (!ctrl_req && !flags_req);
      end
      if (u_ahb.fabric_reset_hold && !u_ahb.holdoff) begin
        clk_side_in_reset_while_held: assert (!fabric_rst_n);
      end
    end
  end

  // STATUS.IDLE as read, two hclk edges after the clk side
  logic idle_first;
  logic idle_synced;

  always_ff @(posedge hclk) begin
    idle_first <= core_idle_seen;
    idle_synced <= idle_first;
  end

  always_comb begin
    if (armed && u_ahb.data_valid && !u_ahb.data_write && u_ahb.data_reg == 2'd3) begin
      idle_read_synchronized: assert (ahb_hrdata[2] == idle_synced);
    end
  end

endmodule
