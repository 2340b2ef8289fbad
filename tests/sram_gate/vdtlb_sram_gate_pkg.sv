// Counts that the SRAM pin checkers and the slice checker share.
package vdtlb_sram_gate_pkg;

  bit known = 1'b0;             // the slice reset has acted

  // SINCE THE LAST CORE EDGE
  int enables = 0;              // SRAMs with ce_in high at the core edge
  int rises = 0;
  int enabled_rises = 0;
  int ungated = 0;
  int narrow_writes = 0;        // 256x128, the 4 KB ways
  int wide_writes = 0;          // 64x256, the 2 MB and victim banks

  // WHOLE RUN
  // Only the first failures are printed, because a broken gate fails at almost every edge.
  localparam int REPORT_LIMIT = 20;
  int reports = 0;
  int sram_checkers = 0;
  int checked_rises = 0;
  int ungated_rises = 0;
  int checked_enables = 0;
  int lost_enables = 0;

endpackage
