Release 1.2
===========

Release 1.2 answers a write to a read-only or unmapped register word and a
read of an unmapped word with ERROR. It is a metal-only ECO of the 1.1 top on
14 of its spare cells, with 30 nets rerouted, and the slice is that of 1.1.
``rtl/`` and ``tb/`` are those of 1.1, and the RTL and testbench changes are
the patches in ``eco/`` (runs/eco_1_2.rst).

Release run
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran in a fresh clone of commit
dbd20b5 with an empty ``build/``. It rebuilt the slice and the 1.1 top from
synthesis to GDS, applied the patches, synthesized the patched RTL, checked
the 1.1 top against its fingerprint, edited, routed and finished it, wrote
the hand-off views, ran the whole sign-off of the slice (s18) and of the
ECO's configuration (e3), both with ``--release``, and then every own check,
in 62 minutes::

    PASS  fingerprint: build/top/final.def matches eco/vdtlb_top_1_1.fingerprint (94722 components)
    splice: 30 nets spliced, 0 vias added
    SIGNOFF PASS vdtlb_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS vdtlb_top_eco: 31 passed; not applicable: antenna, rebuilt,
    faults

Both records passed (15 and 19 figures within 2% of ``runs/signoff.csv``,
written by s16 and e2). The slice and 1.1 top DEFs of the release build are
byte for byte those of the 1.1 release build (commit 6e211af), and the ECO's
final DEF is that of the working build that e2 read.

The ECO's goals held: no cell added, removed, moved or resized, 30 nets
rerouted (at most 30), and the port registers' mean clock arrival at SS
364.12 ps for ``clk_core`` and 113.15 ps for ``clk_fab``, against 364.06 and
112.95 ps at 1.1 (at most 1 ps apart). The decoded paths read, at their
worst, +1,045.6 ps setup at SS and +107.0 ps hold at FF in func, and
+9,045.6 and +107.0 ps in shift and capture.

Report excerpts
---------------

Worst paths of each mode, from the ``slack`` items of the two reports::

    vdtlb_slice    setup/func/SS   +16.4 ps   iv_start to u_walk.desc_va[28]$_SDFFE_PP0P_/D
    vdtlb_slice    hold/func/FF    +9.5 ps    rs_pa[4]$_SDFF_PP0_/QN to u_state_4k.g_set[128].tree_q[2]$_SDFF_PP0_/SI
    vdtlb_slice    setup/shift/SS  +9,183 ps  iv_start to u_walk.desc_va[28]$_SDFFE_PP0P_/D
    vdtlb_top_eco  setup/func/SS   +26.7 ps   tx_rsp_ready to u_tx_responses.out[36]$_SDFFE_PP0P_/D
    vdtlb_top_eco  hold/func/FF    +16.6 ps   u_dispatch.lka_va[22]$_DFF_P_/QN to u_dispatch.lka_fn[5]$_DFF_P_/SI
    vdtlb_top_eco  setup/shift/SS  +1,271.8 ps u_ahb.held_address[3]$_DFF_P_/QN to u_registers.access_address[3]$_DFF_P_/D
    vdtlb_top_eco  hold/shift/FF   +16.6 ps   same path as func
    vdtlb_top_eco  setup/capture/SS +1,271.8 ps same path as shift

DRC, by class: no judged violation at either level. The slice's deck ran
on 48 of 238 windows and found 21,901 markers in 12 rules that stock blocks
break too; the top's ran on 442 of 2,208 windows and found 505,621 markers
in 15 such rules. The GDS of each level holds every wire, via, pin and cell
of its database. The shift-mode setup path of the top moved from +1,273.2 ps
at 1.1 to +1,271.8 ps. It is not a decoded path, though its launch flop
loads address bit 3, whose net was rerouted; the change was not traced
further.

Own checks
----------

``make own-checks`` ran every check as a make of its own
(``build/checks/verdicts.txt``)::

    PASS floorplan-check (1 s)
    PASS fault-slice-macro-mirrored (1 s)
    PASS fault-slice-pin-moved (1 s)
    PASS fault-slice-scan-cut (1 s)
    PASS fault-top-slice-unmirrored (1 s)
    PASS fault-top-pin-moved (1 s)
    PASS fault-slice-no-layers (1 s)
    PASS fault-top-no-def (0 s)
    PASS fault-slice-outline-grown (1 s)
    PASS fault-slice-pin-off-plan (1 s)
    PASS fault-top-pin-off-plan (1 s)
    PASS xcheck (0 s)
    PASS xcheck-fault (1 s)
    PASS xcheck-netlist (1 s)
    PASS xcheck-netlist-fault (4 s)
    PASS order-check (2 s)
    PASS order-check-fault (2 s)
    PASS slice-equivalence (6 s)
    PASS flat-timing (91 s)
    PASS clock-tree (282 s)
    PASS slvt-share (1 s)
    PASS slvt-share-fault (3 s)
    PASS flat-timing-fault-no-spef (0 s)
    PASS flat-timing-fault (24 s)
    PASS clock-tree-fault (210 s)
    PASS scan-flush-slice (42 s)
    PASS scan-flush-top (162 s)
    PASS scan-flush-fault (43 s)
    PASS handoff-lef-check (1 s)
    PASS handoff-lef-check-fault (1 s)
    PASS handoff-timing-check (17 s)
    PASS handoff-timing-check-fault (16 s)
    PASS formal-mutant-106 (134 s)
    PASS sram-gate-check (42 s)
    PASS sram-gate-check-fault (3 s)
    PASS eco-fingerprint-check (1 s)
    PASS eco-fingerprint-fault (2 s)
    PASS eco-mode-paths (1 s)
    PASS eco-lef-compare (1 s)
    PASS eco-lef-compare-fault (1 s)
    PASS eco-bench-fault (3 s)
    41 passed, 0 failed

``eco-mode-paths-fault`` was added after this commit. Its script was run by
hand in the same checkout and build and failed as it must ("no decode net"
on the 1.1 top). The commits after dbd20b5 add that case, mark the spare
cells in use in the top picture, and change documents.

Figures
-------

=========================================== ==================== ====================
figure                                      1.1 (s17, r23)       1.2 (s18, e3)
=========================================== ==================== ====================
refused write / unmapped read               OKAY                 ERROR
spare cells in use, top                     0                    14
nets rerouted                                                    30
slice power / setup / hold                  32.89 mW / +16.4 /   32.89 mW / +16.4 /
                                            +9.5 ps              +9.5 ps
top power with the slices                   274.33 mW            274.35 mW
top setup, func SS / hold FF                +26.7 / +16.6 ps     +26.7 / +16.6 ps
top setup, shift and capture SS             +1,273.2 ps          +1,271.8 ps
flat setup / hold, each mode                +16.9 / +9.4 ps      +16.9 / +9.4 ps
flat clock insertion / skew, SS             414.1 / 77.7 ps      414.1 / 77.7 ps
port registers from their mean, SS          30.4 ps              30.4 ps
IR drop, top VSS / VDD                      0.96% / 0.75%        0.96% / 0.75%
IR drop, slice                              0.51%                0.51%
SLVT share, both levels                     18.13%               18.13%
DRC on the sampled windows / LVS            0 / pass             0 / pass
wire length, top                            520,558 um           521,339 um
testbench, twelve runs                      35.4 s               26.0 s
coverage, lines / branches                  99.5% / 98.9%        99.5% / 98.9%
mutants caught                              28 of 30, 20 of 20   28 of 30, 20 of 20
hand-off timing, worst view minus block     +10.2 ps, fails      +0.8 ps SS,
                                                                 +1.1 ps FF, passes
=========================================== ==================== ====================

The mutant survivors are 5 and 29 in the slice's bank state, as at 1.1. The
draw put no mutant in the new decode.

Not run or not checked
----------------------

- DRC covers the sign-off tool's sample of 442 of the top's 2,208 windows.
- The release 1.1 and 1.0 rebuilds from their own commits were not repeated.
- The TT timing view is corrected like the others but not compared, since
  the hand-off timing check runs at SS and FF.
