Top final round in the capture mode
===================================

The top's final round keeps 17 ps of hold at an endpoint whose worst path
starts at an input port and 12 ps elsewhere (release 1.3 record, section
Closure after the first build). In release 1.3 that rule reached only the
endpoints of the flow constraints. The capture mode, in which ``test_mode``
takes ``rst_core_n`` through the reset bypass straight into
``u_core_reset.first_stage`` and the core flops, is timed in a session of
its own (``capture_hold.tcl``), and that session listed its endpoints under
a margin of 10 ps while the round repaired to 12 ps. The round then gave
every listed capture endpoint 12 ps and never the port margin, since the
list carried no start point. ``make signoff`` sets no margin of its own, so
every release build worked this way.

Cause
-----

In the 1.3 top the finish stage reads ``u_core_reset.first_stage`` at +4.7
ps in the capture mode at FF. The round put one BUFx2 in front of it, for
12 ps, and flat timing then read it at +9.3 ps, the worst flat hold of the
block and the nearest to the aim of +9 ps. Fill inputs in the capture mode
between 10 and 17 ps were never listed::

    capture_hold: 1 endpoints under a hold margin of 10.0 ps
    8_eco: 1 x BUFx2_ASAP7_75t_R in front of u_core_reset.first_stage$_DFF_P_/D (hold slack 4.7 ps)

No limit was broken. The margin was smaller than the flow's own rule, and
a rebuild that moved this path could have landed it near 0 with the failure
seen only in the last own check.

Fix
---

``flow/top/hold_margins.tcl`` now sets both margins and the rule that picks
one for a path, and both ``capture_hold.tcl`` and ``8_eco.tcl`` read it
(commit 2940e69, and 67303ff for the stage's stamp). The capture list holds
every endpoint under the target of its worst path, with its slack, target
and start point, and the round prints each capture endpoint with its target.
On the same finish stage::

    capture_hold: u_core_reset.first_stage$_DFF_P_/D hold slack 4.7 ps, target 17.0 ps, from rst_core_n
    capture_hold: u_fill.incoming[84]$_SDFF_PP0_/D hold slack 15.4 ps, target 17.0 ps, from fill_pa[21]
    capture_hold: 11 endpoints under a hold margin of 12.0 ps (17.0 ps from input ports)
    8_eco: 2 x BUFx2_ASAP7_75t_R in front of u_core_reset.first_stage$_DFF_P_/D (hold slack 4.7 ps, target 17.0 ps)
    8_eco: 1 x BUFx2_ASAP7_75t_R in front of u_fill.incoming[41]$_SDFF_PP0_/D (hold slack 16.6 ps, target 17.0 ps)

Besides first_stage, the capture list names the five fill inputs and the
AHB input that the func list already held, each read 0.2 to 0.5 ps worse in
the capture mode, and four fill inputs that no list held before
(``u_fill.incoming[41]``, ``[49]``, ``[57]`` and ``[67]``, at 16.6 to 16.9
ps). Only the final round changed, so the top was
rebuilt from the 1.3 finish stage, whose database equals that of release
1.3. The slice is unchanged.

Runs
----

c1 is the round on the working build, whose stages up to the finish and
whose 1.3 round gave final DEFs equal to ``runs/release_1_3.sha256``. r27 is
the whole top sign-off of c1 without the slice's own run, so ``levels``
failed and the block's power lacked the slices (11.9 mW against 274.9 mW),
which failed ``record``; every other check passed. s25 and r28 are the
release run of commit 5869ba3.

================================== ================ ================
figure                             1.3 (r25)        mended (r28)
================================== ================ ================
capture endpoints listed           1                11
hold endpoints / buffers, round    7 / 7            11 / 12
nets rerouted in the round         14               23
top placed cells                   15,932           15,937
first_stage, flat, capture, FF     +9.3 ps          +20.6 ps
worst flat hold, capture / func    +9.3 / +9.7 ps   +10.1 / +10.1 ps
top hold at FF, sign-off           +13.3 ps         +14.1 ps
top setup at SS, sign-off / flat   +29.1 / +29.0 ps +29.1 / +29.0 ps
================================== ================ ================

The first_stage figures come from a session of the flat timing script that
also reports that endpoint, run on c1 and on the 1.3 round rebuilt in the
same way; the rest from the round's log, the stage summary, the own flat
timing check and sign-off. The worst flat hold is now
``u_fill.incoming[36]`` (+10.1 ps in every mode), a fill input that the
round reads above 17 ps. In the hand-off views only the fill inputs' hold
moved (+1.2 ps at TT and +0.4 ps at FF).

Release run
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a clean clone of commit 5869ba3
rebuilt both levels, signed them off with ``--release`` and ran the own
checks in 130 minutes, partly beside r27 and a CI trial::

    SIGNOFF PASS vdtlb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vdtlb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    47 passed, 0 failed, see build/checks/verdicts.txt

    vdtlb_top    setup/func/SS    +29.1 ps  inv_valid to u_inv.state[0]
    vdtlb_top    hold/capture/FF  +14.1 ps  fill_va[35] to u_fill.incoming[35]

The lock check was not applicable in the clone, and ``signoff lock`` passes
in the checkout. Both record
checks passed against ``runs/signoff.csv`` (top power 274.94 mW, hold
+14.1 ps against the recorded +12.6 ps). The final DEFs equal those of c1,
and the slice's equals that of release 1.3; their digests are in
``runs/layouts.sha256``. The own checks gave flat setup +29.0 ps, flat hold
+10.1 ps at FF in every mode, 63.1 ps of skew and 404.6 ps of insertion at
SS, and 13.16% SLVT. A CI trial in another clean clone of the same commit,
with an empty HOME and ``THREADS=3``, gave 26 passed, 0 failed in 85
minutes, 70 of them in the top's function run.

What was not done
-----------------

- No ECO on the 1.3 database by hand: the make flow reran its final round
  on the 1.3 finish stage.
- The port margin of 17 ps still rests on the offset of about 7 ps
  measured in the first 1.3 build. The new worst flat endpoint sits 6.9 ps
  or more below its reading in the round.
