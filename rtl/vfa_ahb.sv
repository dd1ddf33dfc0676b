module vfa_ahb
  import vfa_pkg::*;
#(
  parameter int HANDSHAKE_HOLD = 8
) (
  input  logic                     hclk,
  input  logic                     ahb_hresetn,
  input  logic                     scan_en,

  input  logic                     ahb_hsel,
  input  logic [AHB_ADDR_BITS-1:0] ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic                     ahb_hready,
  input  logic [31:0]              ahb_hwdata,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,
  output logic [31:0]              ahb_hrdata,

  input  logic                     rst_n,

  output logic                     ctrl_req,
  output logic [4:0]               ctrl_data,
  input  logic                     ctrl_ack,

  output logic                     flags_req,
  output logic                     flags_write,
  output logic [5:0]               flags_mask,
  input  logic                     flags_ack,
  input  logic [5:0]               flags_answer,
  input  logic                     flags_in_reset
);

  localparam int HOLD_BITS = $clog2(HANDSHAKE_HOLD + 1);

  typedef enum logic [2:0] {
    FLAGS_SEND,
    FLAGS_WAIT,
    FLAGS_DONE,
    FLAGS_ERROR_FIRST,
    FLAGS_ERROR_LAST
  } flags_state_e;

  // crossings from the clk side
  logic ctrl_ack_sync;
  logic flags_ack_sync;
  logic core_running;

  vfa_sync #(.WIDTH(3)) u_sync (
    .clk (hclk),
    .d   ({ctrl_ack, flags_ack, rst_n}),
    .q   ({ctrl_ack_sync, flags_ack_sync, core_running})
  );

  // data phase
  logic       access;
  logic       data_valid;
  logic       data_write;
  logic [1:0] data_reg;
  logic [1:0] access_reg;

  localparam logic [1:0] SEL_NONE = 2'd0;
  localparam logic [1:0] SEL_CTRL = 2'd1;
  localparam logic [1:0] SEL_FLAGS = 2'd2;
  localparam logic [1:0] SEL_STATUS = 2'd3;

  assign access = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_comb begin
    case (ahb_haddr[AHB_ADDR_BITS-1:2])
      REG_CTRL: access_reg = SEL_CTRL;
      REG_FLAGS: access_reg = SEL_FLAGS;
      REG_STATUS: access_reg = SEL_STATUS;
      default: access_reg = SEL_NONE;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_reg <= SEL_NONE;
    end else if (ahb_hready) begin
      data_valid <= access;
      data_write <= ahb_hwrite;
      data_reg <= access_reg;
    end
  end

  // CTRL
  logic       ctrl_write;
  logic       clk_ctrl;
  logic [4:0] ctrl;

  assign ctrl_write = data_valid && data_write && data_reg == SEL_CTRL;

  vfa_clock_gate u_gate_ctrl (
    .clk     (hclk),
    .en      (ctrl_write || !ahb_hresetn),
    .test_en (scan_en),
    .gclk    (clk_ctrl)
  );

  always_ff @(posedge clk_ctrl) begin
    ctrl <= ahb_hresetn ? ahb_hwdata[4:0] : '0;
  end

  // The clk side takes a fabric reset only through its synchronizer, some
  // clk edges after this side, and the acknowledge of an access that the
  // reset cut can still be on its way back once this side is out of reset.
  // Both handshakes wait HANDSHAKE_HOLD hclk edges after the reset before
  // they start again.
  logic [HOLD_BITS-1:0] hold_count;
  logic                 handshake_hold;

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      hold_count <= HOLD_BITS'(HANDSHAKE_HOLD);
    end else if (handshake_hold) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  assign handshake_hold = hold_count != '0;

  // CTRL handshake to the clk side, four phases with held data
  logic ctrl_dirty;
  logic ctrl_start;
  logic ctrl_pending;

  assign ctrl_start = ctrl_dirty && !ctrl_req && !ctrl_ack_sync && !handshake_hold;
  assign ctrl_pending = ctrl_dirty || ctrl_req;

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ctrl_dirty <= 1'b0;
      ctrl_req <= 1'b0;
      ctrl_data <= '0;
    end else begin
      ctrl_dirty <= ctrl_write || (ctrl_dirty && !ctrl_start);
      if (ctrl_start) begin
        ctrl_req <= 1'b1;
        ctrl_data <= ctrl;
      end else if (ctrl_req && ctrl_ack_sync) begin
        ctrl_req <= 1'b0;
      end
    end
  end

  // FLAGS access through the clk-side responder
  flags_state_e flags_state;
  logic         flags_access;
  logic [5:0]   flags_read;

  assign flags_access = data_valid && data_reg == SEL_FLAGS;

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      flags_state <= FLAGS_SEND;
      flags_req <= 1'b0;
      flags_write <= 1'b0;
      flags_mask <= '0;
      flags_read <= '0;
    end else begin
      case (flags_state)
        FLAGS_SEND: begin
          if (flags_access && !flags_ack_sync && !handshake_hold) begin
            flags_req <= 1'b1;
            flags_write <= data_write;
            flags_mask <= ahb_hwdata[5:0];
            flags_state <= FLAGS_WAIT;
          end
        end
        FLAGS_WAIT: begin
          if (flags_ack_sync) begin
            flags_req <= 1'b0;
            flags_read <= flags_answer;
            flags_state <= flags_in_reset ? FLAGS_ERROR_FIRST : FLAGS_DONE;
          end
        end
        FLAGS_ERROR_FIRST: flags_state <= FLAGS_ERROR_LAST;
        default: flags_state <= FLAGS_SEND;
      endcase
    end
  end

  // response
  always_comb begin
    ahb_hreadyout = !flags_access || flags_state == FLAGS_DONE || flags_state == FLAGS_ERROR_LAST;
    ahb_hresp = flags_access && (flags_state == FLAGS_ERROR_FIRST || flags_state == FLAGS_ERROR_LAST);
    ahb_hrdata = '0;
    if (data_valid && !data_write) begin
      case (data_reg)
        SEL_CTRL: ahb_hrdata[4:0] = ctrl;
        SEL_FLAGS: ahb_hrdata[5:0] = flags_state == FLAGS_DONE ? flags_read : '0;
        SEL_STATUS: ahb_hrdata[1:0] = {ctrl_pending, !core_running};
        default: ahb_hrdata = '0;
      endcase
    end
  end

endmodule
