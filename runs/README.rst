Runs
====

Every layout run that decided something, in order. Slack is in ps, setup at
SS and hold at FF; a figure marked "flow" is the layout tool's own, the others
are the sign-off tool's on the extracted layout. Paths through the SRAMs rest
on their typical-only views, so their slacks are estimates.

Slice
-----

===== ================== ============ ======== ====== ========= ========== ===== ============ ===============================
run   stage reached      RTL          WNS      TNS    hold      overflow   DRC   cell area    record
===== ================== ============ ======== ====== ========= ========== ===== ============ ===============================
s1    placement          GB 8         +23.7    0      +20.4     n/a        n/a   12,028 um2   first placed slice (flow)
s2    clock tree         GB 8         -64.1    -74.9  +8.0      n/a        n/a   55.5% util   slice_back_end.rst
s3    global route       GB 8         -51.7    -77.5  +4.9      574 edges  n/a   55.2% util   slice_back_end.rst
s4    routed             GB 8         -40.3    -40.3  +7.2      2 edges    14    55.2% util   slice_back_end.rst
s5    detailed route     GB 8         stopped                   n/a        n/a                slice_back_end.rst
s6    routed, sign-off   GB 8         -52.7    n/a    n/a       5 edges    0     3,627 um2    slice_pin_gate.rst
s7    routed, sign-off   GB 16        +17.7    0      +7.3      3 edges    0     3,729 um2    slice_pin_gate.rst
s8    routed, sign-off   GB 16, s.e.  +37.0    0      +7.6      n/a        0     3,708 um2    slice_pin_gate.rst
s9    whole sign-off     frozen       +7.9     0      +7.9      n/a        0     3,726 um2    slice_signoff.rst
s10   whole sign-off     frozen       +7.9     0      +7.9      n/a        0     3,726 um2    top_signoff.rst
s11   release run        frozen       +7.9     0      +7.9      n/a        0     3,726 um2    top_signoff.rst
s12   whole sign-off     frozen       +7.9     0      +7.9      n/a        0     3,726 um2    README (this file)
s13   release run        frozen       +7.9     0      +7.9      n/a        0     3,726 um2    release_1_0.rst
s14   release run        frozen       +7.9     0      +7.9      n/a        0     3,726 um2    release_1_0.rst
s15   release run        frozen       +7.9     0      +7.9      n/a        0     3,726 um2    release_1_0.rst
cg1   sign-off, partial  SRAM gates   +8.4     0      +7.7      n/a        n/a   3,796 um2    rtl_freeze.rst
cg2   sign-off, partial  SRAM gates   +14.2    0      +8.4      n/a        n/a   3,785 um2    rtl_freeze.rst
s16a  whole sign-off     SRAM gates   +14.2    0      +8.4      n/a        0     3,785 um2    README (this file)
s16   whole sign-off     SRAM gates   +16.4    0      +9.5      n/a        0     3,794 um2    release_1_1.rst
s17   release run        SRAM gates   +16.4    0      +9.5      n/a        0     3,794 um2    release_1_1.rst
s18   release run        SRAM gates   +16.4    0      +9.5      n/a        0     3,794 um2    release_1_2.rst
s19   release run        SRAM gates   +16.4    0      +9.5      n/a        0     3,794 um2    sources_1_2.rst
s20   release run        SRAM gates   +16.4    0      +9.5      n/a        0     3,794 um2    sources_1_2.rst
s21   release run        SRAM gates   +16.4    0      +9.5      n/a        0     3,794 um2    sources_1_2.rst
s22   whole, recorded    SRAM gates   +16.1    0      +12.0     n/a        0     3,820 um2    slice_1_3.rst
s23   release run        SRAM gates   +16.1    0      +12.0     n/a        0     3,820 um2    release_1_3.rst
s24   release run        SRAM gates   +16.1    0      +12.0     n/a        0     3,820 um2    bench_1_4.rst
s25   release run        SRAM gates   +16.1    0      +12.0     n/a        0     3,820 um2    top_capture_hold.rst
===== ================== ============ ======== ====== ========= ========== ===== ============ ===============================

"s.e." is the RTL with the fill and walk pin registers on a plain enable
(commit 332a5ff). Overflow counts global-route edges over their adjusted
capacity that still had free tracks; none was short of real tracks.

Top
---

===== ================== ================ ======== ========== ======== =============== ====== ==================== =====================
run   stage reached      slice views      WNS      TNS        hold     overflow        DRC    cell area            record
===== ================== ================ ======== ========== ======== =============== ====== ==================== =====================
t1    placement          black box        0        0          n/a      n/a             n/a    n/a                  first floorplan
t2    placement          routed (s7)      -66.8    n/a        n/a      n/a             n/a    n/a                  top_crossings.rst
t3    placement          routed (s7)      +24.4    0          n/a      n/a             n/a    n/a                  top_crossings.rst
r0    clock tree         routed           -301.5   -258,259   -51.4    n/a             n/a    n/a                  top_back_end.rst
r1    global route       routed           -316.1   -44,615    -21.8    18,552 short    n/a    2,487 um2            top_back_end.rst
r2    global route       routed           stopped                      262,278 tracks                              top_back_end.rst
r3    detailed route     routed           +30.8    0          +8.0     2,476 tracks    failed 2,402 um2            top_back_end.rst
r4    routed             routed           +46.0    0          +3.6     1,014 edges     4,759  3,116 um2            top_back_end.rst
r5    routed             routed           -3.5     -3.5       +4.9     910 edges       4,478  2,807 um2            top_back_end.rst
r6    finished, GDS      routed (s8)      +25.4    0          -2.5     1,158 edges     4,464  2,793 um2            top_back_end.rst
r7    routed             routed (s9)      +52.8    0          +8.9     529 edges       0      2,925 um2            top_back_end.rst
r8    routed, ECO        routed (s9)      +26.6    0          +3.9     1,040 edges     0      3,052 um2            top_back_end.rst
r9    sign-off, partial  routed (s9)      +16.7    0          +4.4     n/a             0      3,052 um2            top_back_end.rst
r10   whole, stopped     routed (s9)      n/a      n/a        n/a      n/a             n/a    3,052 um2            top_signoff.rst
r11   logic, timing      routed (s9)      +15.4    0          +1.3     346 edges       0      2,940 um2            top_signoff.rst
r12   whole sign-off     routed (s9)      +15.4    0          +1.3     346 edges       0      2,940 um2            top_signoff.rst
r13   whole sign-off     routed (s9)      +15.4    0          +1.3     346 edges       0      2,940 um2            top_signoff.rst
r14   release run        routed (s11)     +15.4    0          +1.3     346 edges       0      2,940 um2            top_signoff.rst
r15   sign-off, partial  routed (s11)     +41.7    0          +10.7    284 edges       0      2,879 um2            README (this file)
r16   sign-off, partial  routed (s11)     +41.7    0          +10.7    284 edges       0      2,879 um2            README (this file)
r17   whole sign-off     routed (s12)     +41.7    0          +10.7    284 edges       0      2,879 um2            release_1_0.rst
r18   release run        routed (s13)     +41.7    0          +10.7    284 edges       0      2,879 um2            release_1_0.rst
r19   release run        routed (s14)     +41.7    0          +10.7    284 edges       0      2,879 um2            release_1_0.rst
r20   whole sign-off     routed (s14)     +41.7    0          +10.7    284 edges       0      2,879 um2            timing_exceptions.rst
r21   release run        routed (s15)     +41.7    0          +10.7    284 edges       0      2,879 um2            release_1_0.rst
r22   whole sign-off     routed (s16)     +25.4    0          +16.6    n/a             0      3,049 um2            release_1_1.rst
r23   release run        routed (s17)     +26.7    0          +16.6    n/a             0      3,061 um2            release_1_1.rst
e1    ECO, partial       routed (s17)     +26.7    0          +16.6    n/a             0      3,061 um2            eco_1_2.rst
e2    ECO, whole         routed (s17)     +26.7    0          +16.6    n/a             0      3,061 um2            eco_1_2.rst
e3    release run        routed (s18)     +26.7    0          +16.6    n/a             0      3,061 um2            release_1_2.rst
e4    release run        routed (s19)     +26.7    0          +16.6    n/a             0      3,061 um2            sources_1_2.rst
e5    release, record    routed (s20)     +26.7    0          +16.6    n/a             0      3,061 um2            sources_1_2.rst
e6    release run        routed (s21)     +26.7    0          +16.6    n/a             0      3,061 um2            sources_1_2.rst
r24   whole, recorded    routed (s22)     +29.1    0          +12.6    n/a             0      2,998 um2            release_1_3.rst
r25   release run        routed (s23)     +29.1    0          +13.3    n/a             0      2,998 um2            release_1_3.rst
r26   release run        routed (s24)     +29.1    0          +13.3    n/a             0      2,998 um2            bench_1_4.rst
r27   whole sign-off     routed (s23)     +29.1    0          +14.1    n/a             0      2,998 um2            top_capture_hold.rst
r28   release run        routed (s25)     +29.1    0          +14.1    n/a             0      2,998 um2            top_capture_hold.rst
===== ================== ================ ======== ========== ======== =============== ====== ==================== =====================

The top's WNS at placement (t1 to t3) is the worst slice crossing against its
600 ps budget with ideal clocks. From r0 on it is the design's own setup WNS
at SS. "Short" counts edges short of real tracks; the other overflow figures
are edges or tracks over the adjusted capacity that still had free tracks.
r9 is the sign-off tool's run of the timing, layout and decks groups on
the layout of r8. r10 was the first whole run on that layout, stopped after
its logic checks failed. r11 to r13 are on the top rebuilt with the new
reset bypass (commit c55bfa6); r13 is the first SIGNOFF PASS of the top. s11 and r14 are
the whole runs of ``make signoff`` in a clean checkout of commit b2e7d96. s10 is the slice's whole run that the top's
levels check and power read, on the unchanged layout of s9.

Synthesis
---------

The sizing of the 1 GB entries is in gb_entries.rst.

Pin plan, grid and hold margin
------------------------------

s12 is the slice's whole run after its outline and pins were written into
its floorplan as numbers; the slice rebuilt to the same DEF and GDS. r15 and
r16 are partial sign-off runs of the top rebuilt with the fixed pin plan,
M7 straps every 5.4 um, a 1.8 um M8 and M9 mesh, and a 10 ps hold margin in
the routed repair and the ECO round. r15 ran timing, clocks, power and IR
drop. r16 ran bench, size, placement, routing, power, timing, constraints,
exceptions and crossings after shift mode began to hold ``rst_core_n`` at 1.
r15 passed every check it ran. In r16 crossings first failed on the
configuration's shift-mode entry for ``rst_core_n`` ("matches no crossing
that an earlier entry has not taken"), once shift mode held the reset at 1.
With that entry taken out, crossings passed in a run of its own, and every
other check of r16 passed. r17
is the first whole run of the top on this layout. s13 and r18 are the
release run of commit 0bd433e, and s14 and r19 the release run of commit
473eee6, which was release 1.0 until r21 (release_1_0.rst).

r20 is the first whole run of the top with the capture mode, recorded, on
the top rebuilt at commit 3427891. There the ECO round also took the
capture mode's hold endpoints, which added one hold buffer in front of
``u_core_reset.first_stage`` (timing_exceptions.rst, section Capture mode).
The two scan inputs that it also listed were already in the round's own
list. Its
figures equal r19's but for the exception and endpoint counts (23 over 476
endpoints, 28,807 timed endpoints), the cell area (2,879.2 um2) and 20,521
placed cells.

s15 and r21 are the release run of commit e055260, which is release 1.0
since then.

====================== ============ ============
figure                 r14          r15, r16
====================== ============ ============
setup slack, SS        +15.4 ps     +41.7 ps
hold slack, FF         +1.3 ps      +10.7 ps
IR drop, VSS           1.97%        1.43%
placed cells           21,108       20,520
exceptions, endpoints  20, 3,554    21, 318
====================== ============ ============

The grid change was chosen with our own static analysis of the grid on the
floorplan database, fed at the bumps with each slice at 49.1 mW, which read
1.99% for the old grid against 1.97% at sign-off. Wider M8 and M9 straps took
VSS from 1.99% to 1.61% at 2.0 um, and M7 straps at half the pitch from 1.99%
to 1.79%. Together at 1.8 um they read 1.60%, and sign-off read 1.43%.

Release 1.1
-----------

cg1 and cg2 timed and measured the power of the slice with the SRAM clock
gates, on every read or write cycle (cg1, 45.88 mW) and on reads of rows
that hold a valid entry (cg2, 32.94 mW). They ran bench, gate-level
simulation, slack, corners and power. s16a is the first whole run of the
gated slice, before the spare cells. It passed every check but the record,
whose figures had moved (power 32.945 against 49.135 mW), and its mutant
draw left survivor 9, a gate's test enable stuck at 1. s16 is the whole run
of the slice with the spare cells, recorded, and s17 the release run of
commit 6e211af.

The top was rebuilt several times on the way (trial builds int1 to int8,
each timed with the sign-off's timing group). They gave 16,394 to 19,907
placed cells and 561 to 4,045 hold buffers, and top_cell_growth.rst gives
what each change did. r22 is the whole run of the top on the release layout
before the ECO round placed a buffer at 164 input pins, recorded, and r23
the release run of commit 6e211af, with those buffers.

Release 1.2
-----------

e1 to e3 are sign-off runs of the ECO's configuration
(``signoff/vdtlb_top_eco.toml``) on the 1.1 top with the 1.2 edit of 14
spare cells and 30 nets. e1 is two partial runs of its logic, layout, decks
and timing checks, before the testbench patch. e2 is the first whole run,
recorded, and s18 and e3 the release run of commit dbd20b5, in which the
1.1 top was rebuilt, matched its fingerprint and was edited again. The 1.1
top of that run was not signed off on its own.

s19 and e4 are the reference run of the sources and bench work after
release 1.2: ``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a clean checkout
of commit 7fc91dd, before the 1.2 patches were applied to ``rtl/`` and
``tb/``. Its final DEFs equal those of s18 and e3 byte for byte, and their
digests are in ``eco/release_1_2.sha256``. s20 and e5 are the same run of
commit c33bb24, after the fold: s20 passed, and e5 failed only its record
check, on the new ``bench_cycles`` figure that ``runs/signoff.csv`` did not
hold yet. s21 and e6 are the acceptance run of commit 4cdc737.

Trials for release 1.3
----------------------

These trials look for the causes that the 1.3 respin will fix. They run
from scripts under ``flow/trials/`` in build folders of their own, start
from the release 1.2 databases, and leave the released flow unchanged. Each
was routed and extracted unless the table says otherwise. Slack is the
layout tool's own after the ECO round (ps, setup at SS, hold at FF), except
where the record gives sign-off figures.

======= ======= ======================================================== ================ ======= ====== ========== ============================
trial   level   change                                                   stage            WNS     hold   overflow   record
======= ======= ======================================================== ================ ======= ====== ========== ============================
fa1     top     1.2 RTL, release settings                                ECO round        +1.8    +16.1  n/a        cause_full_adder_arc.rst
fa2     top     1.2 RTL, FAx1 barred in synthesis                        ECO round        +13.9   +16.9  n/a        cause_full_adder_arc.rst
base    top     released scripts on the 1.1 placement                    ECO round        +16.9   +17.1  166 edges  cause_clock_skew.rst
e1      top     edge repair off, input buffers at their pins             ECO round        +29.6   +10.2  168 edges  cause_top_cells.rst
a1      top     centred slice views, builder skew limit 15 ps            ECO round        +22.7   +17.3  232 edges  cause_clock_skew.rst
a5      top     a1, default clock spacing, routed trim (first form)      ECO round        +0.4    +14.4  377 edges  cause_clock_skew.rst
a6      top     clock change as proposed, 1.1 placement                  ECO round        +2.7    +14.4  377 edges  cause_clock_skew.rst
ae5     top     clock change and cell change together                    ECO round        +8.9    +15.5  363 edges  cause_clock_skew.rst
T0      slice   grid rebuilt as released                                 IR on release    n/a     n/a    n/a        cause_slice_ir.rst
T1, T3  slice   row ends fed (the tool's option, and plain straps)       IR on release    n/a     n/a    n/a        cause_slice_ir.rst
T4      slice   plain straps, rebuilt through finish                     finish           +19.5   +8.3   n/a        cause_slice_ir.rst
======= ======= ======================================================== ================ ======= ====== ========== ============================

Sign-off timed fa1 at -27.9 ps and fa2 at -2.0 ps of setup at SS, on port
paths without an adder. T4's figures are sign-off's (``--only
ir,slack,routing``). T0 to T3 keep the released placement and wiring, so
their IR figures are estimates. The figures of every trial, and the side
trials that the records name, are in the records.

Release 1.3
-----------

b1 to b5 are the first builds of the 1.3 top in the make flow, before the
slice was respun; b1 and b2 (on the 1.2 slice) decided the input buffers'
hold at their pins, and the sign-off slack group on b2 and b4 found the
difference between the flow's and sign-off's extraction. s22 and r24 are
the first whole 1.3 build (the respun slice, the top with ``FAx1`` barred,
edge repair off, input buffers at their pins and the constraints read after
extraction): the slack group on both levels, then a whole run of each with
``--record``. b6 is the top rebuilt from r24's finish stage with 17 ps of
hold kept at endpoints reached from input ports, and s23 and r25 are the
release run of commit ff3cfee, whose final DEFs equal those of s22 and b6.
hb and pw are trials of the top from r24's placement and clock tree: hb
with the delay cells HB1 and HB2 allowed for hold repair, pw with a power
recovery on the global routes.

======= ======= ======================================================== ================ ======= ====== ========== ============================
run     level   change                                                   stage            WNS     hold   cells      record
======= ======= ======================================================== ================ ======= ====== ========== ============================
b1      top     1.3 flow, 1.2 slice, only moved buffers held             ECO round        -21.3   +17.7  16,249     release_1_3.rst
b2      top     every input buffer held at its pin                       ECO round        +10.3   +10.0  15,759     release_1_3.rst
b4      top     1.3 slice, routed hold repair to 12 ps                   ECO round        +29.0   +14.8  16,061     release_1_3.rst
hb      top     r24 with HB1 and HB2 freed for hold repair               ECO round        +42.9   +14.4  16,158     release_1_3.rst
pw      top     r24 with power recovery on the global routes             ECO round        +29.9   +14.7  16,174     release_1_3.rst
b6      top     r24, 17 ps of hold at endpoints from input ports         ECO round        +29.3   +14.8  15,932     release_1_3.rst
======= ======= ======================================================== ================ ======= ====== ========== ============================

Slack in this table is the flow's own. Sign-off read b2 at +19.8 / +7.7 ps,
b4 at +30.4 / +14.5 ps and b6 at +29.1 / +13.3 ps (slack group).

Bench for the 1.3 GHz grade
---------------------------

s24 and r26 are the sign-off of the bench that release 1.4 will be judged
by, run on the 1.3 layouts rebuilt from the same sources in a clean clone
of commit cb077b3. Their final DEFs equal those of s23 and r25 byte for
byte. The mutant draws and bench runs of that job are in bench_1_4.rst,
top_mutants.rst and slice_mutants.rst.

Top final round in the capture mode
-----------------------------------

c1 is the top of the working build with the final round that keeps its
hold margins in the capture mode too, rerun on the 1.3 finish stage; the
flow read +29.3 ps of setup and +14.8 ps of hold, with 15,937 cells. r27
is the top's whole sign-off on c1 without a run of the slice, so its
``levels`` and ``record`` checks failed for the missing slice run and
slice power. s25 and r28 are the release run of commit 5869ba3
(top_capture_hold.rst).
