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

  // top control: registers from a strip unit's decision to the tile pins.  The loader's shift
  // decision leaves it unregistered, so a shift moves the chain CTL_STAGES cycles after it.
  localparam int CTL_STAGES = 2;

  // reset: west register, distribution, unit or tile copy, tile register
  localparam int RESET_STAGES = 4;
  // cycles a register needs its reset held: gated registers behind a reset enable register need two
  localparam int RESET_CLEAR = 2;
  localparam int RESET_CYCLES = RESET_STAGES + RESET_CLEAR;

  // diagonal energy of a covariance: 16 squares of 16-bit values
  localparam int DG_W = 35;
  // off-diagonal energy of the array: four tile rows of ENW bits
  localparam int OFF_W = ENW + 2;

  // job descriptor fields
  localparam int JOB_KIND = 0;
  localparam int JOB_CTX = 2;
  localparam int JOB_EXP = 3;
  localparam int JOB_LIMIT = 7;
  localparam int JOB_THR = 10;
  localparam int JOB_RMODE = 26;
  localparam int JOB_RVALUE = 28;
  localparam int JOB_MOD = 36;
  localparam int JOB_SCALE = 38;
  localparam int JOB_OK = 46;
  localparam int JOB_W = 47;

  // steps of one sweep and the record depth
  localparam int SWEEP_STEPS = 15;
  localparam int STEP_W = 6;

  // global column of a shadow chain position, in exit order
  function automatic logic [3:0] chain_column(input logic [3:0] position);
    case (position)
      4'd0: return 4'd0;
      4'd1: return 4'd1;
      4'd2: return 4'd4;
      4'd3: return 4'd5;
      4'd4: return 4'd8;
      4'd5: return 4'd9;
      4'd6: return 4'd12;
      4'd7: return 4'd13;
      4'd8: return 4'd14;
      4'd9: return 4'd15;
      4'd10: return 4'd10;
      4'd11: return 4'd11;
      4'd12: return 4'd6;
      4'd13: return 4'd7;
      4'd14: return 4'd2;
      default: return 4'd3;
    endcase
  endfunction

  // upper-triangle index of (r, c), r <= c, less c: sum of (16 - i) for i < r, less r
  function automatic logic [7:0] triangle_base(input logic [3:0] r);
    case (r)
      4'd0: return 8'd0;
      4'd1: return 8'd15;
      4'd2: return 8'd29;
      4'd3: return 8'd42;
      4'd4: return 8'd54;
      4'd5: return 8'd65;
      4'd6: return 8'd75;
      4'd7: return 8'd84;
      4'd8: return 8'd92;
      4'd9: return 8'd99;
      4'd10: return 8'd105;
      4'd11: return 8'd110;
      4'd12: return 8'd114;
      4'd13: return 8'd117;
      4'd14: return 8'd119;
      default: return 8'd120;
    endcase
  endfunction

  // tile timing, in cycles counted from the ctl_step cycle (cycle 0)
  // The tile registers every control (ctl_step, ctl_replay, ctl_swap, ctl_energy, ctl_shift)
  // once before use (TILE_CTL_STAGE).  A swap or a shift acts at the end of cycle
  // TILE_CTL_STAGE after its pulse; a shift takes sh_w_i and sh_e_i in that cycle, and the
  // word it moves out is on sh_w_o and sh_e_o until then.
  localparam int TILE_CTL_STAGE = 1;
  // A two-sided step: ctl_step spacing at least TILE_STEP_CYCLES.
  localparam int TILE_STEP_CYCLES = 119;
  // A diagonal tile drives its Dt words on all four angle outputs in cycle TILE_DT_OUT and
  // its P words in cycle TILE_P_OUT, one-cycle pulses, both local rows at once.  Every tile
  // takes an angle input that arrives from that cycle up to TILE_ANGLE_SLACK cycles later.
  localparam int TILE_DT_OUT = 18;
  localparam int TILE_P_OUT = 54;
  localparam int TILE_ANGLE_SLACK = 4;
  // Exchange of a two-sided step: every tile samples its row inputs (xn_i, xs_i) in cycle
  // TILE_ROW_CYCLE and its column inputs (xw_i, xe_i) in cycle TILE_COL_CYCLE.  The outputs
  // are the working registers: xn_o local row 1, xs_o local row 2 (word c = local column
  // c), xw_o local column 1, xe_o local column 2 (word r = local row r); word k of a bus
  // is bits 40k+39:40k, {im, re}.
  localparam int TILE_ROW_CYCLE = 118;
  localparam int TILE_COL_CYCLE = 119;
  // A replay step: ctl_step spacing at least TILE_REPLAY_CYCLES; after the last step's
  // spacing, TILE_REPLAY_TAIL more cycles until the working registers hold the result.
  localparam int TILE_REPLAY_CYCLES = 41;
  localparam int TILE_REPLAY_TAIL = 19;
  // Replay row exchange: words of local columns 0 and 2 in cycle TILE_REPLAY_ROW_EVEN,
  // of local columns 1 and 3 in cycle TILE_REPLAY_ROW_ODD (the next step is running then).
  localparam int TILE_REPLAY_ROW_EVEN = 42;
  localparam int TILE_REPLAY_ROW_ODD = 59;
  // Energy: en_w_o of a tile whose en_e_i is held valid pulses in cycle TILE_ENERGY_OWN
  // after ctl_energy; each tile adds TILE_ENERGY_HOP cycles, so column 0 gives the row sum
  // in cycle TILE_ENERGY_CYCLES.
  localparam int TILE_ENERGY_OWN = 13;
  localparam int TILE_ENERGY_HOP = 2;
  localparam int TILE_ENERGY_CYCLES = TILE_ENERGY_OWN + 3 * TILE_ENERGY_HOP;
  // energy widths: a block processor (8 squares of 20-bit words), a tile (4 of them)
  localparam int BP_ENW = 2 * DW + 2;
  localparam int TILE_ENW = BP_ENW + 2;

  // latency bounds at the ports, m_axis_tready high, about 5% above the sum of the steps:
  // the parser's commit, a load pass of 64 shifts of four buffer reads each and the swap;
  // the array's work at the sweep limit; for a block, the unload with the back end (16
  // columns at its 65-cycle interval, its pipeline and the output beats); for a covariance,
  // the unload of the diagonal, the eigen unit and the status register
  localparam int LATENCY_LOAD = 350;
  localparam int LATENCY_BLOCK_MAX = LATENCY_LOAD + 4 * SWEEP_STEPS * TILE_REPLAY_CYCLES + TILE_REPLAY_TAIL + 1700;
  localparam int LATENCY_EVD_MAX = LATENCY_LOAD
    + 4 * (SWEEP_STEPS * TILE_STEP_CYCLES + TILE_ENERGY_CYCLES + 2 * CTL_STAGES + 8) + 300;

endpackage
