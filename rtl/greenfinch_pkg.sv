// Sizes shared by the spine and the corrector partition
package greenfinch_pkg;

  // Kernel terms per phase, chosen from the first synthesis
  localparam int NUM_TERMS = 14;

  localparam int CODE_BITS = 14;
  localparam int COEF_BITS = 16;
  localparam int PHASES = 8;
  localparam int ROWS = 4;
  localparam int WINDOW_BITS = 4 * CODE_BITS;
  localparam int PART_CHAINS = 4;
  localparam int SPINE_CHAINS = 4;
  localparam int SCAN_CHAINS = PHASES * PART_CHAINS + SPINE_CHAINS + 1;

endpackage
