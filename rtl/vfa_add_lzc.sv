module vfa_add_lzc #(
  parameter int WIDTH = 54,
  parameter int COUNT_BITS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]      value,
  output logic [COUNT_BITS-1:0] count
);

  // a one below the value makes a zero value count exactly WIDTH
  localparam int GROUPS = (WIDTH + 8) / 8;
  localparam int PADDED = GROUPS * 8;

  logic [PADDED-1:0] padded;
  logic [GROUPS-1:0] group_nonzero;
  logic [2:0]        group_count [GROUPS];

  assign padded = PADDED'({value, 1'b1}) << (PADDED - WIDTH - 1);

  // count within each byte, group 0 at the top
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_nonzero[g] = |padded[PADDED-1-8*g -: 8];
      group_count[g] = 3'd7;
      for (int i = 0; i < 8; i++) begin
        if (padded[PADDED-1-8*g-(7-i)]) begin
          group_count[g] = 3'(7 - i);
        end
      end
    end
  end

  // first nonzero byte
  always_comb begin
    count = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_nonzero[g]) begin
        count = COUNT_BITS'(8 * g) + COUNT_BITS'(group_count[g]);
      end
    end
  end

endmodule
