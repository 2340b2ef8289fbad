Sources at release 1.2
======================

Release 1.2 was signed off with ``rtl/`` and ``tb/`` still at 1.1 and its
change held as patches in ``eco/``. We applied the patches to the sources,
kept release 1.2 buildable from them, and proved the rebuild the same as the
release by the digests of its final DEFs.

Reference run
-------------

Before the patches were applied, ``make signoff THREADS=8 SIGNOFF_JOBS=8``
ran in a clean clone of commit 7fc91dd, the head as released (slice s19,
ECO e4). It took 80 minutes beside other work::

    PASS  fingerprint: build/top/final.def matches eco/vdtlb_top_1_1.fingerprint (94722 components)
    SIGNOFF PASS vdtlb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vdtlb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    42 passed, 0 failed, see build/checks/verdicts.txt

Its three final DEFs equal those of the release run of commit dbd20b5 byte
for byte, and their digests are committed in ``eco/release_1_2.sha256``:

========================== ==================
DEF                        SHA-256, first 16
========================== ==================
``build/slice/final.def``  27023cacb68554c9
``build/top/final.def``    71d399c3767146a0
``build/eco/final.def``    032065528dd19781
========================== ==================

Every figure of s19 and e4 equals s18 and e3 (setup +16.4 and +26.7 ps,
hold +9.5 and +16.6 ps, power 32.89 and 274.35 mW, IR drop 0.51% and
0.96%).

The fold
--------

Commit cb7e1e5 is ``git apply`` of ``eco/ahb_error_response.patch`` to
``rtl/`` and of ``eco/top_tb_error_response.patch`` to ``tb/``, and nothing
else. The two commits before it prepare the build for it:

- The ECO's start, the 1.1 top, is synthesized from ``build/start/rtl``, a
  copy of ``rtl/`` with the RTL patch reversed. The copy must equal the
  digests of the 1.1 RTL files in ``eco/rtl_1_1.sha256``, file by file and
  with no extra file (``make start-rtl-check``). Only the RTL patch is
  reversed, so later bench changes cannot break the start.
- A synthesis from such a copy, at another path than ``rtl/``, gave a
  netlist equal byte for byte to the 1.1 top's netlist of the release run.
- The ECO's reference netlist is synthesized from ``rtl/``, and its sign-off
  configuration reads ``design.json``, that is ``rtl/`` and ``tb/``.
- ``signoff/vdtlb_top.toml`` is the start's configuration only. It reads the
  1.1 RTL copy (``designs/vdtlb_top_1_1.json``), and ``make signoff-top``
  runs it without the function checks, since the testbench is 1.2's and
  fails on the 1.1 RTL by design.
- CI runs the function checks of the top once, in the ECO's configuration.

The specification and the interface already gave the 1.2 rule and the
decode, and we read them against the folded ``vdtlb_ahb_slave.sv``: the
mapped words, their directions and the ERROR response agree.

Acceptance run
--------------

The first run after the fold, of commit c33bb24 (s20, e5), passed the
slice and failed the ECO's configuration on one item of its record check:
the top bench now prints ``FIGURE cycles``, which the sign-off takes as
``bench_cycles``, and ``runs/signoff.csv`` had no such row. ``signoff run
signoff/vdtlb_top_eco.toml --only bench --record`` wrote it (10,288 cycles
of the workload run, which the new cases leave unchanged). Its own checks,
run after it in the same clone, gave 52 passed and 0 failed, with the DEF
digests equal. An earlier start of that run was stopped when a seed-3 draw
showed that the first form of the SRAM clock check did not build in the
mutant runs (testbench notes of the slice, section SRAM clock check).

The acceptance run is ``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a clean
clone of commit 4cdc737, which holds the fold and every bench change
(s21, e6). It took 75 minutes beside a CI trial::

    PASS  digests: 23 files under build/start equal eco/rtl_1_1.sha256
    PASS  fingerprint: build/top/final.def matches eco/vdtlb_top_1_1.fingerprint (94722 components)
    splice: 30 nets spliced, 0 vias added
    SIGNOFF PASS vdtlb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vdtlb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    52 passed, 0 failed, see build/checks/verdicts.txt

The own checks added since release 1.2 are ``start-rtl-check``,
``release-digests``, ``sram-clock-check-fault``, ``formal-mutant-98``,
``bench-budget`` and ``bench-messages``, each fault case with them, and the
hand-off timing check now at SS, TT and FF on each edge with a second fault
case. Every one passed, and every fault case failed as it must.

Its three final DEFs have the digests of ``eco/release_1_2.sha256``
(``make release-digests`` passed among the own checks), so the layouts are
those of the release run. The figures that follow the bench changed as
follows:

============================== ================= =================
figure                         reference (s19,   acceptance (s21,
                               e4)               e6)
============================== ================= =================
setup / hold, slice            +16.4 / +9.5 ps   +16.4 / +9.5 ps
setup / hold, top              +26.7 / +16.6 ps  +26.7 / +16.6 ps
slice mutants, default draw    29 of 30, 19      30 of 30, 19
top mutants, default draw      28 of 30, 20      30 of 30, 20
slice lines / branches         354 / 130 of      354 / 130 of
                               354 / 130         354 / 130
top lines / branches           741 / 262 of      741 / 263 of
                               745 / 265         745 / 265
top bench, twelve runs         231,488 cycles    277,232 cycles,
                                                 34.1 s
slice power (its workload)     32.89 mW          32.88 mW
top power, with the slices     274.35 mW         274.30 mW
IR drop, slice / top           0.51% / 0.96%     0.51% / 0.96%
============================== ================= =================

The slice's workload now ends with 16 cycles at rest, with its SRAM clocks
stopped, which lowers its mean power by 0.01 mW, and the top's power holds
each slice at that figure. Both records passed within 2%.

Worst paths, from the ``slack`` items, are those of the release run::

    vdtlb_slice    setup/func/SS   +16.4 ps   iv_start to u_walk.desc_va[28]
    vdtlb_slice    hold/func/FF    +9.5 ps
    vdtlb_top_eco  setup/func/SS   +26.7 ps   tx_rsp_ready to u_tx_responses.out[36]
    vdtlb_top_eco  hold/func/FF    +16.6 ps

DRC, by class: no judged violation. The slice's deck ran on 48 windows
(21,901 markers in 12 rules that stock blocks break too) and the top's on
442 (505,621 markers in 15 such rules), the same default draw as before.

Not run or not checked
----------------------

- The acceptance run reads the same tools as the reference run. A rebuild
  with other tool versions or at another thread count is expected to fail
  ``make release-digests``, which is what the digests are for.
- Release 1.1 and 1.0 were not rebuilt from their own commits.
