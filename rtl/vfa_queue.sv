module vfa_queue
  import vfa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       issue_valid,
  input  logic                       issue_legal,
  input  logic [3:0]                 issue_op,
  input  logic [3:0]                 issue_fmt,
  input  logic [3:0]                 issue_dst_fmt,
  input  logic [2:0]                 issue_rm,
  input  logic                       issue_zeroing,
  input  logic [TAG_BITS-1:0]        issue_tag,

  input  logic                       read_allowed,
  output logic                       buffer_read,
  output logic [QUEUE_ADDR_BITS-1:0] write_addr,
  output logic [QUEUE_ADDR_BITS-1:0] read_addr,

  output logic                       head_legal,
  output logic [3:0]                 head_op,
  output logic [3:0]                 head_fmt,
  output logic [3:0]                 head_dst_fmt,
  output logic [2:0]                 head_rm,
  output logic                       head_zeroing,
  output logic [TAG_BITS-1:0]        head_tag
);

  localparam int FIELD_BITS = 17 + TAG_BITS;

  logic [QUEUE_ADDR_BITS:0] count;

  assign buffer_read = read_allowed && count != '0;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= '0;
      read_addr <= '0;
      count <= '0;
    end else begin
      write_addr <= write_addr + QUEUE_ADDR_BITS'(issue_valid);
      read_addr <= read_addr + QUEUE_ADDR_BITS'(buffer_read);
      case ({issue_valid, buffer_read})
        2'b10: count <= count + 1'b1;
        2'b01: count <= count - 1'b1;
        default: count <= count;
      endcase
    end
  end

  // operation fields, one clock gate an entry
  logic [FIELD_BITS-1:0] entry_data;
  logic [FIELD_BITS-1:0] entry [QUEUE_DEPTH];

  assign entry_data = {issue_legal, issue_op, issue_fmt, issue_dst_fmt, issue_rm, issue_zeroing, issue_tag};

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : gen_entry
    logic                  entry_clk;
    logic [FIELD_BITS-1:0] stored;

    vfa_clock_gate u_gate (
      .clk     (clk),
      .en      (issue_valid && write_addr == QUEUE_ADDR_BITS'(index)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= entry_data;
    end

    assign entry[index] = stored;
  end

  assign {head_legal, head_op, head_fmt, head_dst_fmt, head_rm, head_zeroing, head_tag} = entry[read_addr];

  // head and tail meet only on an empty or a full queue, and a full queue takes no
  // write because the credits also cover the issue register
`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n)
    !(issue_valid && buffer_read && write_addr == read_addr))
    else $error("operand buffer read and write at one address");
`endif

endmodule
