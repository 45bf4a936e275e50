// Sizes shared by the top and the lane partition
package sic_pkg;

  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int ROWS = 512;
  localparam int WINDOW = 4096;

  // Descriptor slots per lane. Trial synthesis gave 15,976 lane cells at 16
  // and 15,093 at 14, so 14 comes nearest the planned 15,000.
  localparam int DESC_ENTRIES = 14;
  localparam int SLOT_WORDS = 256 / DESC_ENTRIES;

  localparam int LANE_CREDITS = 6;
  localparam int JOB_QUEUE = 4;

endpackage
