module vfa_fold_mux
  import vfa_pkg::*;
(
  input  logic                 sel_first,
  input  logic                 sel_pair,
  input  logic                 sel_next,

  input  logic [LANE_BITS-1:0] first_data,
  input  logic [7:0]           first_act,
  input  logic [LANE_BITS-1:0] pair_data,
  input  logic [7:0]           pair_act,
  input  logic [LANE_BITS-1:0] next_data,
  input  logic [7:0]           next_act,

  output logic [LANE_BITS-1:0] fold_data,
  output logic [7:0]           fold_act
);

  // selects are one-hot, so an and-or keeps the fold loop to two gate levels
  assign fold_data = ({LANE_BITS{sel_first}} & first_data)
                   | ({LANE_BITS{sel_pair}} & pair_data)
                   | ({LANE_BITS{sel_next}} & next_data);

  assign fold_act = ({8{sel_first}} & first_act)
                  | ({8{sel_pair}} & pair_act)
                  | ({8{sel_next}} & next_act);

endmodule
