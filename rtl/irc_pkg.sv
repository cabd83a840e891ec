// Mossback-IRC shared definitions
package irc_pkg;

  // sizing
  localparam int N_ENG = 3;

  // data formats
  localparam int DW = 20;
  localparam int CW = 2 * DW;
  localparam int ENG_W = 25;
  localparam int DIR_W = 16;
  localparam int KINV = 39797;
  localparam logic [DIR_W-1:0] P0 = 16'hCF2E;

  // angle bus field: {valid, kind, dirs}
  localparam int ANG_W = DIR_W + 2;
  localparam logic ANG_DT = 1'b0;
  localparam logic ANG_P = 1'b1;

  // tile buses
  localparam int XW = 4 * CW;
  localparam int SHW = CW;
  localparam int ENW = 48;

  // packet header
  localparam logic [15:0] MARKER = 16'hA5C3;
  localparam logic [3:0] KIND_CONFIG = 4'd1;
  localparam logic [3:0] KIND_COV = 4'd2;
  localparam logic [3:0] KIND_EST = 4'd3;
  localparam logic [3:0] KIND_BLOCK = 4'd4;

  // payload lengths in beats after the header
  localparam int LEN_CONFIG = 1;
  localparam int LEN_COV = 68;
  localparam int LEN_EST = 8;
  localparam int LEN_BLOCK = 128;

  // job kinds inside the block
  localparam logic [1:0] JOB_EMPTY = 2'd0;
  localparam logic [1:0] JOB_COV = 2'd1;
  localparam logic [1:0] JOB_EST = 2'd2;
  localparam logic [1:0] JOB_BLOCK = 2'd3;

  // error codes
  localparam logic [3:0] ERR_MARKER = 4'd1;
  localparam logic [3:0] ERR_KIND = 4'd2;
  localparam logic [3:0] ERR_LENGTH = 4'd3;
  localparam logic [3:0] ERR_CONFIG = 4'd4;
  localparam logic [3:0] ERR_NO_EVD = 4'd5;
  localparam logic [3:0] ERR_NO_EST = 4'd6;
  localparam logic [3:0] ERR_ZERO_E = 4'd7;

  // configuration reset values
  localparam logic [2:0] CFG_LIMIT_RESET = 3'd4;
  localparam logic [7:0] CFG_SCALE_RESET = 8'd16;

endpackage
