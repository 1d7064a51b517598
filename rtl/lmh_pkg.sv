// Engine-wide sizes, register map and field positions
package lmh_pkg;

  // Sizing
  localparam int LANE_WEIGHTS = 4;
  localparam int LANES = 8;
  localparam int HEADS = 4;
  localparam int MAX_HIDDEN = 4096;
  localparam int MAX_ROWS = 1024;

  // Field widths
  localparam int HIDDEN_BITS = 13;
  localparam int ROW_BITS = 11;
  localparam int ENGINE_ROW_BITS = 13;
  localparam int TOKEN_BITS = 17;
  localparam int CHAIN_BITS = 128;
  localparam int CHAIN_ADDR_BITS = 8;
  localparam int SLICE_BITS = 64;
  localparam int MERGE_BITS = 46;
  localparam int FRAME_WORDS = 40;
  localparam int RESULT_BEATS = 36;

  // FP32 constants
  localparam logic [31:0] FP32_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP32_NEG_INF = 32'hFF80_0000;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_HIDDEN = 12'h008;
  localparam logic [11:0] REG_ROWS = 12'h00C;
  localparam logic [11:0] REG_ENGINE = 12'h010;
  localparam logic [11:0] REG_PWR_IDLE = 12'h014;
  localparam logic [11:0] REG_PWR_OFF_MIN = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h01C;
  localparam logic [11:0] REG_ERROR = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h024;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h028;
  localparam logic [11:0] REG_STEP_COUNT = 12'h02C;
  localparam logic [11:0] REG_CYCLE_COUNT = 12'h030;

  localparam logic [31:0] ENGINE_ID = 32'h4C4D_4801;

  // Commands sent from the registers to the core
  localparam int COMMAND_BITS = 34;
  localparam logic [1:0] COMMAND_START = 2'd0;
  localparam logic [1:0] COMMAND_POWER_UP = 2'd1;
  localparam logic [1:0] COMMAND_POWER_DOWN = 2'd2;
  localparam logic [1:0] COMMAND_POWER_TIMES = 2'd3;

  // Step phase and power state as STATUS shows them
  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_POWER_WAIT = 3'd1;
  localparam logic [2:0] PHASE_LOAD = 3'd2;
  localparam logic [2:0] PHASE_COMPUTE = 3'd3;
  localparam logic [2:0] PHASE_MERGE = 3'd4;
  localparam logic [2:0] PHASE_DISCARD = 3'd5;
  localparam logic [1:0] POWER_OFF = 2'd0;
  localparam logic [1:0] POWER_UP = 2'd1;
  localparam logic [1:0] POWER_ON = 2'd2;
  localparam logic [1:0] POWER_DOWN = 2'd3;

  // Status levels and events sent from the core to the registers
  localparam int STATUS_BITS = 70;
  localparam int EVENT_BITS = 6;
  localparam int EVENT_STEP_END = 0;
  localparam int EVENT_DONE = 1;
  localparam int EVENT_HS_TLAST = 2;
  localparam int EVENT_POWER_LOSS = 3;
  localparam int EVENT_BUSY = 4;
  localparam int EVENT_NONFINITE = 5;

endpackage
