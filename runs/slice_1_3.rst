Slice at 1.3
============

The slice of release 1.3 is built from the 1.2 sources with two changes to
the layout flow. The floorplan feeds the rail ends beside the macros with
short M5 straps, and every hold repair keeps 10 ps in hand. The netlist is
that of 1.2, byte for byte (``synth.v`` equals that of s21). We built the
slice through finish, GDS, LEF and the three timing views with ``make
THREADS=4 slice-handoff`` and judged it with part of the sign-off::

    signoff run signoff/vdtlb_slice.toml --only slack,ir,routing,electrical,power,placement,grid,clocks,antenna -j 4 --out build/so_slice

Rail end straps
---------------

The floorplan stage now finds every row end that stops beside a macro and,
for each net whose rails run more than half the M5 pitch (2.7 um) past their
last strap there, adds one M5 strap just inside the end. Each strap is then
cut back, with its vias, to the rows whose ends it feeds. It uses only the
grid commands and database calls of the released flow, and the straps are
in the floorplan, ahead of global placement. The grid it builds is the grid
of trials T3 and T4 (slice IR record), shape for shape. The floorplan log
lists the seven straps::

    floorplan: VSS strap at x 19.068 um, y 0.00 to 86.13 um, for the west row end at 18.738 um (3.16 um past its last strap)
    floorplan: VDD strap at x 19.404 um, y 0.00 to 86.13 um, for the west row end at 18.738 um (3.35 um past its last strap)
    floorplan: VSS strap at x 29.868 um, y 0.00 to 86.13 um, for the east row end at 30.888 um (3.59 um past its last strap)
    floorplan: VDD strap at x 30.204 um, y 0.00 to 86.13 um, for the east row end at 30.888 um (3.40 um past its last strap)
    floorplan: VSS strap at x 126.396 um, y 0.00 to 98.01 um, for the east row end at 127.386 um (2.89 um past its last strap)
    floorplan: VSS strap at x 79.500 um, y 0.00 to 86.13 um, for the east row end at 80.514 um (4.61 um past its last strap)
    floorplan: VDD strap at x 79.836 um, y 0.00 to 86.13 um, for the east row end at 80.514 um (4.42 um past its last strap)

Six straps are 86.19 um long and the one at the east end of the 64x256
channel is 98.07 um. That adds 615.2 um of M5 strap to the grid.

The floorplan check has a new item, ``rail ends fed``. On the placed slice
it takes every M1 and M2 rail and measures how far each end runs past the
last via stack to the M5 straps on that rail, and it fails if any end runs
more than half the strap pitch, which it reads from ``1_floorplan.tcl``.
The fault case ``fault-slice-rail-ends-unfed`` removes the straps that lie
off the regular pitch, with their vias, from a copy of the placed DEF
(``tests/cases/unfeed_rail_ends.py``):

======================================= ======== ===================================================
placed DEF                              verdict  figure
======================================= ======== ===================================================
1.3 build                               PASS     worst 2.694 um (VDD, 64x256 channel east end), 0 ends over 2.70 um
1.3 build, straps removed (fault case)  FAIL     worst 4.614 um (VSS, second pair channel east end), 2,278 ends over
1.2 release (s21), by hand              FAIL     worst 4.614 um, 2,278 ends over
======================================= ======== ===================================================

The 2,278 ends are the rows of the four channel ends that had straps added,
at both layers. The check and its cases were run with ``make
floorplan-check`` and ``make -k floorplan-check-fault``. All 17 slice items
passed, every one of the seven slice fault cases failed its item as it
must, and so did the top's refusal case without a DEF. The top's items and
its other three fault cases could not run because this build folder has no
``build/top``, so only the slice's part was judged.

Hold margin
-----------

The hold repairs of the clock tree stage, of the repair on global routes and
of the repair after detailed routing now keep 10 ps in place of 8 ps. The
hold repair at the clock tree inserted 517 buffers (428 at 1.2) and reached
+10.0 ps at FF on estimated wires. The routed slice has 861 hold buffers
(921 at 1.2), and sign-off reads +10.3 ps at FF in both modes.

Figures
-------

The 1.2 figures are those of s21, the acceptance run of commit 4cdc737,
whose final DEF equals that of s18.

=============================== ============================= =============================
figure                          s21 (release 1.2)             1.3 build
=============================== ============================= =============================
IR drop, VDD                    3.42 mV (0.488%)              2.29 mV (0.328%)
IR drop, VSS                    3.56 mV (0.509%)              1.83 mV (0.261%)
worst cell                      ``clkbuf_leaf_0_clk_core``    ``clkbuf_leaf_6_clk_core``
setup, SS, func / shift         +16.4 / +9,183.4 ps           +15.3 / +9,182.3 ps
hold, FF, func / shift          +9.5 / +9.5 ps                +10.3 / +10.3 ps
hold, SS                        +18.1 ps                      +16.8 ps
clock insertion / skew, SS      172.2 / 28.7 ps               173.7 / 35.4 ps
SLVT share of the slice         18.26%                        12.74%
SLVT share, both levels         18.13%                        13.03% (with the 1.2 top)
placed cells                    26,890                        26,776
hold buffers                    921                           861
cell area                       3,793.6 um2                   3,782.7 um2
utilization                     55.66%                        55.61%
power                           32.88 mW                      32.86 mW
leakage / clock tree            0.84 / 1.76 mW                0.82 / 1.82 mW
signal wire length / vias       264,487 um / 300,045          265,247 um / 303,793
router violations               0                             0
=============================== ============================= =============================

Every group that ran passed::

    PASS  placement    4 of 4 items passed, 11 s
    PASS  grid         7 of 7 items passed, 79 s
    PASS  electrical   13 of 13 items passed, 157 s
    PASS  slack        36 of 36 items passed, 157 s
    PASS  routing      6 of 6 items passed, 172 s
    PASS  power        3 of 3 items passed, 217 s
    PASS  ir           2 of 2 items passed, 255 s
    PASS  clocks       10 of 10 items passed, 280 s
    figures: die_area_um2=22660 core_area_um2=22660 cell_area_um2=3782.7 wire_length_um=2.6525e+05 power_mw=32.863 period_ns=0.833 setup_slack_ns=0.015338 hold_slack_ns=0.010302

Against the aims of 1.3 for the slice, IR drop is 0.328% (aim 0.35%),
setup at SS +15.3 ps (aim +15 ps), hold at FF +10.3 ps (aim +9 ps), power
32.86 mW (1.2 had 32.89 mW) and the SLVT share 12.74% (limit 32%). Setup
meets its aim by 0.3 ps only, which is well inside the spread of a new
placement of this slice (slice layout notes, section Spare cells).

The worst IR spot is now ``clkbuf_leaf_6_clk_core`` at (101.898, 32.13), the
west end of the 64x256 channel. There the rails run 1.60 um (VSS) and
1.79 um (VDD) past their last strap, inside the rule, and get no strap. T4
showed the same cell at the same end.

The abstract's pins are unchanged. The LEF gains four M3 obstruction shapes
of 0.09 by 0.017 um under the south edge, at the via stacks of the new VSS
straps on the bottom rail. The 1.2 abstract has nine shapes of this kind at
the regular straps.

SLVT share
----------

T4's SLVT share fell from 18.3% to 6.9%. T4's stage logs were not kept, so
we rebuilt it. The released flow, run again from the release netlist in a
build folder of its own, gave a final DEF equal to that of s21 byte for
byte, so the flow repeats itself exactly. The same flow with only the new
floorplan (hold margin 8 ps, trial B) gave T4's final netlist cell for cell:
26,739 cells of which 1,832 SLVT (6.85%). Every instance of its final DEF
is in T4's sign-off power list with the same cell, and the other way round.

The share by stage, from ``reports/*_summary.txt``:

============================== ========= ========= ========== ===========
stage                          s21       T4 (B)    1.3 build  1.3, trial C
============================== ========= ========= ========== ===========
synthesis                      1.2%      1.2%      1.2%       1.2%
placement                      13.5%     12.7%     12.7%      12.7%
clock tree                     11.7%     11.5%     11.5%      11.5%
route (after the repair)       18.3%     6.9%      12.7%      11.4%
============================== ========= ========= ========== ===========

The share is set in the route stage, by the setup repair on global routes
(``5_route.tcl``, section REPAIR ON GLOBAL ROUTES), not by the grid. Once any
end fails setup there, the repair sizes every cell of the slice together for
slack and area, and the layout tool's log says so (Tools, section Log
excerpts). It resized 5,746 cells in s21, 8,822 in T4 and 5,775 in the 1.3
build, of them 4,459, 6,593 and 4,400 to another Vt.

From the clock tree DEF to the routed DEF, the threshold swaps of that one
repair went as follows:

===================== ======= ======= =======
swap                  s21     T4      1.3
===================== ======= ======= =======
LVT to SLVT           1,726   168     701
RVT to SLVT           271     82      215
SLVT to LVT           131     1,134   488
SLVT to RVT           41      288     46
net change in SLVT    +1,825  -1,172  +382
===================== ======= ======= =======

The repair started from different places. In s21 two ends failed by 3.1 ps
on the global routes, and the repair went through six rounds. Of the 1,726
cells it moved from LVT to SLVT, 611 are AO32x1, and 1,117 first reach a
register of the bank state of the 4 KB or the victim bank (``u_state_4k``,
``u_state_victim``, which hold the valid bits and the pseudo-LRU trees). In
T4 sixteen ends failed by 22.1 ps. The first sizing round met them all with
8.2 ps to spare, and the later rounds took SLVT back on the paths that met::

       0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -22.106 |     -145.5 |     16 | u_fill.kept_q\[64\]$_DFF_P_/D
      1s |       0 |    3282 |        0 |      0 |    69 |    +0.1% |    8.200 |        0.0 |      0 | u_walk.desc_range\[1\]$_SDFFE_PP0P_/D

The 1.3 build has the placement of T4 (its placed DEF equals trial B's) and
differs only in the hold margin from the clock tree on. Its repair started
from eight ends 11.3 ps short and ended at 12.7%. A change of 2 ps in a
hold margin thus moved the final share by 5.8 points, which shows that the
share is an outcome of where this sizing starts, not of the grid.

Trial C checks the cause. It takes the clock tree database of the 1.3
build and runs the route stage with the repair on global routes limited to
the cells of failing paths (an option of the layout tool, named in Tools,
section Log excerpts). The repair
then resized 53 cells, 26 of them to another Vt, the share stayed at 11.4%,
and the stage ended at +9.0 ps of setup and +9.2 ps of hold on its own
extraction (+9.2 and +9.9 ps in the 1.3 build). Trial C was not signed off,
and the flow keeps the all-cell repair, which gave the 1.3 figures above.
A share that does not swing by thousands of cells between builds would
need that option, through a hook in ``tools/``.

The committed slice (s22)
-------------------------

The build above kept the routed repair's old trigger, hold under 0 ps, so
its routed hold of +9.8 ps at FF went unrepaired, and only the other stages
kept 10 ps. The committed flow runs the routed repair whenever hold is under
the margin. Rebuilt from the clock tree stage, the routed repair added 494
cells, mostly hold buffers, and lifted hold. This is the slice of the first
whole 1.3 build, judged by a whole sign-off run with ``--record`` (s22,
``signoff run signoff/vdtlb_slice.toml --record -j 8``, 7.4 minutes)::

    SIGNOFF PASS vdtlb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ====================== ======================
figure                          build above            s22
=============================== ====================== ======================
placed cells                    26,776                 27,270
cell area                       3,782.7 um2            3,820.5 um2
setup, SS                       +15.3 ps               +16.1 ps
hold, FF, func / shift          +10.3 ps               +12.0 ps
IR drop, VDD / VSS              0.328% / 0.261%        0.328% / 0.262%
power                           32.86 mW               32.88 mW
SLVT share of the slice         12.74%                 12.51%
clock insertion / skew, SS      173.7 / 35.4 ps        173.8 / 35.4 ps
router violations, DRC          0, not run             0, 0 judged
=============================== ====================== ======================

The flow's own figures for s22 are +9.4 ps of setup at SS and +11.8 ps of
hold at FF. Hold agrees with sign-off within 0.3 ps. Setup reads 6.7 ps
worse in the flow, because the layout tool's extractor reads more
capacitance than sign-off's (about 9% more on a clock leaf net of the top,
seen in the top's first 1.3 build), so the flow is the more cautious of
the two.

What was not run
----------------

- On the build above only the sign-off groups listed there ran. s22 ran
  every group; the top on this slice is in the 1.3 release record.
- Trials A, B and C ran only the layout stages, and their figures are the
  flow's own reports. No dynamic (vectored) IR drop was computed.
