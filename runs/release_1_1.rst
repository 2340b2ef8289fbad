Release 1.1
===========

Release 1.1 is the first respin of the block after release 1.0, on the same
outline, pins and port budgets. The slice SRAMs are clocked only when they
are written or read for a row that holds a valid entry, the top's slice
crossings are buffered to a plan, the top's scan chains are stitched again
by clock leaf, hold is repaired on routed wires only, both levels carry 300
spare cells, and the ECO round puts a buffer at 164 far input pins. The
testbench is the locked one of release 1.0.

Release run
-----------

``make -k signoff THREADS=8 SIGNOFF_JOBS=8`` ran in a fresh clone of commit
6e211af with an empty ``build/``. It rebuilt both levels from synthesis to
GDS and the hand-off views, ran the whole sign-off of the slice (s17) and of
the top (r23), both with ``--release``, and then the project's own checks,
in 67 minutes::

    SIGNOFF PASS vdtlb_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS vdtlb_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

Both records passed (15 and 19 figures within 2% of ``runs/signoff.csv``,
written by the whole runs s16 and r22). The slice and top DEFs of the
release build are identical to those of the working build that s16 and the
partial runs after the ECO change read.

Every own check passed and every fault case failed, but for one:

::

    FAIL  ss no optimistic port: 1 of 1204 port checks more than 10.0 ps
          better in the view: {rx_req_valid setup +10.2 ps}
    PASS  ff no optimistic port: 0 of 1204 port checks more than 10.0 ps
          better in the view

``make -k`` went on past it, but ``own-checks`` runs the scan flush of both
levels in its own recipe, after its other checks, so make skipped them. They
were run by hand in the same checkout and build afterwards and passed (2 and
16 chains, 512 bits compared on each, none wrong).

Figures
-------

=============================== ==================== ====================
figure                          1.0 (s15, r21)       1.1 (s17, r23)
=============================== ==================== ====================
slice power                     49.13 mW             32.89 mW
top power with the slices       403.2 mW             274.3 mW
slice setup / hold              +7.9 / +7.9 ps       +16.4 / +9.5 ps
top setup / hold                +41.7 / +10.7 ps     +26.7 / +16.6 ps
flat setup / hold               +33.8 / +8.2 ps      +16.9 / +9.4 ps
flat clock skew, SS / FF        34.0 / 21.1 ps       77.7 / 44.2 ps
top placed cells                20,521               17,562
slice placed cells              25,700               26,890
spare cells, slice / top        0 / 0                300 / 300
IR drop, slice VSS              0.36%                0.51%
IR drop, top VSS / VDD          1.43% / 1.12%        0.96% / 0.75%
SLVT share, both levels         17.16%               18.13%
mutants, slice                  29 of 30, 19 of 20   29 of 30, 19 of 20
mutants, top                    30 of 30, 20 of 20   28 of 30, 20 of 20
top bench time, 12 runs         31.7 s               35.4 s
=============================== ==================== ====================

The worst paths, from the slack items::

    slice setup/func/SS   +16.4 ps  iv_start to u_walk.desc_va[28]
    slice hold/func/FF    +9.5 ps   rs_pa[4]/QN to u_state_4k.g_set[128].tree_q[2]/SI
    top setup/func/SS     +26.7 ps  tx_rsp_ready to u_tx_responses.out[36]
    top hold/func/FF      +16.6 ps  u_dispatch.lka_va[22]/QN to u_dispatch.lka_fn[5]/SI
    top setup/shift/SS    +1273.2 ps u_ahb.held_write to u_registers.access_write

DRC ran the sign-off tool's sample of 48 of the slice's 238 windows and 442
of the top's 2,208 windows and found no violation in the judged rules.
Markers in the rules that stock blocks also break are counted and not
judged:

=============== ========= =========
rule            slice     top
=============== ========= =========
V7.M8.AUX.2               253,764
V4.M5.AUX.2     5,784     82,537
V6.M7.AUX.2               66,561
V5.M6.AUX.2     6,551     41,044
V2.M3.AUX.2     2,753     36,161
M1.S.2          2,450     8,970
LIG.S.4-5       2,386     8,700
M4.S.5          1,347     4,988
M5.S.5          353       1,731
LIG.LISD.S.7    192       710
V0.S.1          52        229
M4.S.3          17        94
M4.S.4          11        72
V1.S.4          5         39
GATE.S.1                  11
=============== ========= =========

The mutant draws left survivors that the locked testbench does not reach.
In the slice, 9 holds the test enable of the gate of 4 KB way 2 at 1, which
clocks that SRAM in every cycle with its chip enable low. Our SRAM gate
check fails on that change with 14,892 clock edges without ``ce_in``. 106
is the control mutant of release 1.0, which our property checks prove
harmless. At the top, 5 holds ``fill_mark[1]`` of a slice's 2 MB bank state
at 1 and 29 holds ``s1_lookup`` at 0 in its ``s1_update``. Neither was
analysed further, and the testbench is locked for this release.

CI trial
--------

``THREADS=4 bash .ci/run`` in a clean clone of commit 6e211af, with an empty
``HOME`` and alongside the release run, gave 18 passed and 0 failed in 25
minutes, the SRAM gate check and its fault case among them.

What failed or was not checked
------------------------------

- The hand-off timing check fails on ``rx_req_valid`` (above). The path runs
  through the CON to SN arc of a full adder (FAx1), an arc between two
  outputs. With every FAx1 CON to SN arc turned off (``set_disable_timing``)
  in the block's own timing on the release build, the port reads 84.6 ps at
  SS, against 84.7 ps in the view and 74.5 ps with the arcs, so the view
  drops them. It is not mended. Keeping FAx1 out of synthesis would be one
  way, at the cost of a new layout.
- The extra DRC draws of release 1.0 were not repeated on the 1.1 layouts.
- The top aims of 16,500 placed cells, 3,500 crossing repeaters, 100 shift
  path and 300 host input hold buffers were missed (top_cell_growth.rst).
- The slice's IR drop rose with less power, and its cause was not looked
  for. The top's flat clock skew rose to 77.7 ps at SS, within its limit.
- Rebuilding release 1.0 from commit e055260 was not repeated.
