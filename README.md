# Valley-DTLB

Valley-DTLB is the shared device TLB of an 800G SR-IOV SmartNIC. It
translates the virtual pages of the receive and transmit DMA engines into
physical pages, two lookups per cycle at 1.2 GHz, takes fills and
invalidations from the host interface unit, and is configured over AHB-Lite.
Eight identical slices, each a hardened partition with four 256x128 and two
64x256 SRAMs, hold the translations, and the top level hashes every request
to its slice. It is built in ASAP7.

![Routed top level: eight slices in two rows around the spine](doc/images/top_final.png)

**Release 1.2, signed off, with its sources folded.** The release run of
commit dbd20b5 gave SIGNOFF PASS with `signoff run --release` on the slice
(s18) and on the ECO's configuration of the top (e3). Release 1.2 is the
block's first change of function after release, made as a late fix in metal
only: a write to a read-only or unmapped register word and a read of an
unmapped word now end with the AHB-Lite ERROR response, on 14 spare cells of
the 1.1 top, with its base layers, outline, pins, port budgets and clock
tree unchanged ([runs/eco_1_2.rst](runs/eco_1_2.rst),
[runs/release_1_2.rst](runs/release_1_2.rst)).

Since then the 1.2 patches of [eco/](eco/) have been applied to `rtl/` and
`tb/` (commit cb7e1e5), both testbenches have been made stronger, and the
causes that release 1.3 will fix have been found in routed trials. Release
1.2 still builds from these sources. The ECO's start, the 1.1 top, is
synthesized from a copy of `rtl/` with the RTL patch reversed, which must
equal the committed digests of the 1.1 RTL files, and the ECO's reference
netlist is synthesized from `rtl/` itself. `make signoff THREADS=8
SIGNOFF_JOBS=8` in a clean checkout of commit 4cdc737 gave SIGNOFF PASS on
the slice (s21) and on the ECO's configuration (e6), every own check passing (52 passed, 0 failed), and final
DEFs of the slice, the 1.1 start and the ECO equal byte for byte to those
of the reference run made before the fold (commit 7fc91dd, s19 and e4),
which equal the release run's ([runs/sources_1_2.rst](runs/sources_1_2.rst)).
Once release 1.3 changes `rtl/`, release 1.2 is built from the last commit
before that change. The figures below come from the release run of
commit dbd20b5 unless the last column says otherwise. The runs are in
[runs/](runs/README.rst).

Release 1.1 is the release run of commit 6e211af (slice s17, top r23,
[runs/release_1_1.rst](runs/release_1_1.rst)). Its top is the ECO's start,
and `make signoff` builds it in the same run as `build/top/`, checked
against the committed fingerprint of the 1.1 release before the ECO edits
it. `make signoff-top` now runs the start's configuration without the
function checks, since the testbench is 1.2's and fails on the 1.1 RTL by
design. A clean checkout of commit 6e211af with `make signoff THREADS=8
SIGNOFF_JOBS=8` rebuilds release 1.1 as it was released, and commit
e055260 release 1.0; neither rebuild was repeated in this work.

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

## Sources and bench at 1.2

The benches as they stand here become the bench lock of release 1.3. No
test, check, stimulus, expected value or watchdog of the 1.2 benches was
dropped or loosened (`make bench-messages` holds the 162 failure messages
of the 1.2 benches), and every mutant that the 1.2 draw caught is still
caught. Mutant figures are caught of 30 over all modules and of 20 in
control logic, with the survivors after them.

| bench | 1.2 | now | from |
|---|---|---|---|
| slice, default draw | 29, 19 (9, 106) | 30, 19 (106) | [runs/slice_mutants.rst](runs/slice_mutants.rst) |
| slice, seed 2 | 29, 17 (28, 90, 98, 110) | 30, 18 (98, 110) | same |
| slice, seed 3 | 28, 19 (3, 16, 106) | 30, 20 | same |
| slice lines / branches | 354 / 130 of 354 / 130 | 354 / 130 of 354 / 130 | slice sign-off |
| top, default draw | 28, 20 (5, 29) | 30, 20 | [runs/top_mutants.rst](runs/top_mutants.rst), acceptance run |
| top, seed 2 | 26, 16 (8 survivors) | 27, 16 (7 survivors, bench of c33bb24) | same |
| top, seed 3 | 21, 14 (15 survivors), under the bar of 26 | 26, 15 (9 survivors) | same |
| top, `--seed 1` | not drawn | 24, 15 (11 survivors), under the bar of 26 | same |
| top lines / branches | 741 of 745 (99.46%) / 262 of 265 (98.87%) | 741 of 745 / 263 of 265 (99.25%) | e3, acceptance run |
| top core cycles, twelve runs (budget 290,000) | 231,488 | 277,232 | [runs/top_bench_time.rst](runs/top_bench_time.rst) |
| SRAM clocked with its chip enable low | not seen by a bench | fails the run (`VDTLB_SRAM_CLOCK_CHECK`) | testbench notes of the slice |

The slice rows "seed 1" are the sign-off's default draw. Slice mutants 106
(default draw) and 98 (seed 2) are proved to change no output (`make
formal-mutant-106`, `make formal-mutant-98`). At the top, `--seed 1` draws
other mutants than the default; that draw was made once, at the end, and
fails the sign-off's bar with survivors that were not analysed. The top's
other survivors are in the record with the reason for each. The DRC windows were
drawn twice more at each level on the 1.2 layouts (seeds 2 and 3), with no
judged violation. Over the three draws the deck has seen 87 of the slice's
238 windows and about 880 of the top's 2,208
([runs/drc_draws.rst](runs/drc_draws.rst)). The hand-off timing check now
compares the TT view as well, and each data edge of each port.

## Causes for the 1.3 respin

Each cause was traced on the release 1.2 databases and tried in trials that
run from `flow/trials/` in build folders of their own, routed and extracted
where the figure needs it. The released flow is unchanged.

| cause | found | change proposed for 1.3 | trial figure |
|---|---|---|---|
| flat clock skew, 77.7 ps at SS (34.0 at 1.0) | the tree builder balances the top flops against each slice's latest register, double-spaced trunks jog in the west spine, gated branches pad their neighbours | centred slice views for the builder, default clock spacing, a 15 ps builder limit, a routed Vt trim | 37.9 ps (ae5, routed), against the aim of 40 ps; hold buffers rise to 1,376 |
| slice IR drop, 0.51% (0.36% at 1.0) | one SLVT clock buffer at a row end beside a macro, 3.9 um of rail past the last M5 strap | short M5 straps inside row ends that run over half a pitch past their last strap | 0.30% (T4, rebuilt through finish, sign-off `ir`) |
| full adder arc on port paths | the request buffers' occupancy adders put `rx_req_valid` and `tx_req_valid` through FAx1's CON to SN arc, which the view writer drops | bar FAx1 in the top's synthesis and drop the view correction | views pass the hand-off check with no correction (fa2, routed); fa2 misses setup by 2.0 ps at SS on a port path without an adder |
| what limits the clock | the top's dispatch path (slice hash, grant, credit adders); SRAM reads into the bank state; port budgets at the slice | for 769 ps: SLVT on about 1,015 cells, and registering the hit way and the request buffer's slice number in the RTL | the block would meet about 813 ps now (estimate on the routed databases) |
| top placed cells, 17,562 | the route stage's edge repair over the slices adds about 1,900 buffers that no limit asks for; 164 inputs take a second buffer | edge repair off, input buffers at their pins | 15,544 placed cells, 356 hold buffers (e1, routed) |

The records are [runs/cause_clock_skew.rst](runs/cause_clock_skew.rst),
[runs/cause_slice_ir.rst](runs/cause_slice_ir.rst),
[runs/cause_full_adder_arc.rst](runs/cause_full_adder_arc.rst),
[runs/cause_clock_limit.rst](runs/cause_clock_limit.rst) and
[runs/cause_top_cells.rst](runs/cause_top_cells.rst). No trial was signed
off as a whole.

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
- The 1.2 change in the sources. `rtl/` and `tb/` hold the 1.2 function, and
  release 1.2 still builds from them with the same final DEFs as released
  (acceptance run of commit 4cdc737 against the reference run of commit
  7fc91dd, [runs/sources_1_2.rst](runs/sources_1_2.rst)). The 1.1 start's
  sources are checked against their digests (`make start-rtl-check`), and
  the three final DEFs against theirs (`make release-digests`), each with a
  fault case.
- The change of function: a write to a read-only or unmapped word and a
  read of an unmapped word end with ERROR (interface specification, section
  AHB-Lite port; the decode in the specification). The testbench fails on
  the 1.1 RTL (`make eco-bench-fault`).
- The metal-only ECO: 14 spare cells and one cut, 30 nets rerouted and no
  cell added, removed, moved or resized, proved by `equiv` against the
  synthesized 1.2 RTL and by `rtl`. The port registers' mean clock arrival
  moved by 0.06 ps (`clk_core`) and 0.20 ps (`clk_fab`) at SS, inside the
  ECO's goal of 1 ps.
- The benches for the 1.3 lock: every seed-1 mutant at both levels caught
  or proved (slice 106), the SRAM clock check in the models, the top's
  twelve runs within the cycle budget, and every 1.2 failure message
  present (section Sources and bench at 1.2).
- The hand-off timing check passes at every port edge at SS, TT and FF.
  The layout tool's view writer drops the full adder's arc between two
  outputs, so the view step corrects the written tables
  ([tools/README.rst](tools/README.rst)). The LEF equals that of 1.1.
- The causes for the 1.3 respin, each with its record and trial (section
  Causes for the 1.3 respin).
- From 1.1 and before: the slice's SRAM clock gates (32.89 mW against 49.13
  mW at 1.0), the spare cells, the frozen outline, pins and port budgets,
  and the RTL freeze at commit 42b0458 with the changes listed in
  [runs/rtl_freeze.rst](runs/rtl_freeze.rst).

Open:
- The top's `--seed 1` mutant draw catches 24 of 30 on the landed bench,
  under the sign-off's bar of 26, and its survivors were not analysed. The
  seed-2 and seed-3 draws pass their bars and leave 7 and 9 survivors. The
  record gives each analysed survivor's reason; some are reachable by short
  tests that were not written, and none of the ones argued to change no
  output at the top was proved. This bench becomes the lock of release
  1.3 with these findings.
- The top has 17,562 placed cells against the aim of 16,500, 3,575 slice
  crossing repeaters against 3,500, and 501 hold buffers in front of the
  fill and invalidation inputs (aim 300) and 155 on scan shift paths (aim
  100). The flat clock skew is 77.7 ps at SS (limit 100 ps, aim 40 ps), and
  the slice's IR drop 0.51%. Release 1.3 takes the changes that the cause
  records propose, and the trials show that the skew change and the cell
  changes conflict in hold buffers (1,376 together).
- The layout scripts still pass two options that only the layout tool has
  (`-max_skew` and `-max_slew` of the tree builder in `flow/top/5_cts.tcl`,
  and the extraction's `-for_timing` in `flow/top/6_route.tcl`) outside
  `tools/`. The released flow is frozen here, so they move into hooks with
  release 1.3. The top's ECO round (`flow/top/8_eco.tcl`) stops when an
  output port is among the capture hold endpoints, which no release build
  has met and two trials did; the fix is in the trial's copy.
- DRC at each level is the sign-off tool's sample of windows; three draws
  have covered about 40% of each level.
- The top bench took 26.0 s in the release run of 1.2. With the new cases
  its twelve runs take 277,232 core cycles (budget 290,000) and took 32.4 s
  on a shared machine; they were not timed on an idle one.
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
| `bash .ci/run` | the test command: the installed tools, sign-off function checks of the slice and of the top (once, in the ECO's configuration `signoff/vdtlb_top_eco.toml`), the top bench's cycle budget and 1.2 message list, the slice flow through global placement with equivalence, early sign-off of both levels, the SRAM gate and SRAM clock checks, the 1.1 start's source digests, and the project's floorplan, scan, reset and walk-order checks, each with its fault case; ends with `N passed, N failed` (25 passed, 0 failed in 29 minutes in a clean clone of commit d89ff84, whose code is that of 4cdc737, with an empty HOME and `THREADS=3`, beside the acceptance run; the top's function run takes 19 minutes of it) |
| `make handoff` | the slice and the 1.1 top to GDS with the slice's LEF and Liberty views, the ECO (`make eco`), then the hand-off folders `build/handoff/vdtlb_slice/` and `build/handoff/vdtlb_top/` (GDS, LEF, SS/TT/FF Liberty, netlist, SPEF, func and shift SDC and the top's capture SDC, database and DEF; [flow/top/README.rst](flow/top/README.rst#hand-off-views)) |
| `make handoff-check handoff-check-fault` | the hand-off LEF read into a fresh floorplan, and the top's Liberty timed in a wrapper against the top's own timing, each with a broken copy that must fail |
| `make signoff` | `make handoff`, then a whole sign-off run with `--release` (nothing may be pending) of the slice and of the ECO's configuration, and the project's own checks (`make own-checks`, each verdict in `build/checks/verdicts.txt`), each with its fault cases; `THREADS` sets the layout's threads and `SIGNOFF_JOBS` the sign-off's. The release runs at `THREADS=8`, the count at which the 1.1 top was built and fingerprinted |
| `make signoff-top` | the 1.1 top, the ECO's start, in its own configuration without the function checks (SIGNOFF PARTIAL by design: the testbench is 1.2's) |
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
