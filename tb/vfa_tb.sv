`timescale 1ns / 1ps

module vfa_tb;

  import vfa_tb_pkg::*;

  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam real RESET_DELAY_NS = 0.05;
  localparam int CREDITS = 64;
  localparam int MAX_VECTORS = 8192;
  localparam int MAX_PRINTED_ERRORS = 40;
  localparam int STALL_LIMIT_CYCLES = 20000;
  localparam int AHB_WAIT_LIMIT = 200;

  // hclk starts 370 ps late so that its edges never meet those of a 1176 ps clk
  localparam real HCLK_PHASE_NS = 0.37;

  logic clk;
  logic hclk;
  logic rst_n;
  logic ahb_hresetn;

  logic iss_valid;
  logic [3:0] iss_op;
  logic [3:0] iss_fmt;
  logic [3:0] iss_dst_fmt;
  logic [2:0] iss_rm;
  logic iss_zeroing;
  logic [7:0] iss_tag;
  logic [511:0] iss_src_a;
  logic [511:0] iss_src_b;
  logic [63:0] iss_pred;
  logic crd_return;

  logic wb_valid;
  logic [7:0] wb_tag;
  logic [511:0] wb_data;
  logic [63:0] wb_be;
  logic [3:0] wb_flags;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic ahb_hready;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  vfa_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .iss_valid(iss_valid),
    .iss_op(iss_op),
    .iss_fmt(iss_fmt),
    .iss_dst_fmt(iss_dst_fmt),
    .iss_rm(iss_rm),
    .iss_zeroing(iss_zeroing),
    .iss_tag(iss_tag),
    .iss_src_a(iss_src_a),
    .iss_src_b(iss_src_b),
    .iss_pred(iss_pred),
    .crd_return(crd_return),
    .wb_valid(wb_valid),
    .wb_tag(wb_tag),
    .wb_data(wb_data),
    .wb_be(wb_be),
    .wb_flags(wb_flags),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // the only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // clocks
  real clk_period_ns;
  int clk_half_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.176;
    clk_half_ps = $rtoi(clk_period_ns * 500.0 + 0.5);
    clk = 1'b0;
    forever #(clk_half_ps / 1000.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE_NS);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // run state
  string test_name;
  string cases_dir;
  string phase;
  int max_ops;
  int error_count;
  int clk_edge;
  int last_progress_edge;
  logic [31:0] random_state;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_PRINTED_ERRORS)
      $display("ERROR [%s] %0t: %s", phase, $realtime, message);
    else if (error_count == MAX_PRINTED_ERRORS + 1)
      $display("ERROR [%s] further errors are counted but not printed", phase);
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [511:0] random_vector();
    return scramble(next_random());
  endfunction

  // operations
  typedef struct {
    vector_t v;
    int source;
    int line;
    int sample_edge;
    int read_edge;
    bit ctrl_probe;
  } op_t;

  string source_names[$];
  op_t plan[$];
  op_t issued[$];
  int await_read[$];
  int await_result[$];
  int credits;
  int next_read_edge;
  int results_seen;

  // CTRL values that fit each probe's result, its kind and its read edge
  logic [31:0] probe_fits[$];
  int probe_kinds[$];
  int probe_reads[$];

  function automatic string where(int index);
    return $sformatf("%s line %0d tag %02h", source_names[issued[index].source], issued[index].line,
                     issued[index].v.tag);
  endfunction

  function automatic int add_source(string name);
    source_names.push_back(name);
    return source_names.size() - 1;
  endfunction

  // measured figures
  int latency_max[CLASSES];
  int latency_count[CLASSES];
  longint segment_first;
  longint segment_last;
  int segment_results;
  longint total_window;
  longint total_results;

  function automatic void close_segment();
    if (segment_results > 0) begin
      total_results += longint'(segment_results);
      total_window += segment_last - segment_first + 1;
    end
    segment_results = 0;
  endfunction

  // sticky flag model, in which a bit is certain once raised after the last clear window
  // and possible once raised after the last clear started
  realtime flag_raised[6];
  realtime flag_first_raised[6];
  realtime flag_clear_start[6];
  realtime flag_clear_end[6];
  localparam realtime NEVER = 1.0e12;

  function automatic void flags_raise(logic [5:0] bits);
    for (int b = 0; b < 6; b++) begin
      if (bits[b]) begin
        flag_raised[b] = $realtime;
        if (flag_first_raised[b] == NEVER && $realtime >= flag_clear_end[b]) flag_first_raised[b] = $realtime;
      end
    end
  endfunction

  function automatic void flags_clear(logic [5:0] mask, realtime start, realtime finish);
    for (int b = 0; b < 6; b++) begin
      if (mask[b]) begin
        flag_clear_start[b] = start;
        flag_clear_end[b] = finish;
        flag_first_raised[b] = flag_raised[b] >= finish ? flag_raised[b] : NEVER;
      end
    end
  endfunction

  function automatic logic [5:0] flags_certain(realtime start);
    logic [5:0] bits;
    for (int b = 0; b < 6; b++) bits[b] = flag_first_raised[b] <= start;
    return bits;
  endfunction

  function automatic logic [5:0] flags_possible();
    logic [5:0] bits;
    for (int b = 0; b < 6; b++) bits[b] = flag_raised[b] >= flag_clear_start[b];
    return bits;
  endfunction

  // core reset as seen at the clk edges
  bit core_watch;
  bit core_reset_prev;
  realtime core_reset_changed;
  bit junk_in_reset;
  int overrun_edge;
  int reset_release_edge;

  function automatic void take_credit();
    int index;
    int read;
    int predicted;
    if (await_read.size() == 0) begin
      fail("crd_return with no operation waiting to be read");
      return;
    end
    index = await_read.pop_front();
    read = clk_edge - 1;
    predicted = issued[index].sample_edge + 2;
    if (next_read_edge > predicted) predicted = next_read_edge;
    if (read != predicted)
      fail($sformatf("%s: read at edge %0d, expected %0d (issue sampled at %0d)", where(index), read, predicted,
                     issued[index].sample_edge));
    issued[index].read_edge = read;
    next_read_edge = read + read_gap(issued[index].v);
    credits++;
  endfunction

  function automatic string lane_differences(logic [511:0] expected, logic [511:0] got);
    string text = "";
    for (int lane = 0; lane < 8; lane++)
      if (got[64*lane +: 64] !== expected[64*lane +: 64])
        text = {text, $sformatf(" lane %0d exp %016h got %016h;", lane, expected[64*lane +: 64], got[64*lane +: 64])};
    return text;
  endfunction

  function automatic bit take_probe(int index);
    int kind = issued[index].v.op == OP_CVT ? PROBE_CONVERT : PROBE_ADD;
    logic [31:0] fits;
    for (int value = 0; value < 32; value++)
      fits[value] = wb_data === probe_result(kind, 5'(value)) && wb_flags === probe_flags(kind, 5'(value));
    if (fits == 0) begin
      fail($sformatf("%s: the %s probe's result fits no CTRL value, against CTRL %02h: wb_flags exp %h got %h, wb_data%s",
                     where(index), probe_name(kind), ctrl_value[4:0], probe_flags(kind, ctrl_value[4:0]), wb_flags,
                     lane_differences(probe_result(kind, ctrl_value[4:0]), wb_data)));
      return 1'b0;
    end
    probe_fits.push_back(fits);
    probe_kinds.push_back(kind);
    probe_reads.push_back(issued[index].read_edge);
    return 1'b1;
  endfunction

  function automatic void take_result();
    int index;
    int latency;
    int expected;
    vector_t v;
    if (await_result.size() == 0) begin
      fail($sformatf("wb_valid with no operation outstanding (tag %02h)", wb_tag));
      return;
    end
    index = await_result.pop_front();
    v = issued[index].v;
    results_seen++;
    last_progress_edge = clk_edge;
    if (wb_tag !== v.tag) fail($sformatf("%s: wb_tag %02h", where(index), wb_tag));

    // a probe's data and flags are checked together against every CTRL value
    if (issued[index].ctrl_probe) begin
      if (take_probe(index)) v.exp_flags = wb_flags;
    end
    else begin
      if (wb_data !== v.exp_data) fail($sformatf("%s: wb_data%s", where(index), lane_differences(v.exp_data, wb_data)));
      if (wb_flags !== v.exp_flags) fail($sformatf("%s: wb_flags exp %h got %h", where(index), v.exp_flags, wb_flags));
    end
    if (wb_be !== v.exp_be) fail($sformatf("%s: wb_be exp %016h got %016h", where(index), v.exp_be, wb_be));
    if (issued[index].read_edge < 0) begin
      fail($sformatf("%s: result before its credit was returned", where(index)));
    end
    else begin
      latency = clk_edge - issued[index].read_edge;
      expected = expected_latency(v);
      if (latency != expected) fail($sformatf("%s: latency %0d, expected %0d", where(index), latency, expected));
      if (latency > latency_max[latency_class(v)]) latency_max[latency_class(v)] = latency;
      latency_count[latency_class(v)]++;
    end
    flags_raise(sticky_flags(v));
    if (segment_results == 0) segment_first = longint'(clk_edge);
    segment_last = longint'(clk_edge);
    segment_results++;
  endfunction

  // bytes whose enable is clear are zero in every cycle, with or without a result
  function automatic void check_idle_bytes();
    logic [511:0] masked = wb_data;
    for (int j = 0; j < 64; j++)
      if (wb_be[j] !== 1'b1) masked[8*j +: 8] = 8'h00;
    if (masked !== wb_data)
      fail($sformatf("no result in this cycle, yet wb_data is not zero in bytes without an enable (wb_be %016h):%s",
                     wb_be, lane_differences(masked, wb_data)));
  endfunction

  function automatic void core_reset_edge();
    await_read.delete();
    await_result.delete();
    credits = CREDITS;
    next_read_edge = 0;
    overrun_edge = -1;
    close_segment();
    for (int b = 0; b < 6; b++) begin
      flag_clear_start[b] = $realtime + 0.001;
      flag_clear_end[b] = $realtime + 0.001;
      flag_first_raised[b] = NEVER;
    end
  endfunction

  // clk monitor
  always @(posedge clk) begin
    clk_edge++;
    if (core_watch) begin
      if ($isunknown(crd_return) || $isunknown(wb_valid))
        fail($sformatf("unknown control output: crd_return %b wb_valid %b", crd_return, wb_valid));
      if (core_reset_prev) begin
        if (crd_return !== 1'b0) fail("crd_return high while rst_n is asserted");
        if (wb_valid !== 1'b0) fail("wb_valid high while rst_n is asserted");
      end
      else begin
        if (crd_return === 1'b1) take_credit();
        if (wb_valid === 1'b1) take_result();
        else check_idle_bytes();
        if (overrun_edge == clk_edge) flags_raise(6'h10);
      end
    end
    if (rst_n !== 1'b1) begin
      core_watch = 1'b1;
      core_reset_edge();
    end
    if ((rst_n !== 1'b1) != core_reset_prev) begin
      core_reset_changed = $realtime;
      if (rst_n === 1'b1) reset_release_edge = clk_edge;
    end
    core_reset_prev = rst_n !== 1'b1;
  end

  // issue port
  function automatic void drive_idle();
    logic [31:0] seed = next_random();
    iss_valid = 1'b0;
    {iss_op, iss_fmt, iss_dst_fmt, iss_rm, iss_zeroing, iss_tag, iss_src_a, iss_src_b, iss_pred} = junk_issue(seed);
  endfunction

  function automatic void drive_vector(vector_t v);
    iss_valid = 1'b1;
    iss_op = v.op;
    iss_fmt = v.fmt;
    iss_dst_fmt = v.dst_fmt;
    iss_rm = v.rm[2:0];
    iss_zeroing = v.zeroing[0];
    iss_tag = v.tag;
    iss_src_a = v.src_a;
    iss_src_b = v.src_b;
    iss_pred = v.pred;
  endfunction

  // called after an edge, so the operation is sampled at the next one
  function automatic void issue(op_t op);
    drive_vector(op.v);
    op.sample_edge = clk_edge + 1;
    op.read_edge = -1;
    issued.push_back(op);
    await_read.push_back(issued.size() - 1);
    await_result.push_back(issued.size() - 1);
    credits--;
  endfunction

  function automatic void issue_junk();
    drive_idle();
    iss_valid = 1'b1;
    iss_tag = 8'hdd;
  endfunction

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic idle_cycles(int count);
    repeat (count) begin
      next_cycle();
      drive_idle();
    end
  endtask

  task automatic wait_drained(string context_name);
    int start = clk_edge;
    while (await_result.size() > 0 || await_read.size() > 0 || credits != CREDITS) begin
      next_cycle();
      if (rst_n === 1'b1) drive_idle();
      if (clk_edge - start > 4000) begin
        fail($sformatf("%s: queue did not drain: %0d results and %0d credits outstanding%s", context_name,
                       await_result.size(), CREDITS - credits,
                       await_result.size() > 0 ? {", first ", where(await_result[0])} : ""));
        await_read.delete();
        await_result.delete();
        credits = CREDITS;
        return;
      end
    end
  endtask

  // AHB-Lite master
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit done;
    int waits;
    realtime start;
    realtime finish;
  } transfer_t;

  transfer_t transfers[$];

  // callers that share the bus hold it from filling the list to reading the results
  bit ahb_busy;
  bit ahb_data_phase;
  bit fabric_watch;
  bit fabric_reset_prev;
  logic [7:0] ctrl_value;
  bit strict_ctrl_pending;

  function automatic void queue_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2);
    transfer_t t;
    t.write = write;
    t.addr = addr;
    t.wdata = wdata;
    t.size = size;
    t.rdata = '0;
    t.error = 1'b0;
    t.aborted = 1'b0;
    t.done = 1'b0;
    t.waits = 0;
    t.start = 0.0;
    t.finish = 0.0;
    transfers.push_back(t);
  endfunction

  function automatic void drive_bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_haddr = 12'(next_random());
    ahb_hsize = 3'd2;
  endfunction

  function automatic void drive_address(int index);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_hwrite = transfers[index].write;
    ahb_haddr = transfers[index].addr;
    ahb_hsize = transfers[index].size;
    transfers[index].start = $realtime;
  endfunction

  // what a completed transfer must show, checked at its last edge
  function automatic void transfer_done(int index);
    transfer_t t = transfers[index];
    logic [9:0] word = t.addr[11:2];
    bit reset_steady = core_reset_changed < t.start;
    logic [5:0] certain;
    logic [5:0] possible;
    if (word == REG_FLAGS) begin
      if (reset_steady && core_reset_prev && !t.error)
        fail($sformatf("FLAGS %s answered OKAY while rst_n was asserted", t.write ? "write" : "read"));
      if (reset_steady && !core_reset_prev && t.error)
        fail($sformatf("FLAGS %s answered ERROR with rst_n released", t.write ? "write" : "read"));
      if (t.error) return;
      if (t.write) begin
        flags_clear(t.wdata[5:0], t.start, t.finish);
      end
      else begin
        certain = flags_certain(t.start);
        possible = flags_possible();
        if ((certain & ~t.rdata[5:0]) != 0 || (t.rdata[5:0] & ~possible) != 0)
          fail($sformatf("FLAGS read %02h, expected every bit of %02h and none outside %02h", t.rdata[5:0], certain,
                         possible));
      end
      return;
    end
    if (t.error) fail($sformatf("ERROR response at address %03h", t.addr));
    if (t.waits != 0) fail($sformatf("%0d wait states at address %03h", t.waits, t.addr));
    if (word == REG_CTRL) begin
      if (t.write) ctrl_value = t.wdata[7:0];
      else if (t.rdata[4:0] !== ctrl_value[4:0])
        fail($sformatf("CTRL read %02h, expected %02h", t.rdata[4:0], ctrl_value[4:0]));
    end
    else if (word == REG_STATUS) begin
      if (!t.write && t.start - core_reset_changed > 3 * HCLK_PERIOD_NS && t.rdata[0] !== core_reset_prev)
        fail($sformatf("STATUS.CORE_RESET %b with rst_n %s", t.rdata[0], core_reset_prev ? "asserted" : "released"));
    end
    else if (!t.write && t.rdata !== 32'h0) begin
      fail($sformatf("address %03h read %08h, expected 0", t.addr, t.rdata));
    end
  endfunction

  // runs every transfer in the list, pipelined, and checks each as it completes.
  // With start_now the first address phase is driven at once instead of after the next edge
  task automatic ahb_run(bit start_now = 1'b0);
    int address_on_bus = 0;
    int next_address = 1;
    int data_index = -1;
    bit error_first = 1'b0;
    bit ready;
    bit response;
    logic [31:0] read_data;
    if (transfers.size() == 0) return;
    if (!start_now) begin
      @(posedge hclk);
      #(DRIVE_DELAY_NS);
    end
    drive_address(0);
    forever begin
      @(posedge hclk);
      if (ahb_hresetn !== 1'b1) begin
        for (int k = 0; k < transfers.size(); k++) if (!transfers[k].done) transfers[k].aborted = 1'b1;
        #(DRIVE_DELAY_NS);
        drive_bus_idle();
        ahb_data_phase = 1'b0;
        return;
      end
      ready = ahb_hreadyout === 1'b1;
      response = ahb_hresp === 1'b1;
      read_data = ahb_hrdata;
      if (data_index >= 0) begin
        if (!ready) begin
          transfers[data_index].waits++;
          if (response) error_first = 1'b1;
          else if (error_first) fail("ERROR response withdrawn in its second cycle");
          if (transfers[data_index].waits > AHB_WAIT_LIMIT) begin
            fail($sformatf("transfer at %03h not answered in %0d cycles", transfers[data_index].addr, AHB_WAIT_LIMIT));
            transfers[data_index].aborted = 1'b1;
            #(DRIVE_DELAY_NS);
            drive_bus_idle();
            ahb_data_phase = 1'b0;
            return;
          end
        end
        else begin
          if (response && !error_first) fail($sformatf("one-cycle ERROR response at %03h", transfers[data_index].addr));
          if (!response && error_first) fail("ERROR response ended as OKAY");
          transfers[data_index].error = response;
          transfers[data_index].rdata = read_data;
          transfers[data_index].finish = $realtime;
          transfers[data_index].done = 1'b1;
          error_first = 1'b0;
          transfer_done(data_index);
          data_index = -1;
          last_progress_edge = clk_edge;
        end
      end
      #(DRIVE_DELAY_NS);
      if (ready) begin
        data_index = address_on_bus;
        if (next_address < transfers.size()) begin
          drive_address(next_address);
          address_on_bus = next_address;
          next_address++;
        end
        else begin
          drive_bus_idle();
          address_on_bus = -1;
        end
        if (data_index >= 0) ahb_hwdata = transfers[data_index].write ? transfers[data_index].wdata : next_random();
      end
      ahb_data_phase = data_index >= 0;
      if (data_index < 0 && address_on_bus < 0) return;
    end
  endtask

  // one process runs the bus, and callers fill the list and wait here
  bit ahb_request;
  bit ahb_start_now;

  initial begin
    ahb_request = 1'b0;
    ahb_busy = 1'b0;
    forever begin
      wait (ahb_request);
      ahb_run(ahb_start_now);
      ahb_request = 1'b0;
    end
  end

  task automatic ahb_lock();
    while (ahb_busy) wait (!ahb_busy);
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_go(bit start_now = 1'b0);
    ahb_start_now = start_now;
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, output bit error);
    ahb_lock();
    transfers.delete();
    queue_transfer(1'b0, addr, '0);
    ahb_go();
    data = transfers[0].rdata;
    error = transfers[0].error;
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, output bit error);
    ahb_lock();
    transfers.delete();
    queue_transfer(1'b1, addr, data);
    ahb_go();
    error = transfers[0].error;
    ahb_busy = 1'b0;
  endtask

  task automatic read_flags(output logic [31:0] data);
    bit error;
    ahb_read({REG_FLAGS, 2'b00}, data, error);
    if (error) fail("FLAGS read answered ERROR");
  endtask

  task automatic clear_flags(logic [5:0] mask);
    bit error;
    ahb_write({REG_FLAGS, 2'b00}, {26'b0, mask}, error);
    if (error) fail("FLAGS clear answered ERROR");
  endtask

  task automatic write_ctrl(logic [7:0] value);
    logic [31:0] status;
    bit error;
    int polls = 0;
    ahb_lock();
    transfers.delete();
    queue_transfer(1'b1, {REG_CTRL, 2'b00}, {24'b0, value});
    queue_transfer(1'b0, {REG_STATUS, 2'b00}, '0);
    ahb_go();
    status = transfers[1].rdata;
    ahb_busy = 1'b0;
    if (strict_ctrl_pending && status[1] !== 1'b1)
      fail("STATUS.CTRL_PENDING not set in the read that follows a CTRL write");
    while (status[1] !== 1'b0) begin
      ahb_read({REG_STATUS, 2'b00}, status, error);
      polls++;
      if (polls > 50) begin
        fail("STATUS.CTRL_PENDING stuck at 1");
        return;
      end
    end
  endtask

  // hclk monitor
  always @(posedge hclk) begin
    if (fabric_watch) begin
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))
        fail($sformatf("unknown AHB output: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      if (fabric_reset_prev || !ahb_data_phase) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("hreadyout %b hresp %b %s", ahb_hreadyout, ahb_hresp,
                         fabric_reset_prev ? "while ahb_hresetn is asserted" : "with no transfer in its data phase"));
      end
    end
    if (ahb_hresetn !== 1'b1) begin
      fabric_watch = 1'b1;
      ctrl_value = 8'h00;
    end
    fabric_reset_prev = ahb_hresetn !== 1'b1;
  end

  // watchdogs
  always @(posedge clk) begin
    if (clk_edge - last_progress_edge > STALL_LIMIT_CYCLES) begin
      $display("ERROR [%s] no result or bus transfer for %0d cycles", phase, STALL_LIMIT_CYCLES);
      $display("BENCH FAIL watchdog (%0d errors before it)", error_count);
      $fatal(1, "watchdog");
    end
  end

  initial begin
    real limit_us;
    if (!$value$plusargs("timeout_us=%f", limit_us)) limit_us = 2000.0;
    #(limit_us * 1000.0);
    $display("ERROR [%s] run still going after %0.0f us", phase, limit_us);
    $display("BENCH FAIL watchdog (%0d errors before it)", error_count);
    $fatal(1, "watchdog");
  end

  // resets
  task automatic power_on_reset();
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #(RESET_DELAY_NS);
    ahb_hresetn = 1'b1;
    repeat (3) @(posedge clk);
    #(RESET_DELAY_NS);
    rst_n = 1'b1;
    #(DRIVE_DELAY_NS - RESET_DELAY_NS);
  endtask

  // holds rst_n for the given edges from the next one, issuing junk or nothing meanwhile,
  // and returns in the cycle whose issue is sampled at the first edge with rst_n high
  task automatic core_reset_pulse(int edges);
    @(posedge clk);
    #(RESET_DELAY_NS);
    rst_n = 1'b0;
    #(DRIVE_DELAY_NS - RESET_DELAY_NS);
    if (junk_in_reset) issue_junk();
    else drive_idle();
    repeat (edges - 1) begin
      next_cycle();
      if (junk_in_reset) issue_junk();
      else drive_idle();
    end
    @(posedge clk);
    #(RESET_DELAY_NS);
    rst_n = 1'b1;
    #(DRIVE_DELAY_NS - RESET_DELAY_NS);
    drive_idle();
  endtask

  // the same for ahb_hresetn, where an address phase driven on return is sampled at the first edge after
  task automatic fabric_reset_pulse(int edges);
    @(posedge hclk);
    #(RESET_DELAY_NS);
    ahb_hresetn = 1'b0;
    repeat (edges) @(posedge hclk);
    #(RESET_DELAY_NS);
    ahb_hresetn = 1'b1;
    #(DRIVE_DELAY_NS - RESET_DELAY_NS);
  endtask

  // vector files
  logic [VECTOR_BITS-1:0] vector_memory[MAX_VECTORS];
  int vector_lines[MAX_VECTORS];

  task automatic load_vectors(string file_name);
    string path = {cases_dir, "/", file_name};
    string text;
    int handle;
    int line = 0;
    int count = 0;
    int source = add_source(file_name);
    bit terminated = 1'b0;
    op_t op;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!terminated && $fgets(text, handle) > 0) begin
      line++;
      while (text.len() > 0 && (text[text.len()-1] == "\n" || text[text.len()-1] == "\r" || text[text.len()-1] == " "))
        text = text.substr(0, text.len() - 2);
      if (text.len() == 0 || (text.len() >= 2 && text.substr(0, 1) == "//")) continue;
      if (text.len() != VECTOR_DIGITS) begin
        fail($sformatf("%s line %0d: %0d digits, expected %0d", file_name, line, text.len(), VECTOR_DIGITS));
        continue;
      end
      if (count >= MAX_VECTORS) begin
        fail($sformatf("%s: more than %0d operations", file_name, MAX_VECTORS));
        break;
      end
      vector_lines[count] = line;
      count++;
      if (text == {VECTOR_DIGITS{"f"}} || text == {VECTOR_DIGITS{"F"}}) terminated = 1'b1;
    end
    $fclose(handle);
    if (!terminated) begin
      fail($sformatf("%s has no terminating line", file_name));
      return;
    end
    $readmemh(path, vector_memory, 0, count - 1);
    for (int k = 0; k < count - 1 && k < max_ops; k++) begin
      op.v = vector_t'(vector_memory[k]);
      op.source = source;
      op.line = vector_lines[k];
      op.sample_edge = -1;
      op.read_edge = -1;
      op.ctrl_probe = 1'b0;
      check_vector(op);
      plan.push_back(op);
    end
    $display("loaded %0d operations from %s", count - 1 < max_ops ? count - 1 : max_ops, path);
  endtask

  function automatic void check_vector(op_t op);
    string problem = vector_problem(op.v);
    if (problem != "") fail($sformatf("vector %s line %0d: %s", source_names[op.source], op.line, problem));
  endfunction

  function automatic op_t directed(vector_t v);
    op_t op;
    op.v = v;
    op.source = 0;
    op.line = 0;
    op.sample_edge = -1;
    op.read_edge = -1;
    op.ctrl_probe = 1'b0;
    return op;
  endfunction

  function automatic void add_directed(vector_t v);
    op_t op = directed(v);
    op.line = plan.size() + 1;
    check_vector(op);
    plan.push_back(op);
  endfunction

  bit stop_issue;

  int issue_gap_percent;
  bit issue_serial;
  bit issue_follow_ctrl;
  bit issue_check_each;
  bit issue_request;

  initial begin
    issue_request = 1'b0;
    forever begin
      wait (issue_request);
      run_plan(issue_gap_percent, issue_serial, issue_follow_ctrl, issue_check_each);
      issue_request = 1'b0;
    end
  end

  // one process issues, and callers set the plan and wait here
  task automatic issue_program(int gap_percent = 0, bit serial = 1'b0, bit follow_ctrl = 1'b1, bit check_each = 1'b0);
    issue_gap_percent = gap_percent;
    issue_serial = serial;
    issue_follow_ctrl = follow_ctrl;
    issue_check_each = check_each;
    issue_request = 1'b1;
    wait (!issue_request);
  endtask

  // issues the plan in order, changing CTRL where an operation asks for another value.
  // gap_percent inserts idle cycles, serial waits for each result, and check_each
  // also reads and clears FLAGS after every operation
  task automatic run_plan(int gap_percent, bit serial, bit follow_ctrl, bit check_each);
    int position = 0;
    logic [31:0] flags;
    while (position < plan.size() && !stop_issue) begin
      next_cycle();
      if (follow_ctrl && plan[position].v.ctrl !== ctrl_value) begin
        drive_idle();
        wait_drained("CTRL change");
        close_segment();
        read_flags(flags);
        write_ctrl(plan[position].v.ctrl);
        next_cycle();
      end
      if (rst_n !== 1'b1) begin
        if (junk_in_reset) issue_junk();
        else drive_idle();
        continue;
      end
      if (credits <= 0 || (gap_percent > 0 && chance(gap_percent))) begin
        drive_idle();
        continue;
      end
      issue(plan[position]);
      position++;
      if (serial) begin
        next_cycle();
        drive_idle();
        wait_drained("serial issue");
        if (check_each) begin
          read_flags(flags);
          clear_flags(FLAGS_ALL);
        end
      end
    end
    next_cycle();
    drive_idle();
  endtask

  task automatic finish_run();
    logic [31:0] data;
    bit error;
    phase = "finish";
    wait_drained("end of run");
    idle_cycles(20);
    close_segment();
    read_flags(data);
    ahb_read({REG_STATUS, 2'b00}, data, error);
    if (data[1:0] !== 2'b00) fail($sformatf("STATUS %b at the end of the run, expected 00", data[1:0]));
    $display("test %s: %0d operations issued, %0d results checked, %0d errors", test_name, issued.size(),
             results_seen, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end
    else begin
      $display("BENCH FAIL %0d errors", error_count);
      $fatal(1, "%0d errors", error_count);
    end
  endtask

  function automatic void add_reduction_cases();
    vector_t v;
    for (int k = 0; reduction_case(k, v); k++) add_directed(v);
  endfunction

  // tests
  task automatic test_file(string file_name, int gap_percent);
    plan.delete();
    load_vectors(file_name);
    phase = file_name;
    issue_program(gap_percent);
  endtask

  task automatic test_workload();
    real rate;
    plan.delete();
    load_vectors("workload.hex");
    phase = "workload";
    issue_program();
    wait_drained("workload");
    close_segment();
    if (total_window == 0) begin
      fail("no result to measure the rate on");
      return;
    end
    rate = real'(total_results) / real'(total_window);
    $display("FIGURE adds_per_cycle %0.4f", rate);
    if (rate < 1.0) fail($sformatf("%0d results in %0d cycles, below one a cycle", total_results, total_window));
  endtask

  task automatic test_latency();
    int planned[CLASSES] = '{5, 13, 17, 21, 21, 25};
    plan.delete();
    load_vectors("latency.hex");
    phase = "latency";
    issue_program();
    wait_drained("latency");
    for (int c = 0; c < CLASSES; c++) begin
      if (latency_count[c] == 0) begin
        fail($sformatf("no %s operation was measured", class_name(c)));
        continue;
      end
      $display("FIGURE latency_%s %0d", class_name(c), latency_max[c]);
      if (latency_max[c] != planned[c])
        fail($sformatf("largest %s latency %0d, the plan gives %0d", class_name(c), latency_max[c], planned[c]));
    end
  endtask

  task automatic test_reduce();
    phase = "reduce directed";
    source_names[0] = "directed reductions";
    plan.delete();
    add_reduction_cases();
    issue_program();
    test_file("reduce.hex", 0);
  endtask

  // background FLAGS and CTRL reads while operations flow
  bit background_stop;

  task automatic background_reads();
    logic [31:0] data;
    bit error;
    while (!background_stop) begin
      repeat (1 + next_random() % 12) @(posedge hclk);
      if (background_stop) break;
      if (chance(70)) read_flags(data);
      else ahb_read({REG_CTRL, 2'b00}, data, error);
    end
  endtask

  task automatic test_random();
    plan.delete();
    load_vectors("random.hex");
    phase = "random";
    background_stop = 1'b0;
    fork
      begin
        issue_program(25);
        background_stop = 1'b1;
      end
      background_reads();
    join
  endtask

  task automatic test_illegal();
    plan.delete();
    load_vectors("illegal.hex");
    phase = "illegal back-to-back";
    issue_program();
    phase = "illegal one by one";
    wait_drained("illegal");
    clear_flags(FLAGS_ALL);
    issue_program(0, 1'b1, 1'b1, 1'b1);
  endtask

  task automatic fill_queue(logic [7:0] first_tag, ref logic [7:0] tag);
    tag = first_tag;
    while (credits > 0) begin
      next_cycle();
      issue(directed(slow_max(tag, ctrl_value)));
      tag++;
    end
  endtask

  // keeps the count at zero with slow operations until the cycle's return matches the wish,
  // then drives the given operation into that cycle
  task automatic at_zero_credit(bit with_return, vector_t v, bit accepted, ref logic [7:0] tag);
    int start = clk_edge;
    forever begin
      next_cycle();
      drive_idle();
      if (credits > 0) begin
        issue(directed(slow_max(tag, ctrl_value)));
        tag++;
      end
      else if ((crd_return === 1'b1) == with_return) begin
        break;
      end
      if (clk_edge - start > 200) begin
        fail("the credit count never reached zero");
        return;
      end
    end
    if (accepted) begin
      issue(directed(v));
    end
    else begin
      drive_vector(v);
      overrun_edge = clk_edge + 1;
    end
    next_cycle();
    drive_idle();
  endtask

  task automatic test_credit();
    logic [7:0] tag;
    logic [31:0] flags;
    phase = "credit fill";
    fill_queue(8'h00, tag);

    // an issue without a credit and with no return in its cycle is dropped
    phase = "credit drop";
    at_zero_credit(1'b0, slow_max(8'he0, ctrl_value), 1'b0, tag);

    // an issue in the cycle of a return is accepted and leaves the count at zero, so the next one is dropped
    phase = "credit same cycle";
    at_zero_credit(1'b1, slow_max(8'hd0, ctrl_value), 1'b1, tag);
    at_zero_credit(1'b0, slow_max(8'he1, ctrl_value), 1'b0, tag);

    phase = "credit drain";
    wait_drained("credit");
    read_flags(flags);
    if (flags[FLAG_OVERRUN] !== 1'b1) fail("FLAGS.OVERRUN not set after an issue without a credit");
    clear_flags(FLAGS_ALL);
    read_flags(flags);

    // the full count again after the drain
    phase = "credit refill";
    fill_queue(8'h80, tag);
    at_zero_credit(1'b0, slow_max(8'he2, ctrl_value), 1'b0, tag);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    bit error;
    int first_after;

    // the first operation after power-on rounds by CTRL's reset value
    phase = "reset_core first operation";
    plan.delete();
    add_directed(rounding_add(8'h01, 4'd7, 8'h00));
    issue_program();

    // CTRL = RTZ and every kind of flag raised
    phase = "reset_core set up";
    plan.delete();
    add_directed(rounding_add(8'h02, 4'd7, 8'h01));
    add_directed(invalid_add(8'h03, 8'h01));
    add_directed(overflow_add(8'h04, 8'h01));
    add_directed(illegal_op(8'h05, 8'h01));
    issue_program();
    wait_drained("reset_core set up");
    read_flags(data);
    if (data[5:0] !== 6'h2b) fail($sformatf("FLAGS %02h before the reset, expected 2b", data[5:0]));

    // rst_n alone in mid-traffic, bus idle, junk issued during it
    phase = "reset_core traffic";
    plan.delete();
    for (int k = 0; k < 40; k++)
      add_directed(k % 3 == 0 ? slow_max(8'(k), 8'h01) : rounding_add(8'(k), 4'd7, 8'h01));
    stop_issue = 1'b0;
    fork
      issue_program();
      begin
        wait (results_seen >= 12);
        stop_issue = 1'b1;
      end
    join
    stop_issue = 1'b0;
    if (await_result.size() == 0 || await_read.size() == 0)
      fail("the reset met no operation in flight");
    phase = "reset_core rst_n";
    junk_in_reset = 1'b1;
    core_reset_pulse(4);
    junk_in_reset = 1'b0;

    // an issue in the first cycle after, rounded by the kept CTRL
    phase = "reset_core after";
    first_after = clk_edge + 1;
    issue(directed(rounding_add(8'h81, 4'd7, 8'h01)));
    next_cycle();
    drive_idle();
    if (first_after != reset_release_edge) fail("the first issue after rst_n was not sampled at the first edge");
    wait_drained("reset_core after");
    read_flags(data);
    if (data[5:0] !== 6'h08) fail($sformatf("FLAGS %02h after rst_n and one inexact add, expected 08", data[5:0]));
    ahb_read({REG_CTRL, 2'b00}, data, error);

    // the full credit count after the reset
    plan.delete();
    for (int k = 0; k < CREDITS; k++) add_directed(slow_max(8'(8'h90 + k), 8'h01));
    issue_program();
    wait_drained("reset_core credits");

    // a long rst_n with accesses during it
    phase = "reset_core long rst_n";
    fork
      core_reset_pulse(60);
      begin
        repeat (8) @(posedge hclk);
        ahb_read({REG_STATUS, 2'b00}, data, error);
        if (data[0] !== 1'b1) fail("STATUS.CORE_RESET not set during rst_n");
        ahb_read({REG_CTRL, 2'b00}, data, error);
        ahb_read({REG_FLAGS, 2'b00}, data, error);
        if (!error) fail("FLAGS read during rst_n answered OKAY");
      end
    join
    issue(directed(rounding_add(8'hc1, 4'd7, 8'h01)));
    next_cycle();
    drive_idle();
    wait_drained("reset_core long");
    repeat (4) @(posedge hclk);
    ahb_read({REG_STATUS, 2'b00}, data, error);
    if (data[0] !== 1'b0) fail("STATUS.CORE_RESET still set after rst_n");
  endtask

  // clk edges numbered as clk_edge counts them, the first at one half period
  function automatic int clk_edge_after(realtime t);
    longint t_ps = longint'($rtoi(t * 1000.0 + 0.5));
    return int'((t_ps + clk_half_ps) / (2 * clk_half_ps)) + 1;
  endfunction

  function automatic realtime clk_edge_time(int edge_number);
    return real'(longint'(2 * edge_number - 1) * clk_half_ps) / 1000.0;
  endfunction

  // FLAGS accesses cut by ahb_hresetn, which arrives just after an hclk edge or as
  // late as the AHB input delay allows
  localparam int CUT_OFFSETS = 10;
  localparam int CUT_LENGTHS[3] = '{1, 2, 5};
  localparam int CUT_ARRIVALS_PS[2] = '{50, 900};
  localparam int CUT_SHIFTS = 6;
  localparam int CUT_LEAD = 5;

  logic [7:0] cut_tag = 8'h00;

  // ahb_hresetn is first sampled low offset hclk edges after the access's address phase,
  // and an inexact add writes back at the third clk edge after the assertion, the first
  // whose raised flag the cut access must leave set
  task automatic fabric_cut(bit clear, int offset, int edges, int arrival_ps, int shift);
    realtime start;
    realtime assert_time;
    realtime release_time;
    realtime raise_time;
    int raise_edge;
    int issue_edge;
    bit done;
    logic [5:0] expected;
    logic [5:0] read;
    string name;

    if (clear) name = "reset_fabric cut clear";
    else name = "reset_fabric cut read";
    name = $sformatf("%s, offset %0d, %0d edges, arriving at %0d ps, shift %0d", name, offset, edges, arrival_ps, shift);

    // FLAGS holds ILLEGAL alone
    phase = {name, " set up"};
    wait_drained(phase);
    clear_flags(FLAGS_ALL);
    next_cycle();
    issue(directed(illegal_op(cut_tag, 8'h00)));
    cut_tag++;
    next_cycle();
    drive_idle();
    wait_drained(phase);

    phase = name;
    align_phase();
    repeat (shift + 1) @(posedge hclk);
    start = $realtime;
    assert_time = start + HCLK_PERIOD_NS * (CUT_LEAD + offset) + arrival_ps / 1000.0;
    release_time = assert_time + HCLK_PERIOD_NS * edges;
    raise_edge = clk_edge_after(assert_time) + 2;
    raise_time = clk_edge_time(raise_edge);
    issue_edge = raise_edge - 7;
    if (issue_edge <= clk_edge + 1) fail($sformatf("the inexact add cannot be sampled at edge %0d", issue_edge));
    done = 1'b0;

    fork
      // flag-free adds in every other cycle, and the inexact add
      begin
        while (!done) begin
          next_cycle();
          if (clk_edge + 1 == issue_edge) begin
            issue(directed(rounding_add(cut_tag, 4'd0, 8'h00)));
            cut_tag++;
          end
          else if (clk_edge % 2 == 0 && credits > 0) begin
            issue(directed(exact_add(cut_tag)));
            cut_tag++;
          end
          else begin
            drive_idle();
          end
        end
        next_cycle();
        drive_idle();
      end

      begin
        #(assert_time - $realtime);
        ahb_hresetn = 1'b0;
        #(release_time - $realtime);
        ahb_hresetn = 1'b1;
      end

      begin
        ahb_lock();
        #(start + HCLK_PERIOD_NS * CUT_LEAD + DRIVE_DELAY_NS - $realtime);
        transfers.delete();
        queue_transfer(clear, {REG_FLAGS, 2'b00}, 32'h0000_001f);
        ahb_go(1'b1);

        // a clear cut by the reset may still act until the inexact add's edge
        if (transfers[0].aborted && clear) flags_clear(6'h1f, transfers[0].start, raise_time);

        #(release_time + 2.0 * DRIVE_DELAY_NS - $realtime);
        transfers.delete();
        if (clear) queue_transfer(1'b1, {REG_FLAGS, 2'b00}, 32'h0000_0020);
        queue_transfer(1'b0, {REG_FLAGS, 2'b00}, '0);
        ahb_go(1'b1);
        ahb_busy = 1'b0;
        foreach (transfers[k])
          if (!transfers[k].done || transfers[k].error)
            fail($sformatf("FLAGS %s after ahb_hresetn %s", transfers[k].write ? "clear" : "read",
                           transfers[k].done ? "answered ERROR" : "not completed"));
        read = transfers[transfers.size() - 1].rdata[5:0];
        expected = clear ? 6'h08 : 6'h28;
        if (read !== expected)
          fail($sformatf("FLAGS %02h after ahb_hresetn, expected %02h: inexact raised at clk edge %0d (%0.3f ns), reset %0.3f to %0.3f ns",
                         read, expected, raise_edge, raise_time, assert_time, release_time));
        done = 1'b1;
      end
    join

    if (flag_raised[FLAG_NX] < raise_time - 0.001 || flag_raised[FLAG_NX] > raise_time + 0.001)
      fail($sformatf("the inexact add wrote back at %0.3f ns, planned for %0.3f ns", flag_raised[FLAG_NX], raise_time));
  endtask

  task automatic test_reset_fabric();
    logic [31:0] data;
    bit error;

    phase = "reset_fabric first operation";
    plan.delete();
    add_directed(rounding_add(8'h01, 4'd7, 8'h00));
    issue_program();

    // register map
    phase = "reset_fabric registers";
    strict_ctrl_pending = 1'b1;
    write_ctrl(8'h15);
    transfers.delete();
    queue_transfer(1'b0, 12'h000, '0);
    queue_transfer(1'b1, 12'h00c, '1);
    queue_transfer(1'b0, 12'h00c, '0);
    queue_transfer(1'b1, 12'h008, '1);
    queue_transfer(1'b0, 12'h008, '0);
    queue_transfer(1'b0, 12'hffc, '0);
    queue_transfer(1'b0, 12'h002, '0);
    queue_transfer(1'b1, 12'h001, 32'h0000_000a, 3'd0);
    queue_transfer(1'b0, 12'h000, '0);
    ahb_go();
    if (transfers[4].rdata[1:0] !== 2'b00) fail($sformatf("STATUS %b after a write to it", transfers[4].rdata[1:0]));
    repeat (10) @(posedge hclk);

    // CTRL = RTZ and flags raised
    phase = "reset_fabric set up";
    plan.delete();
    add_directed(rounding_add(8'h02, 4'd7, 8'h01));
    add_directed(invalid_add(8'h03, 8'h01));
    add_directed(overflow_add(8'h04, 8'h01));
    issue_program();
    wait_drained("reset_fabric set up");
    read_flags(data);

    // ahb_hresetn alone in mid-traffic with the bus idle, with traffic that does not depend on CTRL
    phase = "reset_fabric traffic";
    plan.delete();
    for (int k = 0; k < 120; k++)
      add_directed(k % 4 == 0 ? slow_max(8'(k), 8'h01) : rounding_add(8'(k), 4'd0, 8'h01));
    stop_issue = 1'b0;
    fork
      issue_program(20, 1'b0, 1'b0);
      begin
        wait (results_seen >= 20);
        fabric_reset_pulse(5);
        transfers.delete();
        queue_transfer(1'b0, {REG_CTRL, 2'b00}, '0);
        queue_transfer(1'b0, {REG_STATUS, 2'b00}, '0);
        ahb_go(1'b1);
        if (transfers[0].error || transfers[0].rdata[4:0] !== 5'h00)
          fail($sformatf("CTRL %02h in the first cycle after ahb_hresetn, expected 00", transfers[0].rdata[4:0]));
        if (await_result.size() == 0) fail("ahb_hresetn met no operation in flight");
      end
    join
    phase = "reset_fabric after";
    wait_drained("reset_fabric traffic");
    plan.delete();
    add_directed(rounding_add(8'h90, 4'd7, 8'h00));
    issue_program();
    wait_drained("reset_fabric after");
    read_flags(data);
    if (data[3:0] !== 4'hb) fail($sformatf("FLAGS %02h after ahb_hresetn, expected 0b kept", data[5:0]));

    // a FLAGS read cut by ahb_hresetn and a CTRL write during it, neither of which may act
    phase = "reset_fabric cut";
    write_ctrl(8'h01);
    fork
      begin
        transfers.delete();
        queue_transfer(1'b0, {REG_FLAGS, 2'b00}, '0);
        ahb_go();
      end
      begin
        repeat (2) @(posedge hclk);
        fabric_reset_pulse(6);
      end
    join
    if (!transfers[0].aborted) fail("FLAGS read completed across ahb_hresetn");
    transfers.delete();
    queue_transfer(1'b1, {REG_CTRL, 2'b00}, 32'h0000_001f);
    fork
      fabric_reset_pulse(6);
      begin
        @(posedge hclk);
        @(posedge hclk);
        #(DRIVE_DELAY_NS);
        drive_address(0);
        @(posedge hclk);
        #(DRIVE_DELAY_NS);
        drive_bus_idle();
        ahb_hwdata = 32'h0000_001f;
      end
    join
    transfers.delete();
    queue_transfer(1'b0, {REG_CTRL, 2'b00}, '0);
    queue_transfer(1'b0, {REG_FLAGS, 2'b00}, '0);
    ahb_go(1'b1);

    // a CTRL write in the first cycle after ahb_hresetn reaches the clk side
    phase = "reset_fabric write after";
    wait_drained("reset_fabric write after");
    fabric_reset_pulse(3);
    transfers.delete();
    queue_transfer(1'b1, {REG_CTRL, 2'b00}, 32'h0000_0001);
    queue_transfer(1'b0, {REG_CTRL, 2'b00}, '0);
    ahb_go(1'b1);
    repeat (12) @(posedge hclk);
    plan.delete();
    add_directed(rounding_add(8'h91, 4'd7, 8'h01));
    issue_program();
    wait_drained("reset_fabric write after");

    // FLAGS reads and clears cut by ahb_hresetn at every step of their handshake
    phase = "reset_fabric cut sweep";
    for (int shift = 0; shift < CUT_SHIFTS; shift++)
      foreach (CUT_ARRIVALS_PS[arrival])
        foreach (CUT_LENGTHS[length])
          for (int offset = 0; offset < CUT_OFFSETS; offset++)
            for (int clear = 0; clear < 2; clear++)
              fabric_cut(clear[0], offset, CUT_LENGTHS[length], CUT_ARRIVALS_PS[arrival], shift);
    $display("reset_fabric cut sweep: %0d accesses, reset from 0 to %0d hclk edges after the address phase",
             2 * CUT_SHIFTS * CUT_OFFSETS * $size(CUT_LENGTHS) * $size(CUT_ARRIVALS_PS), CUT_OFFSETS - 1);
  endtask

  // time after which both clocks repeat their phases
  function automatic realtime phase_period();
    longint a = 2 * clk_half_ps;
    longint b = longint'($rtoi(HCLK_PERIOD_NS * 1000.0));
    longint x = a;
    longint y = b;
    longint r;
    while (y != 0) begin
      r = x % y;
      x = y;
      y = r;
    end
    return (a / x * b) / 1000.0;
  endfunction

  task automatic align_phase();
    realtime period = phase_period();
    realtime next = ($floor($realtime / period) + 1.0) * period;
    #(next - $realtime);
    @(posedge clk);
  endtask

  // an inexact add issued at a swept cycle against one FLAGS access at a fixed hclk edge
  task automatic flags_sweep(bit clear, output bit outcome[], input int offsets);
    logic [31:0] data;
    outcome = new[offsets];
    for (int d = 0; d < offsets; d++) begin
      clear_flags(FLAGS_ALL);
      wait_drained("sweep");
      align_phase();
      fork
        begin
          #(DRIVE_DELAY_NS);
          repeat (d) begin
            next_cycle();
            drive_idle();
          end
          issue(directed(rounding_add(8'(8'h40 + d), 4'd0, 8'h00)));
          next_cycle();
          drive_idle();
        end
        begin
          repeat (6) @(posedge clk);
          @(posedge hclk);
          #(DRIVE_DELAY_NS);
          transfers.delete();
          queue_transfer(clear, {REG_FLAGS, 2'b00}, 32'h0000_0008);
          ahb_go(1'b1);
          data = transfers[0].rdata;
        end
      join
      wait_drained("sweep");
      if (clear) read_flags(data);
      outcome[d] = data[FLAG_NX];
    end
  endtask

  task automatic check_sweep(string name, bit outcome[], bit first_value);
    int changes = 0;
    string text = "";
    foreach (outcome[d]) begin
      text = {text, outcome[d] ? "1" : "0"};
      if (d > 0 && outcome[d] != outcome[d-1]) changes++;
    end
    $display("%s sweep: %s", name, text);
    if (changes != 1 || outcome[0] != first_value)
      fail($sformatf("%s sweep %s: expected one change from %0d", name, text, first_value));
  endtask

  task automatic test_flags_access();
    logic [31:0] data;
    bit error;
    bit outcome[];

    phase = "flags_access set up";
    plan.delete();
    add_directed(rounding_add(8'h01, 4'd0, 8'h00));
    add_directed(invalid_add(8'h02, 8'h00));
    add_directed(overflow_add(8'h03, 8'h00));
    issue_program();
    wait_drained("flags_access set up");
    read_flags(data);
    if (data[5:0] !== 6'h0b) fail($sformatf("FLAGS %02h, expected 0b", data[5:0]));

    // a clear followed at once by a read
    phase = "flags_access clear then read";
    transfers.delete();
    queue_transfer(1'b1, {REG_FLAGS, 2'b00}, 32'h0000_0001);
    queue_transfer(1'b0, {REG_FLAGS, 2'b00}, '0);
    queue_transfer(1'b1, {REG_FLAGS, 2'b00}, 32'h0000_000a);
    queue_transfer(1'b0, {REG_FLAGS, 2'b00}, '0);
    ahb_go();
    if (transfers[1].rdata[5:0] !== 6'h0a || transfers[3].rdata[5:0] !== 6'h00)
      fail($sformatf("reads after clears gave %02h and %02h, expected 0a and 00", transfers[1].rdata[5:0],
                     transfers[3].rdata[5:0]));

    // first cycle of rst_n, during it, and the first cycle after it
    for (int round = 0; round < 2; round++) begin
      phase = $sformatf("flags_access rst_n %0d", round);
      issue_program();
      wait_drained("flags_access raise");
      read_flags(data);
      fork
        core_reset_pulse(40);
        begin
          @(posedge clk);
          @(posedge clk);
          #(DRIVE_DELAY_NS);
          transfers.delete();
          queue_transfer(round == 1, {REG_FLAGS, 2'b00}, 32'h0000_003f);
          queue_transfer(round == 0, {REG_FLAGS, 2'b00}, 32'h0000_003f);
          ahb_go(1'b1);
          if (!transfers[0].error || !transfers[1].error) fail("FLAGS access in the first cycle of rst_n not ERROR");
        end
      join
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      transfers.delete();
      queue_transfer(round == 1, {REG_FLAGS, 2'b00}, 32'h0000_003f);
      queue_transfer(1'b0, {REG_FLAGS, 2'b00}, '0);
      ahb_go(1'b1);
      if (transfers[0].error || transfers[1].error) fail("FLAGS access in the first cycle after rst_n not OKAY");
      if (transfers[1].rdata[5:0] !== 6'h00) fail($sformatf("FLAGS %02h after rst_n, expected 00", transfers[1].rdata[5:0]));
    end

    // a read, then a clear, meeting a new flag around the responder's edge
    phase = "flags_access read sweep";
    flags_sweep(1'b0, outcome, 20);
    check_sweep("read", outcome, 1'b1);
    phase = "flags_access clear sweep";
    flags_sweep(1'b1, outcome, 20);
    check_sweep("clear", outcome, 1'b0);
  endtask

  function automatic string ctrl_list(logic [31:0] fits);
    string text = "";
    for (int value = 0; value < 32; value++)
      if (fits[value]) text = {text, text == "" ? "" : " ", $sformatf("%02h", value)};
    return text;
  endfunction

  function automatic bit probe_tells(int kind, logic [4:0] values[3], int stage);
    for (int other = 0; other < 3; other++)
      if (other != stage && probe_result(kind, values[other]) === probe_result(kind, values[stage]) &&
          probe_flags(kind, values[other]) === probe_flags(kind, values[stage]))
        return 1'b0;
    return 1'b1;
  endfunction

  // two CTRL writes after a settled start value, with the given number of STATUS reads between them,
  // while the two probe kinds are issued in turn in every cycle
  localparam int PROBES = 120;

  task automatic ctrl_pair(logic [4:0] start, logic [4:0] first, logic [4:0] second, int between);
    logic [31:0] status;
    bit error;
    int polls = 0;
    int settled_edge = -1;
    logic [4:0] order[3] = '{start, first, second};
    int uses[PROBE_KINDS][3];
    int stage = 0;
    bit told;
    logic [7:0] tag = 8'h00;
    int sent = 0;
    string text = "";

    phase = $sformatf("ctrl_write %02h, %02h, %02h, %0d apart", start, first, second, between);
    write_ctrl({3'b0, start});
    wait_drained("ctrl_write start");
    probe_fits.delete();
    probe_kinds.delete();
    probe_reads.delete();
    foreach (uses[kind, s]) uses[kind][s] = 0;
    fork
      begin
        repeat (PROBES) begin
          next_cycle();
          if (credits > 0) begin
            issue(directed(ctrl_probe(sent % PROBE_KINDS, tag)));
            issued[issued.size() - 1].ctrl_probe = 1'b1;
            tag++;
            sent++;
          end
          else begin
            drive_idle();
          end
        end
        next_cycle();
        drive_idle();
      end
      begin
        repeat (12) @(posedge clk);
        ahb_lock();
        transfers.delete();
        queue_transfer(1'b1, {REG_CTRL, 2'b00}, {27'b0, first});
        for (int k = 0; k < between; k++) queue_transfer(1'b0, {REG_STATUS, 2'b00}, '0);
        queue_transfer(1'b1, {REG_CTRL, 2'b00}, {27'b0, second});
        queue_transfer(1'b0, {REG_STATUS, 2'b00}, '0);
        ahb_go();
        foreach (transfers[k])
          if (!transfers[k].write && transfers[k].rdata[1] !== 1'b1)
            fail($sformatf("STATUS.CTRL_PENDING clear in transfer %0d of the CTRL writes", k));
        ahb_busy = 1'b0;
        do begin
          ahb_read({REG_STATUS, 2'b00}, status, error);
          polls++;
        end while (status[1] !== 1'b0 && polls < 60);
        if (status[1] !== 1'b0) fail("STATUS.CTRL_PENDING stuck at 1");
        settled_edge = clk_edge;
      end
    join
    wait_drained("ctrl_write");

    // Every probe must fit a written value in write order, and the last value once CTRL_PENDING reads 0.
    // A probe counts as a use of a value only when it fits no other value of the sequence.
    foreach (probe_fits[k]) begin
      int from = stage;
      while (stage < 3 && !probe_fits[k][order[stage]]) stage++;
      if (stage == 3) begin
        fail($sformatf("%s probe %0d fits no CTRL value from %02h on in write order, only %s",
                       probe_name(probe_kinds[k]), k, order[from], ctrl_list(probe_fits[k])));
        break;
      end
      if (settled_edge >= 0 && probe_reads[k] > settled_edge && !probe_fits[k][order[2]])
        fail($sformatf("%s probe %0d read after STATUS.CTRL_PENDING cleared did not use CTRL %02h",
                       probe_name(probe_kinds[k]), k, order[2]));
      if (probe_tells(probe_kinds[k], order, stage)) uses[probe_kinds[k]][stage]++;
    end

    // every value is seen by each probe kind that tells it from the other two
    for (int s = 0; s < 3; s++) begin
      told = 1'b0;
      text = {text, s > 0 ? "," : "", $sformatf(" %02h", order[s])};
      for (int kind = 0; kind < PROBE_KINDS; kind++) begin
        if (!probe_tells(kind, order, s)) continue;
        told = 1'b1;
        text = {text, $sformatf(" %s x%0d", probe_name(kind), uses[kind][s])};
        if (uses[kind][s] == 0) fail($sformatf("no %s probe used CTRL %02h", probe_name(kind), order[s]));
      end
      if (!told) fail($sformatf("no probe kind tells CTRL %02h from the other values of the sequence", order[s]));
    end
    $display("%s: probes that used each value:%s", phase, text);
    if (probe_fits.size() != sent) fail($sformatf("%0d of %0d probes fit a CTRL value", probe_fits.size(), sent));
    if (settled_edge < 0 || probe_reads.size() == 0 || probe_reads[probe_reads.size() - 1] <= settled_edge)
      fail("no probe was read after STATUS.CTRL_PENDING cleared");
  endtask

  task automatic test_ctrl_write();
    // rounding mode alone
    ctrl_pair(5'h00, 5'h01, 5'h03, 0);
    ctrl_pair(5'h00, 5'h02, 5'h01, 1);
    ctrl_pair(5'h00, 5'h03, 5'h02, 2);

    // FZ, DN and SAT each alone and with the rounding mode
    ctrl_pair(5'h00, 5'h04, 5'h01, 0);
    ctrl_pair(5'h00, 5'h06, 5'h02, 1);
    ctrl_pair(5'h00, 5'h08, 5'h03, 0);
    ctrl_pair(5'h03, 5'h09, 5'h01, 1);
    ctrl_pair(5'h00, 5'h10, 5'h02, 0);
    ctrl_pair(5'h01, 5'h13, 5'h03, 1);

    // every field at once
    ctrl_pair(5'h03, 5'h1c, 5'h01, 0);
  endtask

  // main
  initial begin
    error_count = 0;
    clk_edge = 0;
    last_progress_edge = 0;
    results_seen = 0;
    credits = CREDITS;
    next_read_edge = 0;
    overrun_edge = -1;
    reset_release_edge = -1;
    core_watch = 1'b0;
    core_reset_prev = 1'b0;
    core_reset_changed = 0.0;
    fabric_watch = 1'b0;
    fabric_reset_prev = 1'b0;
    ahb_data_phase = 1'b0;
    ctrl_value = 8'h00;
    strict_ctrl_pending = 1'b0;
    junk_in_reset = 1'b0;
    stop_issue = 1'b0;
    background_stop = 1'b0;
    segment_results = 0;
    segment_first = 0;
    segment_last = 0;
    total_window = 0;
    total_results = 0;
    for (int c = 0; c < CLASSES; c++) begin
      latency_max[c] = 0;
      latency_count[c] = 0;
    end
    for (int b = 0; b < 6; b++) begin
      flag_raised[b] = -1.0;
      flag_first_raised[b] = NEVER;
      flag_clear_start[b] = 0.0;
      flag_clear_end[b] = 0.0;
    end
    void'(add_source("directed"));
    phase = "start";

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("max_ops=%d", max_ops)) max_ops = MAX_VECTORS;
    if (!$value$plusargs("seed=%d", random_state)) random_state = 32'h1234_5678;
    if (random_state == 0) random_state = 32'h1234_5678;

    scan_en = 1'b0;
    scan_in = '0;
    ahb_hwdata = '0;
    drive_bus_idle();
    drive_idle();
    power_on_reset();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "special": test_file("special.hex", 0);
      "reduce": test_reduce();
      "random": test_random();
      "illegal": test_illegal();
      "credit": test_credit();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "flags_access": test_flags_access();
      "ctrl_write": test_ctrl_write();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
