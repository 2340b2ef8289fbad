# Valley-DTLB

Valley-DTLB is the shared device TLB of an 800G SR-IOV SmartNIC. It
translates the virtual pages of the receive and transmit DMA engines into
physical pages, two lookups per cycle at 1.2 GHz, takes fills and
invalidations from the host interface unit, and is configured over AHB-Lite.
Eight identical slices, each a hardened partition with four 256x128 and two
64x256 SRAMs, hold the translations, and the top level hashes every request
to its slice. It is built in ASAP7.

![Routed top level: eight slices in two rows around the spine](doc/images/top_final.png)

**Release 1.2, signed off.** The release run of commit dbd20b5 gave
SIGNOFF PASS with `signoff run --release` on the slice (s18) and on the
ECO's configuration of the top (e3). It was `make signoff THREADS=8
SIGNOFF_JOBS=8` in a clean checkout, which rebuilt the slice and the 1.1 top
to GDS, applied the ECO, wrote the hand-off views, signed both levels off
and ran every own check (41 passed, 0 failed, each fault case failing as it
must). It took 62 minutes. Release 1.2 is the block's first change of
function after release, made as a late fix in metal only: a write to a
read-only or unmapped register word and a read of an unmapped word now end
with the AHB-Lite ERROR response, on 14 spare cells of the 1.1 top, with its
base layers, outline, pins, port budgets and clock tree unchanged. `rtl/`
and `tb/` are those of 1.1, and the 1.2 changes are the patches in
[eco/](eco/), which make applies to a copy
([flow/eco/README.rst](flow/eco/README.rst)). The figures below come from
the release run unless the last column says otherwise. The runs are in
[runs/](runs/README.rst), the ECO in [runs/eco_1_2.rst](runs/eco_1_2.rst)
and the release in [runs/release_1_2.rst](runs/release_1_2.rst).

Release 1.1 is the release run of commit 6e211af (slice s17, top r23,
[runs/release_1_1.rst](runs/release_1_1.rst)). Its top is the ECO's start,
and `make signoff` builds it in the same run as `build/top/`, checked
against the committed fingerprint of the 1.1 release before the ECO edits
it; `make signoff-top` signs it off alone. A clean checkout of commit
6e211af with `make signoff THREADS=8 SIGNOFF_JOBS=8` rebuilds release 1.1 as
it was released, and commit e055260 release 1.0; neither rebuild was
repeated in this work.

## Targets

Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with 5% OCV, 25
ps setup and 10 ps hold uncertainty. Paths through the SRAMs rest on their
typical-only views, and power and IR drop on their stated power, so those
figures are estimates.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup, slice | 833 ps | +16.4 ps | slice sign-off (s18) |
| core clock, setup, top | 833 ps | +26.7 ps | ECO sign-off (e3) |
| core clock, setup, flat | 833 ps | +16.9 ps | own flat timing, both levels extracted |
| hold at FF, slice / top | 0 | +9.5 / +16.6 ps, the top in each of its three modes | slice sign-off (s18), ECO sign-off (e3) |
| hold at FF, flat | 0 | +9.4 ps, in each of the three modes | own flat timing |
| DMA ports in / out | 300 / 330 ps | met, see the integration notes | SDC budgets, ECO sign-off (e3) |
| fill and invalidation in / out | 450 / 420 ps | met, see the integration notes | SDC budgets, ECO sign-off (e3) |
| AHB-Lite in / out | 1.0 ns | met, see the integration notes | SDC budgets, ECO sign-off (e3) |
| clock insertion, flat | 590 ps | 414.1 ps at SS, 267.6 ps at FF | own clock-tree check |
| clock skew, flat | 100 ps | 77.7 ps at SS, 44.2 ps at FF | own clock-tree check |
| SLVT share, both levels | 32% | 18.13% | own SLVT count |
| static IR drop, slice | 1% (of 3%) | 0.51% | slice sign-off (s18) |
| static IR drop, top | 2% (of 3%) | 0.96% (VSS), 0.75% (VDD), at the 50 um bumps, each slice at 32.9 mW | ECO sign-off (e3) |
| lookup latency | 9 cycles | 7 | top bench, `+test=workload` (e3) |
| peak throughput | 2,000 per kcycle | 2,000 | top bench, `+test=workload` (e3) |
| sustained throughput | 1,750 per kcycle | 1,861 | top bench, `+test=workload` (e3) |
| invalidation at full load | 1,024 cycles | 795 | top bench, `+test=workload` (e3) |
| slice size | about 22,000 cells, 6 SRAMs | 22,568 synthesized, 26,890 placed | slice sign-off (s18) |
| top size, planned | about 15,000 cells | 9,291 synthesized (1.2 RTL) | ECO sign-off (e3) |
| top size, corrected | about 9,300 cells | 9,291 synthesized (1.2 RTL), 17,562 placed | ECO sign-off (e3); count by unit in the specification |
| SRAMs | 48 | 48 | |
| outline, top | 217,140 um2, about 2.2:1 | 683.856 x 317.520 um, 217,138 um2 (2.15:1) | ECO sign-off (e3) |
| outline, slice | 22,661 um2 | 162.648 x 139.320 um, 22,660 um2 | slice sign-off (s18) |
| slice utilization | 54% at the start | 54.0% at the floorplan, 55.7% routed | own floorplan check; slice sign-off (s18) |

`GB_ENTRIES` is 16, which brings the slice nearest its planned size
([runs/gb_entries.rst](runs/gb_entries.rst)). The top's planned size was
corrected from 15,000 to about 9,300 cells after synthesis, because the
plan's figure had no breakdown and the top holds mostly storage with
shallow control; the specification gives the count by unit. The port
slacks of each interface are in the integration notes (section Port
timing).

## Release 1.1 against 1.2

The slice of 1.2 is that of 1.1, rebuilt (s18 against s17). The top of 1.2 is
the 1.1 top with the ECO, signed off in its own configuration
(`signoff/vdtlb_top_eco.toml`), whose `[frozen]` table holds the base
layers, pins and their order, outline, ports, clock tree and the M8 and M9
grid to those of the 1.1 start.

| top | 1.1 (r23) | 1.2 (e3) |
|---|---|---|
| write to a read-only or unmapped word | OKAY, ignored | ERROR, no change |
| read of an unmapped word | OKAY, reads 0 | ERROR |
| spare cells in use / left (of 280 gates and flops) | 0 / 280 | 14 / 266 (8 of group 18, 6 of group 19) |
| cells added, removed, moved, resized | | 0, 0, 0, 0 |
| nets rerouted / wire length | | 30 / 521,339 um (520,558 um at 1.1) |
| setup, SS: func / shift / capture | +26.7 / +1,273.2 / +1,273.2 ps | +26.7 / +1,271.8 / +1,271.8 ps |
| hold, FF, each mode | +16.6 ps | +16.6 ps |
| setup / hold, flat, each mode | +16.9 / +9.4 ps | +16.9 / +9.4 ps |
| decoded paths on `clk_fab`, func: setup SS / hold FF | | +1,045.6 / +107.0 ps |
| port registers' mean clock arrival, SS: `clk_core` / `clk_fab` | 364.06 / 112.95 ps | 364.12 / 113.15 ps |
| port registers from their mean, SS | 30.4 ps | 30.4 ps |
| clock insertion / skew, flat, SS | 414.1 / 77.7 ps | 414.1 / 77.7 ps |
| power, with the slices | 274.33 mW | 274.35 mW |
| IR drop | 0.96% (VSS), 0.75% (VDD) | 0.96% (VSS), 0.75% (VDD) |
| DRC on the sampled windows / LVS | 0 / pass | 0 / pass |
| testbench: twelve runs / lines / branches | 35.4 s / 99.5% / 98.9% | 26.0 s / 99.5% / 98.9% |
| mutants caught | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 (survivors 5 and 29, as at 1.1) |
| hand-off timing check, worst port, view minus block | +10.2 ps (`rx_req_valid`, SS), fails | +0.8 ps (SS), +1.1 ps (FF), passes |
| abstract (LEF) | | equal to 1.1 pin for pin |

The testbench runs faster at 1.2 because refused accesses end on the fabric
side without crossing to the core clock.

## Release 1.0 against 1.1

Power is the sign-off's, at TT on the workload of each level's testbench,
which is the same locked testbench in both releases. The top's power holds
each slice at its own run's figure.

| slice | 1.0 (s15) | 1.1 (s17) |
|---|---|---|
| power | 49.13 mW | 32.89 mW |
| SRAMs (stated 20.0 mW and their clock pins) | 40.65 mW | 24.57 mW |
| flops | 4.57 mW | 4.56 mW |
| clock tree | 1.91 mW | 1.76 mW |
| combinational logic | 2.01 mW | 2.00 mW |
| leakage | 0.83 mW | 0.84 mW |
| SRAM clock duty in the workload | 100% | 18% to 24% (4 KB ways), 21% (victim), 12% (2 MB) |
| synthesized / placed cells | 21,924 / 25,700 | 22,568 / 26,890 |
| spare cells | none | 300 (1.1% of placed cells) |
| setup / hold at sign-off | +7.9 / +7.9 ps | +16.4 / +9.5 ps |
| clock insertion / skew (sign-off, SS) | 180 / 24 ps | 172 / 29 ps |
| IR drop | 0.36% | 0.51% (VSS), 0.49% (VDD) |

| top | 1.0 (r21) | 1.1 (r23) |
|---|---|---|
| power, with the slices | 403.2 mW | 274.3 mW |
| of it in the slices | 393.1 mW | 263.1 mW |
| top's own flops / clock / logic / leakage | 2.41 / 1.37 / 6.39 / 0.11 mW | 2.40 / 1.39 / 7.24 / 0.06 mW (r22) |
| placed cells | 20,521 | 17,562 |
| slice crossing repeaters | 6,032 | 3,575 |
| hold buffers | 1,648 | 781 |
| port buffers | 623 | 622 |
| timing repair / resized / kept | 2,700 / 3,135 / 2,759 | 2,782 / 2,822 / 3,054 |
| spare cells | none | 300 (1.7% of placed cells) |
| setup / hold at sign-off | +41.7 / +10.7 ps | +26.7 / +16.6 ps |
| setup / hold, flat | +33.8 / +8.2 ps | +16.9 / +9.4 ps |
| clock insertion / skew, flat, SS | 377.4 / 34.0 ps | 414.1 / 77.7 ps |
| clock insertion / skew, flat, FF | 248.5 / 21.1 ps | 267.6 / 44.2 ps |
| port registers from their mean (sign-off, SS) | 16.8 ps | 30.4 ps (limit 41.7) |
| SLVT share, both levels | 17.16% | 18.13% |
| IR drop | 1.43% (VSS), 1.12% (VDD) | 0.96% (VSS), 0.75% (VDD) |

The top's placed cells and their kinds come from `checks/cell_growth.py`
([runs/top_cell_growth.rst](runs/top_cell_growth.rst)). The 164 buffers
that the ECO round puts at far input pins count as port buffers, and the
buffers that were the first cells on those port nets now count under timing
repair. The top's own power by class is that of r22, the whole run before
those buffers (274.2 mW in all against 274.3 mW in r23). The hand-off
changes for chip integration are in the integration notes, section Release
1.1.

## What is closed and what is open

Closed:
- Release 1.2 (`make signoff` in a clean checkout, `signoff run --release`)
  with SIGNOFF PASS on the slice (s18) and on the ECO's configuration of the
  top (e3), and every own check passing with each fault case failing
  ([runs/release_1_2.rst](runs/release_1_2.rst) lists each verdict).
- The change of function: a write to a read-only or unmapped word and a
  read of an unmapped word end with ERROR (interface specification, section
  AHB-Lite port; the decode in the specification). The RTL patch adds no
  register. The testbench patch tests every word class in both directions,
  each reset alone in mid-access, a refused access in the first cycle after
  each reset and while the core is in reset, a transfer straight after an
  ERROR and refused and served accesses back to back, and reads every
  register back after refused writes. It fails on the 1.1 RTL (`make
  eco-bench-fault`).
- The metal-only ECO: 14 spare cells and one cut, 30 nets rerouted and no
  cell added, removed, moved or resized, proved by `equiv` against the
  synthesized patched RTL and by `rtl`. Only the edited nets were routed,
  with every other net held. The start is checked against the committed
  fingerprint of the 1.1 release, and a start with one cell moved fails
  (`make eco-fingerprint-fault`). The port registers' mean clock arrival
  moved by 0.06 ps (`clk_core`) and 0.20 ps (`clk_fab`) at SS, inside the
  ECO's goal of 1 ps.
- The hand-off timing check passes at every port at SS and FF. The layout
  tool's view writer drops the full adder's arc between two outputs, and the
  open timer's view was worse, so the view step corrects the written
  tables by what the timer measures with and without those arcs
  ([tools/README.rst](tools/README.rst)). The LEF equals that of 1.1.
- Every own check is a make target of its own, and `make own-checks`
  records each verdict, so a failure hides no other check.
- From 1.1 and before: the slice's SRAM clock gates (32.89 mW against 49.13
  mW at 1.0), the spare cells, the frozen outline, pins and port budgets,
  and the RTL freeze at commit 42b0458 with the changes listed in
  [runs/rtl_freeze.rst](runs/rtl_freeze.rst).

Open:
- The top has 17,562 placed cells against the aim of 16,500, 3,575 slice
  crossing repeaters against 3,500, and 501 hold buffers in front of the
  fill and invalidation inputs (aim 300) and 155 on scan shift paths (aim
  100), as at 1.1 ([runs/top_cell_growth.rst](runs/top_cell_growth.rst)).
  A metal-only release cannot change them.
- The flat clock skew is 77.7 ps at SS (limit 100 ps), against 34.0 ps at
  1.0. The tree builder hangs some leaf buffers behind other leaves in the
  spine.
- The slice's IR drop rose from 0.36% at 1.0 to 0.51% at 1.1 with less
  power; the cause was not looked for.
- Two top mutants in the slice's bank state (5 and 29) and one slice mutant
  (9, which our SRAM gate check catches) survive. The slice's mutant 106
  survives in sign-off while our own property checks prove that it changes
  no output ([runs/slice_mutant_106.rst](runs/slice_mutant_106.rst)). No
  mutant of the draw falls in the new decode. Of 19 mutants of the decode
  written by hand outside the project, all fail the patched registers run.
- The top bench's twelve runs took 26.0 s in the release run of 1.2 and
  24.9 s in e2 (35.4 s at 1.1), against the 25 s aimed at.
- DRC at each level is the sign-off tool's sample of windows in a run (442
  of 2,208 at the top).
- The ECO's patches are not yet folded into `rtl/` and `tb/`, so a
  full-layer respin must do that first, and the bench lock still holds the
  1.1 testbench.
- Flat timing runs in the layout tool, whose port reference register
  differs from the open tool's, so the flat figures are not comparable with
  the r14 ones in the run records ([tools/README.rst](tools/README.rst)).

## Building

The RTL is SystemVerilog, built by synthesis and then the team's own Tcl
stages. The tools, their versions and which one runs each step are in
[tools/README.rst](tools/README.rst). The machine's `signoff` command is the
project's sign-off and must be installed; only its SIGNOFF PASS is a
sign-off.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: the installed tools, sign-off function checks of both levels and of the 1.2 sources (`signoff/vdtlb_top_eco.toml`), both flows with equivalence of the placed slice, early sign-off of both levels, the SRAM gate check on the built slice, and the project's floorplan, scan, reset and walk-order checks, each with its fault case; ends with `N passed, N failed` (20 passed, 0 failed in 39 minutes in a clean clone of commit 6e2386e with an empty HOME and `THREADS=4`, beside the release run; both function runs of the top take about 15 minutes each there) |
| `make handoff` | the slice and the 1.1 top to GDS with the slice's LEF and Liberty views, the ECO (`make eco`), then the hand-off folders `build/handoff/vdtlb_slice/` and `build/handoff/vdtlb_top/` (GDS, LEF, SS/TT/FF Liberty, netlist, SPEF, func and shift SDC and the top's capture SDC, database and DEF; [flow/top/README.rst](flow/top/README.rst#hand-off-views)) |
| `make handoff-check handoff-check-fault` | the hand-off LEF read into a fresh floorplan, and the top's Liberty timed in a wrapper against the top's own timing, each with a broken copy that must fail |
| `make signoff` | `make handoff`, then a whole sign-off run with `--release` (nothing may be pending) of the slice and of the ECO's configuration, and the project's own checks (`make own-checks`, each verdict in `build/checks/verdicts.txt`), each with its fault cases; `THREADS` sets the layout's threads and `SIGNOFF_JOBS` the sign-off's. The release runs at `THREADS=8`, the count at which the 1.1 top was built and fingerprinted |
| `make eco` | the release 1.2 ECO on the 1.1 top in `build/top/`: start check, edit, routing of the edited nets, finish, GDS and the decoded paths in every mode ([flow/eco/README.rst](flow/eco/README.rst)) |
| `make flat-timing clock-tree slvt-share scan-flush` | the project's own measurements on the routed levels |
| `make order-check xcheck xcheck-netlist sram-gate-check` | the walk-order check at the slice pins, the four-state reset check on the RTL and on the routed netlists, and the SRAM gate check on the routed slice, each with a `-fault` case |
| `make layout-images` | the pictures in `doc/images`, drawn from the final DEF of each level |
| `make model` | the Murphi models of the ordering (outside CI; needs the `rumur` package) |

`build/` is a work folder and is never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): the design as built.
- [doc/interface.rst](doc/interface.rst): ports, registers, and the outcome of requests that meet.
- [doc/integration.rst](doc/integration.rst): outline, pin plan, power, clocks, port timing, resets, scan and the hand-off views, for chip integration.
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run that covers each.
- [doc/model_check.rst](doc/model_check.rst): what the Murphi models check and found.
- [flow/slice/README.rst](flow/slice/README.rst), [flow/top/README.rst](flow/top/README.rst), [flow/eco/README.rst](flow/eco/README.rst): the floorplans, the stages and the release 1.2 ECO.
- [checks/README.rst](checks/README.rst): the project's own checks.
- [runs/](runs/README.rst): the table of runs and a record of each that decided something.
- [doc/images/slice_final.png](doc/images/slice_final.png): the routed slice.
