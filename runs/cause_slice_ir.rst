Slice IR drop at 1.1
====================

The slice's static IR drop rose from 0.36% at release 1.0 (s15) to 0.51% at
release 1.1 (s17) and 1.2 (s18), while its power fell from 49.13 mW to
32.89 mW. We looked for the cause and tried a fix for the 1.3 full-layer
respin.

The slice grid has M1 and M2 rails along the rows, M5 straps and M6 straps
at a pitch of 5.4 um, and its pins on M6 (slice layout notes, section Power
grid). The sign-off feeds each rail over its 78 M6 pin shapes and charges
every instance with its power from the workload. An SRAM is charged with its
stated power (3.5 mW for a 256x128, 3.0 mW for a 64x256) plus the power of
its clock pin.

What was read
-------------

- ``build/signoff/vdtlb_slice/ir/VSS.log`` and ``VDD.log``, the IR map of
  each rail (``VSS.voltage.csv`` and ``VDD.voltage.csv``, the voltage at every
  supply pin) and ``power/instances.tsv`` of the release run of 1.2 (s18).
  Its ``final.def`` is the one of s17, byte for byte.
- The same files of a kept copy of the 1.0 release sign-off of the slice,
  whose figures (49.13 mW, 0.36% on VDD, 0.34% on VSS) are those of s13 to
  s15.
- The final DEF of both, for the rows, the strap and via positions and the
  cells.

``flow/trials/ir_hotspots.py`` ranks the pins of an IR map by drop and gives
for each cell its power and the distance along its rail to the nearest via
from M2 up to the M5 straps.

Where the worst drop sits
-------------------------

=== ==== ======= ========================================= ======= ============= ======= ===================================
run rail drop    cell                                      power   place (um)    to via  where
=== ==== ======= ========================================= ======= ============= ======= ===================================
s15 VDD  2.49 mV ``clkbuf_sram_g_way__0___u_sram_u_macro`` 20.8 uW 19.17, 83.97  2.92 um west end of the first pair channel
s15 VSS  2.37 mV ``clkbuf_sram_u_sram_2m_u_macro``         20.7 uW 126.95, 46.44 2.45 um east end of the 64x256 channel
s18 VSS  3.56 mV ``clkbuf_leaf_0_clk_core``                23.5 uW 79.76, 72.90  3.86 um east end of the second pair channel
s18 VDD  3.42 mV ``clkbuf_leaf_0_clk_core``                23.5 uW 79.76, 72.63  3.67 um east end of the second pair channel
=== ==== ======= ========================================= ======= ============= ======= ===================================

The two s15 cells are BUFx8 in SLVT, the per-SRAM leaf buffers of 1.0. The s18
cell is a BUFx12f in SLVT. The next spot of s18 is ``clkbuf_3_6__f_clk_core``
(BUFx8, 17.2 uW) at the same channel end, 3.75 um from its via, with
2.98 mV on VSS. Every worst spot is a clock buffer at the end of a row that
stops beside a macro. From the sign-off logs::

    s15 VDD  Total power : 4.91e-02 W  Average IR drop : 1.59e-04 V  Worstcase IR drop: 2.49e-03 V
    s18 VSS  Total power : 3.29e-02 W  Average IR drop : 1.51e-04 V  Worstcase IR drop: 3.56e-03 V

The mean drop hardly moved, so the rise is local. The maps show it too.
Of some 77,000 supply pins per rail, only a few dozen see more than 2 mV,
all within a few 5 um squares:

===== ==== ============== ===============================================
run   rail pins over 2 mV places (5 um squares, lower left corner in um)
===== ==== ============== ===============================================
s15   VSS  12             15, 80 and 80, 60 and 125, 45
s15   VDD  15             15, 80 and 80, 60 and 125, 45
s18   VSS  38             75 to 80, 20 and 75 to 80, 70 and 80 to 85, 100
s18   VDD  27             75 to 80, 20 and 75 to 80, 70
===== ==== ============== ===============================================

Cause
-----

The worst drop is set by one cell. The current of a clock buffer runs along
the 18 nm M1 and M2 rails to the nearest via. At the sign-off's sheet
resistances (1.268 and 0.832 ohm per square) the two rails in parallel have
27.9 ohm per um. For ``clkbuf_leaf_0_clk_core`` that is 33.6 uA over
3.86 um, or 3.6 mV, which is the reported figure. Inside the grid no pin
lies more than half a pitch (2.7 um) from a via. The rows stop 2 um short of
each macro, though, and at the six row ends beside the macros the rails run
on past their last strap, at four of them by more than half a pitch:

=========================== ======== ============ ============
row end                     x (um)   VSS (um)     VDD (um)
=========================== ======== ============ ============
first pair channel, west    18.738   3.16         3.35
first pair channel, east    30.888   3.59         3.40
second pair channel, west   68.364   2.14         2.33
second pair channel, east   80.514   4.61         4.42
64x256 channel, west        101.304  1.60         1.79
64x256 channel, east        127.386  2.89         2.69
=========================== ======== ============ ============

The table gives how far each rail runs past its last strap. The second pair
channel's east end, beside the pins of way 3, is the longest in the slice.

What changed at 1.1 is the clock tree, not the grid or the supply:

- The grid and its sources are the same. The SPECIALNETS sections of the
  1.0 and 1.2 DEF are identical line for line, and both runs feed the rails
  over the same 78 pin shapes.
- The SRAM power is charged as before, on the macro. It fell from 6.4 to
  7.0 mW to 3.5 to 4.4 mW a macro with the gates, and the worst drop at a
  macro pin fell with it, from 1.25 to 1.53 mV to 0.76 to 0.90 mV.
- The SRAM clock gates are no hot spot. Each ICGx4 draws 3.4 to 5.4 uW and
  sees 0.61 mV at most.
- The spare cells draw leakage only.
- At 1.0 each SRAM had a leaf buffer of its own beside its clock pin, at a
  row end, and the worst two of them set the figure. At 1.1 the gates took
  their place and the tree was built anew. Its ``clkbuf_leaf_0_clk_core``
  now drives three buffers of the third level and the global buffer's entry
  gates, and the tree builder put it on the longest rail end in the slice.
  At 1.0 a BUFx12f stood almost on the same spot (``clkbuf_leaf_3_clk_core``
  at 79.65, 61.56 um), but it drew 11.6 uW and saw 2.0 mV.

The rise is therefore an outcome of where the tree builder put its
strongest buffer, on a grid that leaves rail ends of up to 4.6 um unfed
beside the macros. Less power does not help, because the figure is the drop
of one cell.

Fix for 1.3
-----------

We propose to feed the rail ends. Where a row that stops beside a macro runs
more than half a pitch past its last strap, a strap of that net is added on
M5 just inside the row end, over the height of those rows only. It is cut
back there because the north edge carries the signal pins on M5. The
floorplan would get this after ``pdngen``, as ``flow/trials/slice_grid.tcl``
does with plain grid commands (``rail_end_straps`` and ``trim_strap``). The
layout tool's grid builder has an option of its own that adds the same
straps, and trial T1 used it. A script with that option belongs in
``tools/``.

In the release slice this adds seven straps, four on VSS and three on VDD,
86 to 98 um long. Halving the M5 pitch everywhere (T2) gains a little more,
but it doubles the M5 that the grid takes over the SRAMs, where M5 and M6
carry the 64x256 data, so we do not propose it.

Trials
------

Trials T0 to T3 take the routed database of the 1.2 slice (``6_finish.odb``
of the release build), remove its grid, build it again with the trial's
definition and write a DEF. Placement and signal wiring stay as released,
so only the static drop is judged, and the figures are estimates. The
sign-off's IR check then ran on each DEF from a copy of
``signoff/vdtlb_slice.toml`` in which only the DEF path differs::

    signoff run build/trials/ir/T/vdtlb_slice.toml --only ir -j 2 --out build/trials/ir/T/signoff

It computes the power first, on the same workload (32.9 mW in every trial).
T0 rebuilds the released grid as a control. Its DEF equals the release DEF
byte for byte, and it gives the released figures.

===== ======================================== ============ ============ ======== =================================
trial grid                                     VSS          VDD          figure   worst cell, distance to its via
===== ======================================== ============ ============ ======== =================================
T0    as released (control)                    3.56 mV      3.42 mV      0.51%    ``clkbuf_leaf_0_clk_core``, 3.86 um
T1    rail ends fed by the layout tool         2.22 mV      1.86 mV      0.32%    ``clkbuf_3_4__f_clk_core``, 2.30 um
T2    M5 pitch 2.7 um                          1.58 mV      1.78 mV      0.25%    ``clkbuf_leaf_1_clk_core``, 1.19 um
T3    rail ends fed, cut back (proposed)       2.22 mV      1.86 mV      0.32%    ``clkbuf_3_4__f_clk_core``, 2.30 um
===== ======================================== ============ ============ ======== =================================

With the ends fed, the worst spot moves inside the grid, to a BUFx8 of the
third level (22.3 uW) 2.3 um from its via. T3 gives the figures of T1 to
the last digit, and in T3 only 6 VSS pins and no VDD pin see more than
2 mV.

T4 rebuilt the slice from the release netlist with the fix. The floorplan
stage ran as it is, ``flow/trials/slice_grid.tcl`` then rebuilt its grid
with the rail end straps, and the stages from global placement to finish
ran unchanged in ``build/trials/ir/t4/slice``. The sign-off then judged IR
drop, slack and routing on its DEF, with ``--only ir,slack,routing``:

=============================== ===================== =====================
figure                          s18 (release)         T4 (rebuilt, fixed)
=============================== ===================== =====================
IR drop, VSS                    3.56 mV (0.51%)       1.87 mV (0.27%)
IR drop, VDD                    3.42 mV (0.49%)       2.12 mV (0.30%)
worst cell                      BUFx12f, 3.86 um      BUFx12f, 1.19 um
setup, SS / hold, FF            +16.4 / +9.5 ps       +19.5 / +8.3 ps
router violations               0                     0
signal wire length              264,487 um            266,115 um
power                           32.89 mW              32.8 mW
placed cells                    26,890                26,739
SLVT share of the slice         18.3%                 6.9%
=============================== ===================== =====================

::

    PASS  slack        36 of 36 items passed, 437 s
    PASS  routing      6 of 6 items passed, 482 s
    PASS  ir           2 of 2 items passed, 566 s
    figures: wire_length_um=2.6612e+05 period_ns=0.833 setup_slack_ns=0.019519 hold_slack_ns=0.008327

The rebuilt tree put its strongest buffer (``clkbuf_leaf_6_clk_core``,
27.4 uW) at the west end of the 64x256 channel, where the rails run 1.6 um
(VSS) and 1.8 um (VDD) past their last strap and get no added strap, and
that is the new worst spot. The slack and the cell count moved within the
spread that any new placement of this slice shows (slice layout notes,
section Spare cells). The SLVT share fell from 18.3% to 6.9% in the repair
after global routing, which we did not look into.

What was not checked
--------------------

- T0 to T3 keep the released signal wires, which the new straps cross on
  M5. Routing and timing with the new grid were judged only in T4.
- T4 ran only the sign-off's IR, slack and routing checks. Its GDS, DRC,
  LVS, equivalence and the function checks on its netlist were not run, and
  the top was not rebuilt on it.
- The drop is static. No dynamic (vectored) drop was computed.
- The top's own IR check was not run with a changed slice. The top feeds
  each slice over its M6 pins from its M7 straps, so the slice's change
  does not reach the top's grid.
- The 1.0 layout was not rebuilt. Its figures come from the kept sign-off
  reports of the 1.0 slice.
