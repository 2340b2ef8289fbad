Closure with margin and release 1.0
===================================

The top was rebuilt with the fixed pin plan, M7 straps every 5.4 um, a
1.8 um M8 and M9 mesh and a 10 ps hold margin in its routed repair and ECO
round, and the slice with its outline and pins written as numbers. The
partial runs r15 and r16 on that layout are in the table of runs. This
record covers the first whole top run on it (r17) and the release run.

Run r17: the whole top, recorded
--------------------------------

r17 ran every check of the top on the build of commit 8d25627, with
``--record`` at 8 jobs, in 39 minutes:

::

    SIGNOFF PASS vdtlb_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

Only the power figure in ``runs/signoff.csv`` moved (403.236 to 403.248 mW,
from the shorter bench's activity). The longest checks were DRC (2,359 s),
mutants (1,685 s), IR drop (776 s), routing (716 s), gate-level simulation
(681 s) and coverage (651 s).

=============================== ==================== ====================
figure                          r14 (release before) r17
=============================== ==================== ====================
setup slack, func SS            +15.4 ps             +41.7 ps
hold slack, func FF             +1.3 ps              +10.7 ps
output setup / hold             not recorded         +83.7 / +68.1 ps
IR drop, VDD / VSS              1.97% (VSS)          1.12% / 1.43%
power (TT, workload)            403.6 mW             403.2 mW
placed cells, cell area         21,108, 2,940.5 um2  20,520, 2,879.1 um2
wire length                     482,660 um           484,219 um
clock latency, skew (top regs)  361 ps, 32 ps        342 ps, 24 ps
port register skew, SS          not recorded         16.8 ps (limit 41.7)
exceptions, endpoints           20, 3,554            21, 318
mutants, all and control        30 of 30, 20 of 20   30 of 30, 20 of 20
line and branch coverage        99.5%, 98.8%         99.5%, 98.8%
bench time, all 12 runs         34.8 s               32.2 s
DRC                             0 on 442 windows     0 on 442 windows
=============================== ==================== ====================

The worst paths, from the slack item::

    setup/func/SS   +41.7 ps  u_tx_buffer.entry[0][62] to u_dispatch.tx_credits[2]
    output_setup    +83.7 ps  u_slice3/scan_out[0] to scan_out[6]
    hold/func/FF    +10.7 ps  u_tx_responses.g_entry[2].stored[63]/QN to
                              u_tx_responses.g_entry[1].stored[63]/SI
    output_hold/FF  +68.1 ps  u_inv.desc[72] to inv_done_tag[0]
    setup/shift/SS  +1294.9 ps u_ahb.held_address[0] to u_registers.access_address[0]

The worst hold is now a scan shift path inside the TX response FIFO, timed
in func mode, where the routed repair's 10 ps margin leaves it. The fill
port paths that set the old worst hold (``fill_perm[3]`` to
``u_fill.incoming[106]``, +1.3 ps) read +34.2 ps (``fill_va[17]`` to
``u_fill.incoming[17]``), and the invalidation inputs +28.7 ps
(``inv_va[12]`` to ``u_inv.desc[15]``).

We compared the clock arrivals of the fill input flops with the mean
arrival that the port budget counts from. At FF in r14 the 113
``u_fill.incoming`` flops were clocked from 228.9 to 252.3 ps against a
mean port-register arrival of 241.1 ps, so they were not late as a group. In r17 they are clocked from 225.4 to 233.5
ps against a mean of 225.1 ps, and the ``u_inv.desc`` flops from 227.2 to
230.4 ps. The +1.3 ps of r14 was the ECO's repair target of 0 ps, so the
margin was the fix, and no clock change was made.

DRC ran the sign-off tool's sample of 442 of the die's 2,208 windows of
10 um. It found no violation in the judged rules. Markers in the 13 rules
that stock blocks also break are counted and not judged:

=============== =========
rule            markers
=============== =========
V7.M8.AUX.2     254,098
V4.M5.AUX.2     81,953
V6.M7.AUX.2     67,020
V5.M6.AUX.2     37,352
V2.M3.AUX.2     35,890
M1.S.2          9,108
LIG.S.4-5       8,800
M4.S.5          4,517
M5.S.5          1,250
LIG.LISD.S.7    570
V0.S.1          192
M4.S.3          110
M4.S.4          76
=============== =========

Not checked by r17: the 1,766 windows outside the sample, and the inside of
the slices in LVS (traced to their pins, as the slice's own LVS covers
them).

Release run: make signoff from a clean checkout
-----------------------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran in a fresh clone of commit
0bd433e with an empty ``build/``. It rebuilt both levels from synthesis to
GDS in about 7 minutes, wrote the hand-off folders, ran the whole sign-off
of the slice (s13) and of the top (r18), both with ``--release``, and then
the project's own checks, in 77 minutes:

::

    SIGNOFF PASS vdtlb_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS vdtlb_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

The rebuilt slice and top DEFs are identical to those of the build that s12
and r17 judged, so the layout figures are theirs. The record check found
every figure of ``runs/signoff.csv`` again (the top's power 403.25 against
403.24 mW). Nothing was pending at either level.

================================ ======================================
figure                           release run
================================ ======================================
slice setup / hold               +7.9 / +7.9 ps (s13)
slice IR drop, VDD / VSS         0.36% / 0.34% (s13)
slice mutants, all and control   30 of 30, 19 of 20 (s13)
slice coverage, line and branch  100%, 100% (s13)
top setup / hold                 +41.7 / +10.7 ps (r18)
top IR drop, VDD / VSS           1.12% / 1.43% (r18)
top mutants, all and control     30 of 30, 20 of 20 (r18)
top coverage, line and branch    99.5%, 98.8% (r18)
top bench time, 12 runs          32.4 s (r18)
DRC                              0 on 48 of 238 slice windows, 0 on 442
                                 of 2,208 top windows
flat setup / hold                +33.8 / +8.2 ps
flat clock insertion, skew       377.4, 34.0 ps at SS; 248.5, 21.1 ps
                                 at FF
SLVT share                       17.16% of 226,120 cells
scan flush                       2 slice chains and 16 top chains of
                                 2,365 or 2,366 flops, 0 bits wrong
================================ ======================================

Every own check passed, and every fault case failed on its item: the ten
floorplan faults, the four-state reset check, the walk-order check (37
walk starts reached a slice while it held a fill on the patched RTL), SLVT
share, flat timing with a missing and with a spoilt SPEF, the clock leaf,
the cut scan chain, the hand-off LEF without a pin and with a pin on M3,
and the hand-off views with a faster clock-to-output. The equivalence
checker proved the placed slice equal to its RTL, and the property checks
of slice mutant 106 passed with their negative cases failing.

The hand-off folders hold 11 files a level. The abstract check passed at
both levels, and the top's views agree with the block's own timing within
2.5 ps on the worst figures at SS and FF; ``rst_fab_n`` read 314.6 ps worse
in the SS view.

More DRC windows
----------------

The sign-off DRC checks a random fifth of each die's 10 um windows. To see
more of the die we ran the DRC check alone with two more draws on the
release layout (``signoff run signoff/vdtlb_top.toml --only drc --seed 2``
and ``--seed 3``, 6 jobs each, 36 minutes each) and one more on the slice
(``--seed 2``, 9 minutes). Each passed, with no violation in the judged rules
and the same 13 stock rules marked at the top:

======= ========== ========================= =========================
level   draw       windows                   judged violations
======= ========== ========================= =========================
top     default    442 of 2,208 (r17, r18)   0
top     seed 2     442 of 2,208              0
top     seed 3     442 of 2,208              0
slice   default    48 of 238 (s13)           0
slice   seed 2     48 of 238                 0
======= ========== ========================= =========================

The draws overlap. We located each window of the three top draws by the
middle of its cell shapes and counted about 810 distinct windows, a little
over a third of the die, so most of the top is still unchecked. The slice
count by the same method is not reliable, because many slice windows lie
over the SRAMs, whose cells carry no shapes.

Two more top draws on the same layout (``--seed 4`` and ``--seed 5``, 7 jobs
each, side by side, 32 minutes) also passed with no judged violation. By
the same count the five top draws cover 1,004 distinct windows, about 45% of
the die. The count runs low, since a single draw of 442 windows maps to
only 405 to 420 places, so the true cover is somewhat larger.

After the release run
---------------------

The ``rst_fab_n`` difference came from the constraints that the top's views
were written from: the flow's, which leave ``test_mode`` free. The worst path
from ``rst_fab_n`` then ran through the synchronizer bypass into the enable
of ``u_ahb.u_held_gate`` (410.2 ps of slack at SS against 726.5 ps with
``test_mode`` at 0). The top's views are now written in functional mode, and
``make handoff-views handoff-check handoff-check-fault`` on the release
layout gives ``rst_fab_n`` within 2.5 ps of the block at both corners and
every other figure unchanged. This changes only the hand-off Liberty of the
top. No layout, constraint of a sign-off mode or sign-off input changed, so
s13 and r18 stand.

What the release run did not check: DRC outside the sampled windows, the
inside of the slices in the top's LVS (traced to their pins), and the
hand-off views against any tool other than the open timer.

Release run of commit 473eee6
-----------------------------

With the top's views in functional mode, ``make signoff THREADS=8
SIGNOFF_JOBS=8`` ran again in a fresh clone of commit 473eee6, in 70
minutes. This is release 1.0:

::

    SIGNOFF PASS vdtlb_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS vdtlb_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

Both DEFs are again identical to those of r17, s13 and r18, and every
sign-off figure is theirs (the record check passed, the top bench took
32.0 s). Every own check passed and every fault case failed on its item.
In the hand-off check the view and the block now agree within -9.3 to
+7.9 ps at SS and -6.0 to +5.3 ps at FF on all 1,204 port checks,
``rst_fab_n`` included. The DRC draws of the section above were made on
this same layout.

Capture mode and the release run of commit e055260
--------------------------------------------------

The top's sign-off now has a capture mode, in which the reset bypass makes
``rst_core_n`` a clocked input (timing_exceptions.rst, section Capture
mode). Its first timing read +3.5 ps of hold at FF into
``u_core_reset.first_stage``, so the ECO round now also takes the capture
mode's hold endpoints and put one BUFx2 in front of that flop. Nothing
else in the layout moved. r20 ran the whole top on the rebuilt layout and
recorded its figures, since the capture mode raised the counts of
exceptions, excepted endpoints and timed endpoints.

``make signoff THREADS=8 SIGNOFF_JOBS=8`` then ran in a fresh clone of
commit e055260, in 71 minutes. This is release 1.0:

::

    SIGNOFF PASS vdtlb_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS vdtlb_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

Both DEFs are identical to those that r20 judged, and the slice's to s14's.
The record check passed at both levels. Every own check passed, flat timing
now in three modes, and every fault case failed on its item.

=============================== ============================ ============================
figure                          r19 (commit 473eee6)         r21 (commit e055260)
=============================== ============================ ============================
modes timed at the top          func, shift                  func, shift, capture
setup slack, SS                 +41.7 ps                     +41.7 ps
hold slack, FF                  +10.7 ps                     +10.7 ps in each mode
``rst_core_n`` to first stage   not timed in capture         not among the ten worst
(capture, FF)                                                (tenth +18.6 ps); +15.8 ps
                                                             in our own session
exceptions, endpoints           21, 318                      23, 476
timed endpoints                 19,204                       28,807
placed cells, cell area         20,520, 2,879.1 um2          20,521, 2,879.2 um2
IR drop, VDD / VSS              1.12% / 1.43%                1.12% / 1.43%
bench time, 12 runs             32.0 s                       31.7 s
flat setup / hold               +33.8 / +8.2 ps              +33.8 / +8.2 ps (each mode)
DRC                             0 on 442 of 2,208 windows    0 on 442 of 2,208 windows
=============================== ============================ ============================

The extra DRC draws of the section above were made on the layout of commit
473eee6, without the new buffer. The release run's own draw covers the new
layout. The ten-worst figure is from the capture mode's hold report of the
sign-off run on the same layout, which lists ten paths.

A CI trial from a fresh clone of commit 151134e (``bash .ci/run`` with
``THREADS=8`` and a new, empty ``HOME``) gave 16 passed and 0 failed in 16
minutes, the top's early sign-off with the capture mode included.
