// Counts that the walk order checkers of all slices share.
package vdtlb_order_pkg;

  int checkers = 0;
  int reported = 0;
  int violations = 0;
  int fills [string];
  int starts [string];
  int cases [string];

endpackage
