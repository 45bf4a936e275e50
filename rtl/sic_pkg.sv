// Sizes shared by the top and the lane partition
package sic_pkg;

  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int ROWS = 512;
  localparam int WINDOW = 4096;

  // descriptor slots per lane; 8 to 24 accepted
  localparam int DESC_ENTRIES = 16;
  localparam int SLOT_WORDS = 256 / DESC_ENTRIES;

  localparam int LANE_CREDITS = 6;
  localparam int JOB_QUEUE = 4;

endpackage
