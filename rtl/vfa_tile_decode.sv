module vfa_tile_decode
  import vfa_pkg::*;
(
  input  logic [3:0] code,
  input  logic [3:0] fmt,
  input  logic [3:0] dst_fmt,
  output logic [2:0] unit,
  output logic       horizontal,
  output logic [1:0] size
);

  localparam int UNIT_ADD = 0;
  localparam int UNIT_CMP = 1;
  localparam int UNIT_CVT = 2;

  function automatic logic [1:0] format_size(input logic [3:0] format);
    case (format)
      FMT_FP64,
      FMT_INT64: format_size = 2'd3;
      FMT_FP32,
      FMT_INT32: format_size = 2'd2;
      FMT_FP16,
      FMT_BF16,
      FMT_INT16: format_size = 2'd1;
      default:   format_size = 2'd0;
    endcase
  endfunction

  logic [1:0] source_size;
  logic [1:0] destination_size;
  logic       add_format;
  logic       float_format;
  logic       convert_pair;

  assign source_size = format_size(fmt);
  assign destination_size = format_size(dst_fmt);

  assign add_format = fmt inside {FMT_FP64, FMT_FP32, FMT_FP16, FMT_BF16};
  assign float_format = add_format || fmt inside {FMT_E4M3, FMT_E5M2};

  // legal convert pairs
  always_comb begin
    case ({fmt, dst_fmt})
      {FMT_FP64, FMT_FP32},
      {FMT_FP32, FMT_FP64},
      {FMT_FP32, FMT_FP16},
      {FMT_FP16, FMT_FP32},
      {FMT_FP32, FMT_BF16},
      {FMT_BF16, FMT_FP32},
      {FMT_FP16, FMT_E4M3},
      {FMT_FP16, FMT_E5M2},
      {FMT_BF16, FMT_E4M3},
      {FMT_BF16, FMT_E5M2},
      {FMT_E4M3, FMT_FP16},
      {FMT_E5M2, FMT_FP16},
      {FMT_E4M3, FMT_BF16},
      {FMT_E5M2, FMT_BF16},
      {FMT_FP64, FMT_INT64},
      {FMT_INT64, FMT_FP64},
      {FMT_FP32, FMT_INT32},
      {FMT_INT32, FMT_FP32},
      {FMT_FP16, FMT_INT16},
      {FMT_INT16, FMT_FP16}: convert_pair = 1'b1;
      default:               convert_pair = 1'b0;
    endcase
  end

  // unit of the pass, none when the encoding is illegal
  always_comb begin
    unit = 3'b000;
    case (code)
      OP_ADD,
      OP_SUB,
      OP_HADD:  unit[UNIT_ADD] = add_format;
      OP_CMPEQ,
      OP_CMPLT,
      OP_CMPLE,
      OP_CMPUN,
      OP_MIN,
      OP_MAX,
      OP_HMIN,
      OP_HMAX:  unit[UNIT_CMP] = float_format;
      OP_CVT:   unit[UNIT_CVT] = convert_pair;
      default:  unit = 3'b000;
    endcase
  end

  assign horizontal = code inside {OP_HADD, OP_HMIN, OP_HMAX};

  // a convert works on containers of its wider format
  always_comb begin
    size = source_size;
    if (code == OP_CVT && destination_size > source_size) begin
      size = destination_size;
    end
  end

endmodule
