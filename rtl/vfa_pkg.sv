package vfa_pkg;

  // sizing
  parameter int CVT_WIDTH = 64;
  parameter int LANES = 8;
  parameter int LANE_BITS = 64;
  parameter int VEC_BITS = LANES * LANE_BITS;
  parameter int PRED_BITS = VEC_BITS / 8;
  parameter int QUEUE_DEPTH = 64;
  parameter int QUEUE_ADDR_BITS = 6;
  parameter int TAG_BITS = 8;
  parameter int AHB_ADDR_BITS = 12;

  // scan chains
  parameter int TILE_SCAN_CHAINS = 4;
  parameter int TOP_CLK_SCAN_CHAINS = 8;
  parameter int TOP_HCLK_SCAN_CHAINS = 1;
  parameter int SCAN_CHAINS = LANES * TILE_SCAN_CHAINS + TOP_CLK_SCAN_CHAINS + TOP_HCLK_SCAN_CHAINS;

  // operation codes
  typedef enum logic [3:0] {
    OP_ADD   = 4'd0,
    OP_SUB   = 4'd1,
    OP_CMPEQ = 4'd2,
    OP_CMPLT = 4'd3,
    OP_CMPLE = 4'd4,
    OP_CMPUN = 4'd5,
    OP_MIN   = 4'd6,
    OP_MAX   = 4'd7,
    OP_CVT   = 4'd8,
    OP_HADD  = 4'd9,
    OP_HMIN  = 4'd10,
    OP_HMAX  = 4'd11
  } op_e;

  // element formats
  typedef enum logic [3:0] {
    FMT_FP64  = 4'd0,
    FMT_FP32  = 4'd1,
    FMT_FP16  = 4'd2,
    FMT_BF16  = 4'd3,
    FMT_E4M3  = 4'd4,
    FMT_E5M2  = 4'd5,
    FMT_INT64 = 4'd8,
    FMT_INT32 = 4'd9,
    FMT_INT16 = 4'd10
  } fmt_e;

  // rounding modes
  typedef enum logic [2:0] {
    RM_RNE = 3'd0,
    RM_RTZ = 3'd1,
    RM_RDN = 3'd2,
    RM_RUP = 3'd3,
    RM_DYN = 3'd7
  } rm_e;

  // flag bit positions, as in wb_flags and FLAGS
  parameter int FLAG_NV = 0;
  parameter int FLAG_OF = 1;
  parameter int FLAG_UF = 2;
  parameter int FLAG_NX = 3;
  parameter int FLAG_OVERRUN = 4;
  parameter int FLAG_ILLEGAL = 5;

  // tile operand register sources
  typedef enum logic [1:0] {
    SRC_LOAD   = 2'd0,
    SRC_FIRST  = 2'd1,
    SRC_FOLD   = 2'd2,
    SRC_WITHIN = 2'd3
  } src_e;

  // register word addresses (byte address bits 11:2)
  parameter logic [9:0] REG_CTRL = 10'h000;
  parameter logic [9:0] REG_FLAGS = 10'h001;
  parameter logic [9:0] REG_STATUS = 10'h002;

endpackage
