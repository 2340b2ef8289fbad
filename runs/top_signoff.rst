Top sign-off
============

These are the first whole sign-off runs of the top. Each one reads the
slice's own whole run (s10, SIGNOFF PASS, the slice layout of s9 rebuilt
unchanged), so the top's power and IR drop now count the 49.1 mW of each
slice.

Run r10: stopped after the logic checks
---------------------------------------

r10 ran on the layout of r8 (RTL of 42b0458). It was stopped once the
logic group had failed, before DRC and mutants finished, since every
failure called for a new top layout. Four checks failed:

::

    FAIL  structure    unread_input: ahb_htrans[0]
    FAIL  crossings    unlisted/func: u_core_reset.second_stage (clk_core) to
                       u_ahb.u_core_sync.first_stage (clk_fab)
                       reset/rst_core_n: rst_core_n reaches
                       u_fill.g_mask[0].u_gate.u_cell.ENA, which is no
                       flip-flop ... and 1242 more
    FAIL  equiv        macros: 16 of 2616 macro inputs differ from the
                       synthesised netlist: u_slice7/scan_in[0], ...
    FAIL  rtl          the same 16 macro inputs, and 10 registers undecided
                       with differences elsewhere

The causes and fixes:

- The reset crossing was a real fault of the netlist. The synchronizer's
  test bypass (``test_mode ? rst_in_n : second_stage``) had been mapped to
  an OA222 whose consensus term ``(rst_in_n | second_stage)`` is not cut by
  ``test_mode = 0``. Logically the output is still the synchronized reset,
  but the raw reset reaches every flop and clock-gate enable of the core
  domain through that term. The bypass is now an instantiated AO22 in
  ``vdtlb_reset_sync``, which synthesis keeps, so ``test_mode = 0`` blocks
  the raw reset. This is an RTL change after the freeze, made for this
  report.
- The synchronizer entry named the net ``core_rst_n``, which matches no
  register. It now names ``u_core_reset.second_stage``, the start of the
  crossing into the fabric domain.
- ``ahb_htrans[0]`` is unread because the slave treats NONSEQ and SEQ alike,
  and IDLE and BUSY alike. It is listed with that reason.
- Scan stitching rewires each slice's ``scan_in`` from the top's ports to
  the end of its chain's top share. With ``scan_en`` held low these pins
  are unused, so the comparison holds them at 0 as well.

Run r11: the rebuilt top, logic and timing only
-----------------------------------------------

The top was rebuilt from synthesis with the new bypass. The layout changed
more than the two cells would suggest: 21,108 cells against 21,700, and the
flow's setup WNS at SS fell from +26.6 to +1.6 ps. The flow's worst path is
``u_inv.desc[40]`` to ``u_fill.held_match``. Its SDC leaves ``test_mode``
free, so the flow also times the raw reset through the bypass into every
core flop under the reset's one-cycle bound, which sign-off's func mode does
not. Sign-off runs of the timing and logic groups and then of equiv and rtl
alone all passed: setup +15.4 ps, hold +1.3 ps.

Run r12: the whole top
----------------------

r12 is the same layout as r11, in a whole run without ``--record``:

::

    SIGNOFF FAIL vdtlb_top (not signed off): 28 passed; failed: record;
    open: mutants; not applicable: frozen, antenna, rebuilt, faults

The mutants are the old bench's (17 of 30 and 13 of 20) under their pending
row, and record failed because the run was not recorded. Every other check
passed, gate-level simulation, equivalence, crossings and levels included.

=============================== ==================== ====================
figure                          r9 (layout of r8)    r12
=============================== ==================== ====================
setup slack, func SS            +16.7 ps             +15.4 ps
hold slack, func FF             +4.4 ps              +1.3 ps
clock latency, skew (top regs)  not recorded         361 ps, 32 ps
IR drop, worst rail             0.36%, no slice      1.97% (VSS), slices
                                current              at 49.1 mW each
power                           not run              403.6 mW (393.1 in
                                                     the slices)
placed cells                    21,700               21,108
DRC                             0 on 442 windows     0 on 442 windows
=============================== ==================== ====================

The worst setup path is ``fill_valid`` into ``u_fill.incoming_valid`` at
+15.4 ps, inside the 450 ps input budget. The worst hold paths are fill
port bits into ``u_fill.incoming`` at +1.3 ps (``fill_perm[3]`` to
``u_fill.incoming[106]``). The inputs have a minimum delay of 0 against top
flops clocked about 250 ps into the tree at FF, so each such path carries
hold buffers, and the flow repaired them to a margin of almost nothing.

The IR drop is 1.97% on VSS against the top's 2% share. It has little margin.

DRC is sign-off's own sampling: the deck ran on 442 of the die's 2,208
windows, and markers in the 13 rules that stock blocks also break are not
judged.

Run r13: the whole top, recorded
--------------------------------

r13 is the same layout again, with the top bench that reaches the slices'
state (commit 9ac29db) and the mutant row taken out of the pending list,
run whole with ``--record`` on commit 60a20c8:

::

    SIGNOFF PASS vdtlb_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

=============================== ==================== ====================
figure                          r12                  r13
=============================== ==================== ====================
mutants, all and control        17 of 30, 13 of 20   30 of 30, 20 of 20
line and branch coverage        99.5%, 98.5%         99.5%, 98.8%
bench time, all 12 runs         18.6 s               32.3 s
cells over both levels          not recorded         184,650
=============================== ==================== ====================

Every other figure is r12's. The longest checks were DRC (2,614 s),
mutants (1,934 s), IR drop (953 s) and gate-level simulation (849 s), about
an hour in all at 7 cores.

The worst setup path in the core clock's group, at SS::

    u_inv.desc[40]$_SDFF_PP0_/CLK   0.3813   launch, behind u_inv.u_desc_gate
    ... 15 gates of the fill unit's descriptor match ...
    u_fill.held_match$_SDFF_PP0_/D  1.1184   data arrival time
                                    1.1338   data required time
                                    0.0154   slack (MET)

The worst hold paths, at FF::

    fill_perm[3]  to u_fill.incoming[106]$_SDFF_PP0_   0.0013 slack (MET)
    fill_perm[1]  to u_fill.incoming[104]$_SDFF_PP0_   0.0015 slack (MET)
    fill_pa[35]   to u_fill.incoming[98]$_SDFF_PP0_    0.0018 slack (MET)

Release run: make signoff from a clean checkout
-----------------------------------------------

``make THREADS=7 signoff`` ran in a fresh clone of commit b2e7d96 with an
empty ``build/``. It rebuilt both levels from synthesis to GDS, ran the
whole sign-off of the slice (s11) and of the top (r14), and then the
project's own checks, in 82 minutes:

::

    SIGNOFF PASS vdtlb_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults
    SIGNOFF PASS vdtlb_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

The rebuilt slice and top DEFs are identical to those of s10 and r13, so
every layout figure is theirs, and the record check found the figures of
runs/signoff.csv again. The top bench there already had the early-walk case
of ``+test=race``: mutants 30 of 30 and 20 of 20, all twelve runs in 34.8 s.
Every own check passed, each fault case failed as it must, and the
equivalence checker proved the placed slice equal to its RTL.
