module vfa_crossing_formal #(
  parameter [2:0] RESET_EDGES = 3'd2,
  parameter       STRICT = 1'b1
) (
  input [1:0]  clk_jitter,
  input [1:0]  hclk_jitter,
  input        rst_n_next,
  input        hresetn_next,
  input        hsel_next,
  input [11:0] haddr_next,
  input [1:0]  htrans_next,
  input        hwrite_next,
  input        hready_next,
  input [31:0] hwdata_next,
  input [3:0]  result_flags_next,
  input        result_illegal_next,
  input        overrun_next,
  input        idle_next,
  input [8:0]  arrival,
  input        hresetn_late,
  input [7:0]  late
);

  // Time runs in units of 4 ps, and each solver step goes to the next clock
  // edge. Half periods are 147 units (clk, 1176 ps) and 250 units (hclk,
  // 2000 ps), each within one unit, and the start phases are free.
  localparam [8:0] CLK_HALF = 9'd147;
  localparam [8:0] HCLK_HALF = 9'd250;

  // a synchronizer's first flop may resolve late when its input changed at
  // most 20 ps before the edge
  localparam [8:0] METASTABLE = 9'd5;

  reg       clk = 1'b0;
  reg       hclk = 1'b0;
  reg       clk_before = 1'b0;
  reg       hclk_before = 1'b0;
  reg [8:0] clk_wait;
  reg [8:0] hclk_wait;

  wire [8:0] step_time = clk_wait < hclk_wait ? clk_wait : hclk_wait;
  wire       clk_step = clk_wait == step_time;
  wire       hclk_step = hclk_wait == step_time;
  wire       clk_rising = !clk && clk_step;
  wire       hclk_rising = !hclk && hclk_step;
  wire       clk_rose = clk && !clk_before;
  wire       hclk_rose = hclk && !hclk_before;

  always @($global_clock) begin
    clk <= clk ^ clk_step;
    hclk <= hclk ^ hclk_step;
    clk_before <= clk;
    hclk_before <= hclk;
    clk_wait <= clk_step ? CLK_HALF - 9'd1 + clk_jitter : clk_wait - step_time;
    hclk_wait <= hclk_step ? HCLK_HALF - 9'd1 + hclk_jitter : hclk_wait - step_time;
  end

  always @* begin
    assume (clk_jitter <= 2'd2 && hclk_jitter <= 2'd2);
    assume (clk_wait >= 9'd1 && clk_wait <= CLK_HALF + 9'd1);
    assume (hclk_wait >= 9'd1 && hclk_wait <= HCLK_HALF + 9'd1);
    if (!(clk_rising && hclk_rose && step_time <= METASTABLE)) begin
      assume ({late[6], late[1:0]} == 3'd0);
    end
    if (!(hclk_rising && clk_rose && step_time <= METASTABLE)) begin
      assume ({late[7], late[5:2]} == 5'd0);
    end
  end

  // Inputs change at an edge of their own clock. ahb_hresetn is held for the
  // first four hclk edges, which clears the synchronizers' start values.
  reg [2:0]  hclk_edges = 3'd0;
  reg        rst_n = 1'b0;
  reg        ahb_hresetn = 1'b0;
  reg        ahb_hsel = 1'b0;
  reg [11:0] ahb_haddr = 12'd0;
  reg [1:0]  ahb_htrans = 2'd0;
  reg        ahb_hwrite = 1'b0;
  reg        other_hready = 1'b1;
  reg [31:0] ahb_hwdata = 32'd0;
  reg [3:0]  result_flags = 4'd0;
  reg        result_illegal = 1'b0;
  reg        overrun = 1'b0;
  reg        core_idle = 1'b0;

  // ahb_hresetn reaches the clk side up to 900 ps after the hclk edge that
  // launches it, as the AHB input delay allows
  localparam [8:0] ARRIVAL = 9'd225;

  reg       hresetn_before = 1'b0;
  reg [8:0] arrival_due = 9'd0;
  reg [8:0] arrival_age = 9'd0;

  wire       arrives = arrival_due <= step_time;
  wire [8:0] age_at_step = arrival_due != 9'd0 ? step_time - arrival_due
                         : arrival_age + step_time < arrival_age ? 9'd511 : arrival_age + step_time;
  wire       hresetn_clk = arrives && !(hresetn_late && age_at_step <= METASTABLE) ? ahb_hresetn : hresetn_before;

  always @* begin
    assume (arrival <= ARRIVAL && arrival_due <= ARRIVAL);
    if (!(clk_rising && arrives && age_at_step <= METASTABLE)) begin
      assume (!hresetn_late);
    end
  end

  // ahb_hresetn is sampled low at no fewer than RESET_EDGES hclk edges in a row
  reg  [2:0] reset_edges = 3'd0;
  wire       reset_held = !ahb_hresetn && reset_edges + 3'd1 < RESET_EDGES;

  always @($global_clock) begin
    if (clk_rising) begin
      rst_n <= rst_n_next;
      result_flags <= result_flags_next;
      result_illegal <= result_illegal_next;
      overrun <= overrun_next;
      core_idle <= idle_next;
    end
    if (hclk_rising) begin
      if (hclk_edges != 3'd5) begin
        hclk_edges <= hclk_edges + 3'd1;
      end
      ahb_hresetn <= hresetn_next && hclk_edges >= 3'd4 && !reset_held;
      hresetn_before <= ahb_hresetn;
      reset_edges <= ahb_hresetn ? 3'd0 : reset_edges == 3'd7 ? 3'd7 : reset_edges + 3'd1;
      ahb_hsel <= hsel_next;
      ahb_haddr <= haddr_next;
      ahb_htrans <= htrans_next;
      ahb_hwrite <= hwrite_next;
      other_hready <= hready_next;
      ahb_hwdata <= hwdata_next;
    end
  end

  always @($global_clock) begin
    if (hclk_rising && (hresetn_next && hclk_edges >= 3'd4 && !reset_held) != ahb_hresetn) begin
      arrival_due <= arrival;
      arrival_age <= 9'd0;
    end else if (arrival_due != 9'd0) begin
      arrival_due <= arrives ? 9'd0 : arrival_due - step_time;
      arrival_age <= arrives ? step_time - arrival_due : 9'd0;
    end else begin
      arrival_age <= age_at_step;
    end
  end

  always @* begin
    assume (hclk_edges <= 3'd5);
  end

  vfa_crossing_check u_check (
    .clk            (clk),
    .hclk           (hclk),
    .clk_rose       (clk_rose),
    .hclk_rose      (hclk_rose),
    .armed          (hclk_edges == 3'd5),
    .strict         (STRICT),
    .rst_n          (rst_n),
    .ahb_hresetn    (ahb_hresetn),
    .hresetn_clk    (hresetn_clk),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .other_hready   (other_hready),
    .ahb_hwdata     (ahb_hwdata),
    .result_flags   (result_flags),
    .result_illegal (result_illegal),
    .overrun        (overrun),
    .core_idle      (core_idle),
    .late           (late)
  );

endmodule
