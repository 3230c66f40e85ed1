package cpr_pkg;

  // sizing
  parameter int TEST_PHASES = 3;
  parameter int CHOICE_W = (TEST_PHASES > 1) ? $clog2(TEST_PHASES) : 1;
  parameter int ZERO_PHASE = TEST_PHASES / 2;

  // geometry
  parameter int TILES = 8;
  parameter int LANES = 4;
  parameter int SYMBOLS = TILES * LANES;

  // widths
  parameter int SYM_W = 8;
  parameter int TRIG_W = 10;
  parameter int PHASE_W = 12;
  parameter int ACC_W = 24;
  parameter int THRESH_W = 16;
  parameter int ERR_W = 16;
  parameter int ERR_SUM_W = 17;
  parameter int ERR_COUNT_W = 3;
  parameter int HUB_ERR_W = 20;
  parameter int HUB_COUNT_W = 6;
  parameter int DIST_W = 16;
  parameter int HUB_DIST_W = 19;
  parameter int EN_W = 16;
  parameter int INTEG_W = 30;
  parameter int VAR_W = 20;
  parameter int LOCK_W = 13;

  // delay buffer
  parameter int DELAY = 80;
  parameter int SRAM_DEPTH = 128;
  parameter int SRAM_ADDR_W = 7;
  parameter int SRAM_WIDTH = 64;

  // pilots
  parameter int FRAME = 64;
  parameter int MISS_LIMIT = 4;
  parameter logic [63:0] PILOT_PATTERN = 64'h4F1B_C3A5_96E2_0D48;
  parameter int PILOT_LEVEL = 60;

  // ring
  parameter logic [7:0] RING_ID = 8'hC8;

  // setting reset values
  parameter logic [THRESH_W-1:0] THRESH_RESET = 16'd6724;
  parameter logic [7:0] KP_RESET = 8'd48;
  parameter logic [7:0] KI_RESET = 8'd16;
  parameter logic [5:0] COUNT_HI_RESET = 6'd1;
  parameter logic [15:0] VAR_LO_RESET = 16'd256;
  parameter logic [7:0] KP_ACQ_RESET = 8'd160;
  parameter logic [7:0] KI_ACQ_RESET = 8'd0;
  parameter logic [LOCK_W-1:0] LOCK_RESET = 13'd1024;

  // test phase b sits at (b - ZERO_PHASE) steps of 2 degrees
  function automatic logic signed [TRIG_W-1:0] test_cos_reset(input int b);
    case (b - ZERO_PHASE)
      -2: return 10'sd510;
      -1: return 10'sd511;
      0: return 10'sd511;
      1: return 10'sd511;
      default: return 10'sd511;
    endcase
  endfunction

  function automatic logic signed [TRIG_W-1:0] test_sin_reset(input int b);
    case (b - ZERO_PHASE)
      -2: return -10'sd36;
      -1: return -10'sd18;
      0: return 10'sd0;
      1: return 10'sd18;
      default: return 10'sd0;
    endcase
  endfunction

endpackage
