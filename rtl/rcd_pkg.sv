// Shared sizes, limits and register addresses of the detector.
package rcd_pkg;

  // DETECTOR SIZES
  localparam int NORMAL_STATES = 16;
  localparam int TA_STATES     = 8;      // from the trial synthesis count, see doc/plan.rst "Size"
  localparam int PM_WIDTH      = 14;     // path metric, modulo arithmetic
  localparam int ERR_SAT       = 31;     // |sample - ideal| saturates here before squaring
  localparam int IDEAL_WIDTH   = 9;      // signed ideal value in a target table
  localparam int TARGET_ENTRIES_MAX = 32;

  // SURVIVOR AND REVERSAL MEMORIES
  localparam int BANK_BEATS    = 256;    // one survivor bank period
  localparam int BANKS         = 4;

  // SECTOR AND DRAIN RULES
  localparam int SECTOR_MIN_BYTES = 64;
  localparam int SECTOR_MAX_BYTES = 4096;
  localparam int SYNC_SPACING     = 256; // beats from one accepted sync to the next
  localparam int DRAIN_EXTRA      = 1088;// drain length is D plus this many beats

  // TA DETECTOR LIMITS
  localparam int WINDOW_MIN    = 4;
  localparam int WINDOW_MAX    = 64;
  localparam int PRE_MAX       = 954;    // keeps D at or below 1020
  localparam int DELAY_EXTRA   = 2;      // D = W + E_pre + DELAY_EXTRA
  localparam int MARK_TAP      = 3;      // mark uses r(k - MARK_TAP)

  // EVENT QUEUES
  localparam int STAMP_WIDTH        = 12;
  localparam int SECTOR_QUEUE_DEPTH = 32;
  localparam int MARK_QUEUE_DEPTH   = 16;

  // OUTPUT FIFO ENTRY
  localparam int FIFO_DEPTH    = 32;
  localparam int ENTRY_WIDTH   = 46;

  // CLOCK CONTROLLER
  localparam int OCC_WAIT_CYCLES = 16;   // fast cycles from the synchronized scan_en fall to the first pulse

  // REGISTER ADDRESSES (word addresses on reg_addr)
  localparam logic [11:0] ADDR_CTRL         = 12'h000;
  localparam logic [11:0] ADDR_SECTOR_BYTES = 12'h001;
  localparam logic [11:0] ADDR_TA_WINDOW    = 12'h002;
  localparam logic [11:0] ADDR_TA_EXTEND    = 12'h003;
  localparam logic [11:0] ADDR_TA_THRESH    = 12'h004;
  localparam logic [11:0] ADDR_GAP_LIMIT    = 12'h005;
  localparam logic [11:0] ADDR_DELAY        = 12'h006;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_DROP_COUNT   = 12'h009;
  localparam logic [11:0] ADDR_TA_BYTES     = 12'h00A;
  localparam logic [11:0] ADDR_ID           = 12'h00F;
  localparam logic [11:0] ADDR_NORMAL_TGT   = 12'h100;  // 0x100 to 0x11F
  localparam logic [11:0] ADDR_TA_TGT       = 12'h200;  // 0x200 to 0x21F
  localparam logic [31:0] ID_VALUE          = 32'h5243_4402;

  // RESET VALUES
  localparam int RESET_SECTOR_BYTES = 512;
  localparam int RESET_WINDOW       = 32;
  localparam int RESET_PRE          = 16;
  localparam int RESET_POST         = 16;
  localparam int RESET_T_ON         = 2048;
  localparam int RESET_T_OFF        = 1024;
  localparam int RESET_GAP_LIMIT    = 256;

endpackage
