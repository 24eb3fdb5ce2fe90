// Giske-CRS common definitions

package crs_pkg;

  // server size
  localparam int CHANNELS = 8;
  localparam int SLICES = 4;
  localparam int BANKS = 4;
  localparam int SLICE_SCAN_CHAINS = 16;
  localparam int SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS;

  // code lengths and bank layout
  localparam int LONG_CODE_CHIPS = 10230;
  localparam int SHORT_CODE_CHIPS = 4092;
  localparam int LONG_CODE_WORDS = 320;
  localparam int SHORT_CODE_WORDS = 128;
  localparam int LONG_LAST_CHIPS = 22;
  localparam int SHORT_LAST_CHIPS = 28;
  localparam int BANK_WORDS = 512;
  localparam int WORD_BITS = 32;

  // phase format
  localparam int CHIP_BITS = 14;
  localparam int FRACTION_BITS = 16;
  localparam int PHASE_BITS = CHIP_BITS + FRACTION_BITS;
  localparam int STEP_BITS = 15;

  // hypothesis entry fields
  localparam int ENTRY_BITS = 64;
  localparam int DISPATCH_BITS = 58;
  localparam int SLICE_MSB = 63;
  localparam int SLICE_LSB = 62;
  localparam int CHANNEL_MSB = 61;
  localparam int CHANNEL_LSB = 58;
  localparam int TAG_MSB = 57;
  localparam int TAG_LSB = 50;
  localparam int BANK_MSB = 49;
  localparam int BANK_LSB = 48;
  localparam int SLOT_MSB = 47;
  localparam int SLOT_LSB = 46;
  localparam int SHORT_BIT = 45;
  localparam int START_CHIP_MSB = 44;
  localparam int START_CHIP_LSB = 31;
  localparam int START_FRACTION_MSB = 30;
  localparam int START_FRACTION_LSB = 15;
  localparam int STEP_MSB = 14;
  localparam int STEP_LSB = 0;

  // ring frames
  localparam int RING_FRAME_BYTES = 5;
  localparam int RING_NODE_TOP = 0;

  // top registers
  localparam int REG_CONTROL = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_BIST_RESULT = 2;
  localparam int REG_LAST_TAG = 3;
  localparam int REG_BANK_LOADED = 4;
  localparam int REG_INVALID_COUNT = 5;
  localparam int REG_ID = 6;
  localparam int REG_TOP_REVISION = 7;

  // slice registers
  localparam int REG_CHANNEL_ENABLE = 0;
  localparam int REG_DROP_NOT_FULL = 1;
  localparam int REG_DROP_LATE = 2;
  localparam int REG_DROP_DISABLED = 3;
  localparam int REG_SLOT_BUSY = 4;
  localparam int REG_ACTIVE = 5;
  localparam int REG_SLICE_REVISION = 6;

  // mask revision
  localparam logic [7:0] BASE_LAYER_RELEASE = 8'h20;
  localparam logic [7:0] METAL_REVISION = 8'h00;

endpackage
