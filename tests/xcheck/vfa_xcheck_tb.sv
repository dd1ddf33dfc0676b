`timescale 1ns / 1ps

module vfa_xcheck_tb;

  import vfa_pkg::*;

  localparam real CLK_PERIOD_NS = 1.176;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real DRIVE_DELAY_NS = 0.1;

  // hclk starts 370 ps late so that its edges never meet those of clk
  localparam real HCLK_PHASE_NS = 0.37;

  // Outputs are checked from the third edge at which their own reset is
  // sampled low, once two reset edges have passed.
  localparam int RESET_EDGES_BEFORE_CHECK = 3;
  localparam int RESET_HOLD_EDGES = 8;
  localparam int LONG_HOLD_EDGES = 40;
  localparam int HISTORY_EDGES = 30;
  localparam int WAIT_LIMIT = 100;
  localparam int MAX_PRINTED = 20;
  localparam logic [TAG_BITS-1:0] OPERATION_TAG = 8'h5a;

  // FP64 1 + 2^-60 is inexact, and rounds to 1.0 in RNE but not in RUP
  localparam logic [63:0] ONE = 64'h3ff0_0000_0000_0000;
  localparam logic [63:0] TINY = 64'h3c30_0000_0000_0000;
  localparam logic [4:0] CTRL_ALL = 5'h1f;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  logic iss_valid = 1'b0;
  logic [3:0] iss_op = '0;
  logic [3:0] iss_fmt = '0;
  logic [3:0] iss_dst_fmt = '0;
  logic [2:0] iss_rm = '0;
  logic iss_zeroing = 1'b0;
  logic [TAG_BITS-1:0] iss_tag = '0;
  logic [VEC_BITS-1:0] iss_src_a = '0;
  logic [VEC_BITS-1:0] iss_src_b = '0;
  logic [PRED_BITS-1:0] iss_pred = '0;
  logic crd_return;

  logic wb_valid;
  logic [TAG_BITS-1:0] wb_tag;
  logic [VEC_BITS-1:0] wb_data;
  logic [PRED_BITS-1:0] wb_be;
  logic [3:0] wb_flags;

  logic ahb_hsel = 1'b0;
  logic [AHB_ADDR_BITS-1:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic ahb_hready;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  vfa_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .iss_valid     (iss_valid),
    .iss_op        (iss_op),
    .iss_fmt       (iss_fmt),
    .iss_dst_fmt   (iss_dst_fmt),
    .iss_rm        (iss_rm),
    .iss_zeroing   (iss_zeroing),
    .iss_tag       (iss_tag),
    .iss_src_a     (iss_src_a),
    .iss_src_b     (iss_src_b),
    .iss_pred      (iss_pred),
    .crd_return    (crd_return),
    .wb_valid      (wb_valid),
    .wb_tag        (wb_tag),
    .wb_data       (wb_data),
    .wb_be         (wb_be),
    .wb_flags      (wb_flags),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #HCLK_PHASE_NS;
    forever #(HCLK_PERIOD_NS / 2) hclk = ~hclk;
  end

  // bus HREADY
  // A default slave answers while this slave is not in a data phase, so the
  // bus is ready then and HREADY is known before the slave's own reset acts.
  logic slave_data_phase = 1'b0;

  always @(posedge hclk) begin
    if (ahb_hready) begin
      slave_data_phase <= ahb_hsel;
    end
  end

  assign ahb_hready = slave_data_phase ? ahb_hreadyout : 1'b1;

  // Every sampled output is printed on a SAMPLE line while the run compares,
  // so that other runs of the same test can be compared with this one line
  // by line.
  int unknown_count = 0;
  bit comparing = 1'b0;

  task automatic sample(string clock_name, int index, string name, string value, bit unknown);
    if (comparing) begin
      $display("SAMPLE %s %0d %s %s", clock_name, index, name, value);
    end
    if (unknown) begin
      unknown_count++;
      if (unknown_count <= MAX_PRINTED) begin
        $error("%0t: %s is unknown (%s) at a %s edge after reset", $realtime, name, value, clock_name);
      end
    end
  endtask

  // clk side
  int core_reset_edges = 0;
  int core_samples = 0;
  int results_compared = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && core_reset_edges < RESET_EDGES_BEFORE_CHECK) begin
      core_reset_edges++;
    end
    if (core_reset_edges == RESET_EDGES_BEFORE_CHECK) begin
      core_samples++;
      sample("clk", core_samples, "crd_return", $sformatf("%b", crd_return), $isunknown(crd_return));
      sample("clk", core_samples, "wb_valid", $sformatf("%b", wb_valid), $isunknown(wb_valid));

      // wb_be counts as control in every cycle, since the register file
      // decodes it into byte write enables
      sample("clk", core_samples, "wb_be", $sformatf("%h", wb_be), $isunknown(wb_be));

      // result fields count while wb_valid is 1
      if (wb_valid === 1'b1) begin
        sample("clk", core_samples, "wb_tag", $sformatf("%h", wb_tag), $isunknown(wb_tag));
        sample("clk", core_samples, "wb_flags", $sformatf("%b", wb_flags), $isunknown(wb_flags));
        sample("clk", core_samples, "wb_data", $sformatf("%h", wb_data), $isunknown(wb_data));
        if (comparing) begin
          results_compared++;
          if (wb_tag !== OPERATION_TAG) begin
            $error("%0t: result with tag %h, expected %h", $realtime, wb_tag, OPERATION_TAG);
          end
        end
      end
    end
  end

  // hclk side
  int fabric_reset_edges = 0;
  int fabric_samples = 0;
  int reads_compared = 0;
  logic read_data_phase = 1'b0;

  always @(posedge hclk) begin
    if (ahb_hresetn === 1'b0 && fabric_reset_edges < RESET_EDGES_BEFORE_CHECK) begin
      fabric_reset_edges++;
    end
    if (fabric_reset_edges == RESET_EDGES_BEFORE_CHECK) begin
      fabric_samples++;
      sample("hclk", fabric_samples, "ahb_hreadyout", $sformatf("%b", ahb_hreadyout), $isunknown(ahb_hreadyout));
      sample("hclk", fabric_samples, "ahb_hresp", $sformatf("%b", ahb_hresp), $isunknown(ahb_hresp));

      // read data is taken when the data phase ends with OKAY
      if (read_data_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
        sample("hclk", fabric_samples, "ahb_hrdata", $sformatf("%h", ahb_hrdata), $isunknown(ahb_hrdata));
        reads_compared += comparing;
      end
    end
    if (ahb_hready) begin
      read_data_phase <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
    end
  end

  // resets
  task automatic release_core_reset();
    @(posedge clk);
    #DRIVE_DELAY_NS;
    rst_n = 1'b1;
  endtask

  task automatic release_fabric_reset();
    @(posedge hclk);
    #DRIVE_DELAY_NS;
    ahb_hresetn = 1'b1;
  endtask

  task automatic release_both_resets();
    fork
      release_core_reset();
      release_fabric_reset();
    join
  endtask

  // A reset asserted again starts the comparison at its third edge, as at
  // power-up, and is held for RESET_HOLD_EDGES edges in all.
  task automatic core_reset_again();
    @(posedge clk);
    #DRIVE_DELAY_NS;
    rst_n = 1'b0;
    repeat (RESET_EDGES_BEFORE_CHECK - 1) @(posedge clk);
    #DRIVE_DELAY_NS;
    comparing = 1'b1;
    repeat (RESET_HOLD_EDGES - RESET_EDGES_BEFORE_CHECK) @(posedge clk);
    release_core_reset();
  endtask

  task automatic fabric_reset_again();
    @(posedge hclk);
    #DRIVE_DELAY_NS;
    ahb_hresetn = 1'b0;
    repeat (RESET_EDGES_BEFORE_CHECK - 1) @(posedge hclk);
    #DRIVE_DELAY_NS;
    comparing = 1'b1;
    repeat (RESET_HOLD_EDGES - RESET_EDGES_BEFORE_CHECK) @(posedge hclk);
    release_fabric_reset();
  endtask

  // operations, the same FP64 add in every lane
  task automatic issue(logic [3:0] op, logic [TAG_BITS-1:0] tag);
    iss_valid = 1'b1;
    iss_op = op;
    iss_fmt = FMT_FP64;
    iss_dst_fmt = FMT_FP64;
    iss_rm = RM_DYN;
    iss_zeroing = 1'b1;
    iss_tag = tag;
    iss_src_a = {LANES{ONE}};
    iss_src_b = {LANES{TINY}};
    iss_pred = '1;
    @(posedge clk);
    #DRIVE_DELAY_NS;
    iss_valid = 1'b0;
  endtask

  task automatic wait_for_result();
    int edges = 0;
    while (results_compared == 0) begin
      @(posedge clk);
      #DRIVE_DELAY_NS;
      edges++;
      if (edges > WAIT_LIMIT) begin
        $fatal(1, "no result %0d clk edges after the operation was issued", WAIT_LIMIT);
      end
    end
  endtask

  // AHB transfers, each address phase at the next hclk edge, the address bus
  // idle in the data phase
  task automatic ahb_transfer(logic write, logic [AHB_ADDR_BITS-1:0] address, logic [31:0] data);
    int edges = 0;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge hclk);
    #DRIVE_DELAY_NS;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : '0;
    do begin
      @(posedge hclk);
      edges++;
      if (edges > WAIT_LIMIT) begin
        $fatal(1, "transfer to %h not answered after %0d hclk edges", address, WAIT_LIMIT);
      end
    end while (ahb_hreadyout !== 1'b1);
    if (!write) begin
      $display("%0t: read %h gives %h, %s", $realtime, address, ahb_hrdata, ahb_hresp ? "ERROR" : "OKAY");
    end
    #DRIVE_DELAY_NS;
  endtask

  task automatic ahb_read(logic [AHB_ADDR_BITS-1:0] address);
    ahb_transfer(1'b0, address, '0);
  endtask

  task automatic read_registers();
    ahb_read(12'h000);
    ahb_read(12'h004);
    ahb_read(12'h008);
    ahb_read(12'h00c);
  endtask

  initial begin
    string test;
    bit busy;
    int reads_expected;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test)) begin
      test = "both";
    end
    busy = $test$plusargs("history=busy");

    // Both resets are asserted from time 0, with every input known, and
    // released together or one while the other stays asserted. The reset
    // alone tests assert one of them again after a history that is busy or
    // idle, and compare only from then on.
    case (test)
      "both": begin
        comparing = 1'b1;
        repeat (RESET_HOLD_EDGES) @(posedge clk);
        release_both_resets();
        fork
          issue(OP_ADD, OPERATION_TAG);
          read_registers();
        join
        wait_for_result();
        ahb_read(12'h004);
        reads_expected = 5;
      end
      "core_first": begin
        comparing = 1'b1;
        repeat (RESET_HOLD_EDGES) @(posedge clk);
        release_core_reset();
        issue(OP_ADD, OPERATION_TAG);
        wait_for_result();
        repeat (LONG_HOLD_EDGES) @(posedge hclk);
        release_fabric_reset();
        read_registers();
        reads_expected = 4;
      end
      "fabric_first": begin
        comparing = 1'b1;
        repeat (RESET_HOLD_EDGES) @(posedge hclk);
        release_fabric_reset();
        read_registers();
        repeat (LONG_HOLD_EDGES) @(posedge clk);
        release_core_reset();
        issue(OP_ADD, OPERATION_TAG);
        wait_for_result();
        ahb_read(12'h004);
        reads_expected = 4;
      end

      // FLAGS set, and an operation in flight when rst_n is asserted
      "core_alone": begin
        repeat (RESET_HOLD_EDGES) @(posedge clk);
        release_both_resets();
        fork
          repeat (HISTORY_EDGES) @(posedge clk);
          if (busy) begin
            issue(OP_ADD, 8'h11);
            issue(4'd12, 8'h22);
            repeat (HISTORY_EDGES - 6) @(posedge clk);
            #DRIVE_DELAY_NS;
            issue(OP_ADD, 8'h33);
          end
        join
        core_reset_again();
        issue(OP_ADD, OPERATION_TAG);
        wait_for_result();
        read_registers();
        reads_expected = 4;
      end

      // CTRL written, and a second write on its way to the clk side when
      // ahb_hresetn is asserted
      "fabric_alone": begin
        repeat (RESET_HOLD_EDGES) @(posedge clk);
        release_both_resets();
        fork
          repeat (HISTORY_EDGES) @(posedge hclk);
          if (busy) begin
            ahb_transfer(1'b1, 12'h000, 32'(CTRL_ALL));
            repeat (HISTORY_EDGES - 6) @(posedge hclk);
            #DRIVE_DELAY_NS;
            ahb_transfer(1'b1, 12'h000, 32'h3);
          end
        join
        fabric_reset_again();
        read_registers();
        issue(OP_ADD, OPERATION_TAG);
        wait_for_result();
        ahb_read(12'h004);
        reads_expected = 5;
      end
      default: $fatal(1, "unknown test %s", test);
    endcase
    repeat (4) @(posedge clk);

    $display("%s: %0d clk edges and %0d hclk edges checked, %0d results and %0d reads compared",
             test, core_samples, fabric_samples, results_compared, reads_compared);
    if (results_compared != 1) begin
      $error("%0d results compared, expected 1", results_compared);
    end
    if (reads_compared != reads_expected) begin
      $error("%0d reads ended with OKAY, expected %0d", reads_compared, reads_expected);
    end
    if (unknown_count != 0 || results_compared != 1 || reads_compared != reads_expected) begin
      $display("XCHECK FAIL %s: %0d unknown samples", test, unknown_count);
    end else begin
      $display("XCHECK PASS %s", test);
    end
    $finish;
  end

endmodule
