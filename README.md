# Valley-DTLB

Valley-DTLB is the shared device TLB of an 800G SR-IOV SmartNIC. It
translates the virtual pages of the receive and transmit DMA engines into
physical pages, two lookups per cycle at 1.2 GHz, takes fills and
invalidations from the host interface unit, and is configured over AHB-Lite.
Eight identical slices, each a hardened partition with four 256x128 and two
64x256 SRAMs, hold the translations, and the top level hashes every request
to its slice. It is built in ASAP7.

![Routed top level: eight slices in two rows around the spine](doc/images/top_final.png)

**Current layouts, signed off.** `make signoff THREADS=8 SIGNOFF_JOBS=8` in
a clean clone of commit 5869ba3 rebuilt both levels from the sources and
gave SIGNOFF PASS with `signoff run --release` on the slice (s25) and on the
top (r28), with every own check passing (47 passed, 0 failed), in 130
minutes. These are the layouts of release 1.3 with one change of the flow:
the top's final round now keeps its hold margins in the capture mode too,
17 ps at endpoints reached from input ports and 12 ps elsewhere, which adds
five hold buffers, two of them at the core reset synchronizer
([runs/top_capture_hold.rst](runs/top_capture_hold.rst)). The slice's final
DEF equals that of release 1.3, and the digests of both final DEFs are in
`runs/layouts.sha256`. The figures below come from this run (slice s25, top
r28) and its own checks, unless the last column says otherwise. The runs
are in [runs/](runs/README.rst).

**Release 1.3, signed off.** `make signoff THREADS=8 SIGNOFF_JOBS=8` in a
clean clone of commit ff3cfee rebuilt both levels from the sources and gave
SIGNOFF PASS with `signoff run --release` on the slice (s23) and on the top
(r25), with every own check passing (43 passed, 0 failed, each fault case failing
as it must), in 64 minutes. Release 1.3 is a
full-layer respin of both levels for area and power. The function, the
testbench, the outline, the pins, the port budgets and the limits are those
of release 1.2. The top is synthesized without the full adder, whose arc
between two outputs the timing views could not carry, the layout tool's
repair of edges over the slices is off after placement, every input buffer
stands at its pin, and the route, finish and final rounds read the port
budgets on the extracted clock tree. The slice feeds its rail ends with
short M5 straps and keeps 10 ps of hold
([runs/release_1_3.rst](runs/release_1_3.rst)). The first whole build of
this combination (slice s22, top r24) was recorded before the release run
(commit 6b7a9f2).

**Bench for the 1.3 GHz grade.** The testbenches of both levels were then
extended for release 1.4, a 1.3 GHz grade (769 ps) that will be judged by
them: cases for the mutant survivors of the sign-off's draws, the timing
cases that a faster pipeline leans on, and the top bench's cycle budget at
both periods ([runs/bench_1_4.rst](runs/bench_1_4.rst)). `rtl/`, the
constraints, the flow and the layouts are those of release 1.3.
`make signoff THREADS=8 SIGNOFF_JOBS=8` in a clean clone of commit cb077b3
rebuilt both layouts with final DEFs equal to `runs/release_1_3.sha256` and
gave SIGNOFF PASS with `--release` on the slice (s24) and on the top (r26),
with every own check passing (47 passed, 0 failed), in 106 minutes. The
layouts' figures are those of s23 and r25. Between ff3cfee and cb077b3 only
the testbenches, their own checks, documents and the top picture's legend
changed, and the commits after cb077b3 change documents only.

Earlier releases are built from their own commits, with the same command:
release 1.2 (the metal-only ECO on the 1.1 top, slice s18 and ECO e3) from
commit a49976b, release 1.1 from commit 6e211af and release 1.0 from commit
e055260. None of these rebuilds was repeated for 1.3.

## Targets

Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with 5% OCV, 25
ps setup and 10 ps hold uncertainty. Paths through the SRAMs rest on their
typical-only views, and power and IR drop on their stated power, so those
figures are estimates.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup, slice | 833 ps | +16.1 ps | slice sign-off (s25) |
| core clock, setup, top | 833 ps | +29.1 ps | top sign-off (r28) |
| core clock, setup, flat | 833 ps | +29.0 ps | own flat timing, both levels extracted |
| hold at FF, slice / top | 0 | +12.0 / +14.1 ps, the top in each of its three modes | slice (s25) and top (r28) sign-off |
| hold at FF, flat | 0 | +10.1 ps, in each of the three modes | own flat timing |
| DMA ports in / out | 300 / 330 ps | met, see the integration notes | SDC budgets, top sign-off (r28) |
| fill and invalidation in / out | 450 / 420 ps | met, see the integration notes | SDC budgets, top sign-off (r28) |
| AHB-Lite in / out | 1.0 ns | met, see the integration notes | SDC budgets, top sign-off (r28) |
| clock insertion, flat | 590 ps | 404.6 ps at SS, 263.5 ps at FF | own clock-tree check |
| clock skew, flat | 100 ps | 63.1 ps at SS, 29.3 ps at FF | own clock-tree check |
| SLVT share, both levels | 32% | 13.16% | own SLVT count |
| static IR drop, slice | 1% (of 3%) | 0.33% (VDD), 0.26% (VSS) | slice sign-off (s25) |
| static IR drop, top | 2% (of 3%) | 0.96% (VSS), 0.75% (VDD), at the 50 um bumps, each slice at 32.9 mW | top sign-off (r28) |
| lookup latency | 9 cycles | 7 | top bench, `+test=workload` (r28) |
| peak throughput | 2,000 per kcycle | 2,000 | top bench, `+test=workload` (r28) |
| sustained throughput | 1,750 per kcycle | 1,861 | top bench, `+test=workload` (r28) |
| invalidation at full load | 1,024 cycles | 795 | top bench, `+test=workload` (r28) |
| slice size | about 22,000 cells, 6 SRAMs | 22,568 synthesized, 27,270 placed | slice sign-off (s25) |
| top size, planned | about 15,000 cells | 9,391 synthesized | top sign-off (r28) |
| top size, corrected | about 9,300 cells | 9,391 synthesized, 15,937 placed | top sign-off (r28); count by unit in the specification |
| SRAMs | 48 | 48 | |
| outline, top | 217,140 um2, about 2.2:1 | 683.856 x 317.520 um, 217,138 um2 (2.15:1) | top sign-off (r28) |
| outline, slice | 22,661 um2 | 162.648 x 139.320 um, 22,660 um2 | slice sign-off (s25) |
| slice utilization | 54% at the start | 54.0% at the floorplan, 55.8% routed | own floorplan check; slice sign-off (s25) |

`GB_ENTRIES` is 16, which brings the slice nearest its planned size
([runs/gb_entries.rst](runs/gb_entries.rst)). The top's planned size was
corrected from 15,000 to about 9,300 cells after synthesis, because the
plan's figure had no breakdown and the top holds mostly storage with
shallow control; the specification gives the count by unit. Barring the
full adder added about 100 cells at 1.3. The port slacks of each interface
are in the integration notes (sections Release 1.3 and After release 1.3).

## Release 1.2 against 1.3

The 1.2 figures are those of the acceptance run of its sources (slice s21,
ECO e6), whose layouts equal the 1.2 release.

| figure | aim for 1.3 | 1.2 (s21, e6) | 1.3 (s23, r25) |
|---|---|---|---|
| top placed cells | 16,500 | 17,562 | 15,932 |
| top hold buffers | 650 | 781 | 840 (missed) |
| top timing repair / slice crossing repeaters | | 2,782 / 3,575 | 1,390 / 3,142 |
| slice placed cells / hold buffers | | 26,890 / 921 | 27,270 / 1,355 |
| setup at SS, slice / top / flat | +15 ps | +16.4 / +26.7 / +16.9 ps | +16.1 / +29.1 / +29.0 ps |
| hold at FF, slice / top / flat | +9 ps | +9.5 / +16.6 / +9.4 ps | +12.0 / +13.3 / +9.3 ps |
| flat skew at SS | 77.7 ps | 77.7 ps | 63.1 ps |
| flat insertion at SS / FF | 590 ps | 414.1 / 267.6 ps | 404.6 / 263.5 ps |
| slice IR drop | 0.35% | 0.51% | 0.33% |
| power, slice / top with slices | 32.89 / 274.35 mW | 32.88 / 274.30 mW | 32.88 / 274.94 mW (top missed) |
| SLVT share, slice / top / both | 32% | 18.26% / 16.6% / 18.13% | 12.51% / 22.05% / 13.16% |
| port registers from their mean, SS | | 30.4 ps | 15.9 ps |
| hand-off views, view minus block | 10 ps | -1.7 to +1.1 ps, corrected | -2.1 to +1.5 ps, as written |
| judged DRC violations (48 / 442 windows) | 0 | 0 | 0 |

Two aims are missed, each for a cause in the release record. Most hold
buffers stand in front of the fill and invalidation inputs, whose hold
check starts from the early arrival of the budget's reference register with
no common path credit. The top's own logic takes 0.6 mW more, with more
upsized and SLVT cells. The first whole build also missed the flat hold
(+8.6 ps), because flat timing counts the port budgets from a mean arrival
over both levels that sits about 7 ps later at FF than the top's own, so
the final round now keeps 17 ps at endpoints reached from input ports, in
the capture mode too since the layouts of s25 and r28.
The flow's slack agrees with sign-off's at the top within 0.2 ps (setup) and
1.5 ps (hold). At the slice the flow's extractor reads setup 6.7 ps worse
than sign-off's.

## Bench

The testbench is that of commit cb077b3, which release 1.4 will be judged
by. Mutant figures are caught of 30 over all modules and of 20 in control
logic. Each draw takes the same mutants on any bench, and every mutant that
the 1.3 bench caught is still caught.

| bench | figure | from |
|---|---|---|
| slice, default draw | 30, 19 (106 survives, proved to change no output) | slice sign-off (s24) |
| slice, seeds 1, 2 and 3 | 30, 19; 30, 18; 30, 20 | [runs/slice_mutants.rst](runs/slice_mutants.rst) |
| slice lines / branches | 354 / 130 of 354 / 130 | slice sign-off (s24) |
| slice core cycles, twelve runs | 305,534 at 0.833 and 0.769 ns (298,549 at 1.3) | same |
| top, default draw | 30, 20 | top sign-off (r26) |
| top, seeds 1, 2, 3 and 4 | 27, 19; 29, 18; 27, 16; 28, 20 (1.3 bench: 24, 15; 28, 17; 26, 15; 25, 20) | [runs/top_mutants.rst](runs/top_mutants.rst) |
| top lines / branches | 741 of 745 (99.46%) / 263 of 265 (99.25%) | top sign-off (r26) |
| top core cycles, twelve runs (budget 290,000) | 282,904 at 0.833 ns, 283,521 at 0.769 ns (1.3: 277,232 and 277,866) | `make bench-budget bench-budget-fast` on r26 |

## What is closed and what is open

Closed:
- The top's final round keeps the same margins in the capture mode as in
  the functional mode, from one settings file for both sessions (commits
  2940e69 and 67303ff, release run s25 and r28): the capture mode's worst
  flat hold rose from +9.3 to +10.1 ps, and `u_core_reset.first_stage`
  from +9.3 to +20.6 ps.
- The interface and the specification give the port rules that had been
  left open or stated loosely: the edge of the uncontended response, the
  fill enable and the way mask against a fill in the fill unit, CTRL's
  unused bits, the turn of RX and TX on each slice, the slice outputs at a
  reset, the first S0 cycle of a fill or walk start, the counts of the slot
  request, the victim move, and bounds on a walk (774 cycles at the slice
  pins) and on a fill (2,400 cycles from its take), derived from the RTL.
- The bench for the 1.3 GHz grade (commit cb077b3): every mutant draw of
  both levels passes both bars, the DR-33 order cases run in every bank of
  the slice bench, the DMA port cases of both ports at the end of the top's
  `reset_fab`, each bench prints how often each timing case is reached, the
  top bench fits 290,000 cycles at 0.833 and 0.769 ns (`make bench-budget
  bench-budget-fast`), the pseudo-LRU sweep's own check was seen to fail by
  itself (`make plru-check-fault`), and the sign-off with the new bench
  (s24, r26) passes on the unchanged 1.3 layouts.
- Release 1.3 with SIGNOFF PASS at both levels and every own check passing
  (release run of commit ff3cfee, s23 and r25; final DEF digests in
  `runs/release_1_3.sha256`), and the first whole build recorded before it
  (s22, r24).
- The fixes of the 1.3 plan: the full adder barred with the views written
  as given and the view step's stop shown on a top with the adder (`make
  view-step-fault`); the edge repair off, the input buffers at their pins
  and the final round's handling of output ports; the budgets read after
  extraction; the slice's rail-end straps, held by the floorplan check with
  a fault case; the slice's 10 ps hold margin; the layout tool's own
  options moved into hooks in `tools/` after a search of `flow/`,
  `constraints/` and `checks/` ([runs/tools_rule_1_3.rst](runs/tools_rule_1_3.rst));
  the spare cells at both levels.
- The cause of T4's SLVT fall: the all-cell sizing of the slice's repair on
  global routes, which swings with where it starts, not the grid
  ([runs/slice_1_3.rst](runs/slice_1_3.rst)).
- The hand-off views from the 1.3 databases, with the top's pins equal to
  1.2's and the port timing of both releases in the integration notes.
- From earlier releases: the 1.2 change of function, the slice's SRAM clock
  gates, the frozen outline, pins and port budgets, and the RTL freeze at
  commit 42b0458 with the changes listed in
  [runs/rtl_freeze.rst](runs/rtl_freeze.rst).

Open:
- Top mutant survivors without a case (record Top bench mutants, section
  Bench for the 1.3 GHz grade): seed 1's 14 (a case expected one more wait
  state than the design gives and was taken out) and 15 (a count of the
  cycles blocked against one in three would catch it at no cost in cycles,
  not written); seed 3's 19 and seed 4's 30 and 4, whose cases fit the
  6,479 cycles left (about 1,400, 2,400 and 5,800) but were not written;
  seed 3's 26 and 30, whose general case needs about 36,000 cycles. The
  others change no output by our reading of the RTL, and only slice mutant
  96 has a proof of that.
- The top bench's generated C++ more than doubled (45.7 to 107.8 MB in its
  largest file), because Verilator unrolls the new cases' loops over slices
  and entries, so each build of the bench takes about ten minutes longer,
  and CI takes about 85 minutes against its aim of 20.
- The walk and fill bounds of the specification were derived by reading the
  RTL. The slice bench measures the walk (774 cycles); no bench case
  measures the fill bound.
- Aims missed at 1.3 (release record): 840 hold buffers at the top against
  650 (845 since s25 and r28), and the top's power 0.6 mW over 1.2. The slice takes 434 more hold
  buffers than at 1.2 for its 10 ps margin.
- No change of the top's clock tree was tried; the 1.1 balance gives 63.1
  ps of flat skew.
- The flow's extraction reads setup 6.7 ps worse than sign-off's at the
  slice, and hold about 2 ps better at the top's fill inputs, which the
  top's 12 ps margin covers.
- DRC at each level is the sign-off tool's sample of windows (48 of 238 at
  the slice, 442 of 2,208 at the top); the draws of 1.2 covered about 40%.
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
| `bash .ci/run` | the test command: the installed tools, sign-off function checks of the slice and of the top, the top bench's cycle budget at 0.833 and 0.769 ns and the 1.2 message list, the pseudo-LRU sweep's fault case, the slice flow through global placement with equivalence, early sign-off of both levels, the SRAM gate and SRAM clock checks, and the project's floorplan, scan, reset and walk-order checks, each with its fault case; ends with `N passed, N failed` (26 passed, 0 failed in 85 minutes in a clean clone of commit 5869ba3 with an empty HOME and `THREADS=3`, beside a whole sign-off of the top; the top's function run takes 70 minutes of it, 19 at 1.3, because the top bench now takes far longer to build) |
| `make handoff` | the slice and the top to GDS with the slice's LEF and Liberty views, then the hand-off folders `build/handoff/vdtlb_slice/` and `build/handoff/vdtlb_top/` (GDS, LEF, SS/TT/FF Liberty, netlist, SPEF, func and shift SDC and the top's capture SDC, database and DEF; [flow/top/README.rst](flow/top/README.rst#hand-off-views)) |
| `make handoff-check handoff-check-fault` | the hand-off LEF read into a fresh floorplan, and the top's Liberty timed in a wrapper against the top's own timing, each with a broken copy that must fail |
| `make signoff` | `make handoff`, then a whole sign-off run with `--release` (nothing may be pending) of the slice and of the top, and the project's own checks (`make own-checks`, each verdict in `build/checks/verdicts.txt`), each with its fault cases; `THREADS` sets the layout's threads and `SIGNOFF_JOBS` the sign-off's. The release runs at `THREADS=8` |
| `make flat-timing clock-tree slvt-share scan-flush` | the project's own measurements on the routed levels |
| `make order-check xcheck xcheck-netlist sram-gate-check` | the walk-order check at the slice pins, the four-state reset check on the RTL and on the routed netlists, and the SRAM gate check on the routed slice, each with a `-fault` case |
| `make view-step-fault` | the top synthesized with the full adder and built to its finish stage, on which the top's view step must stop |
| `make layout-images` | the pictures in `doc/images`, drawn from the final DEF of each level |
| `make model` | the Murphi models of the ordering (outside CI; needs the `rumur` package) |

`build/` is a work folder and is never committed. The digests of the
current layouts' final DEFs are in `runs/layouts.sha256`
(`python3 checks/digests.py --check runs/layouts.sha256`), and those of
release 1.3, built from commit ff3cfee, in `runs/release_1_3.sha256`.

## Documents

- [doc/specification.rst](doc/specification.rst): the design as built.
- [doc/interface.rst](doc/interface.rst): ports, registers, and the outcome of requests that meet.
- [doc/integration.rst](doc/integration.rst): outline, pin plan, power, clocks, port timing, resets, scan and the hand-off views, for chip integration.
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run that covers each.
- [doc/model_check.rst](doc/model_check.rst): what the Murphi models check and found.
- [flow/slice/README.rst](flow/slice/README.rst), [flow/top/README.rst](flow/top/README.rst): the floorplans and the stages.
- [checks/README.rst](checks/README.rst): the project's own checks.
- [runs/](runs/README.rst): the table of runs and a record of each that decided something.
- [doc/images/slice_final.png](doc/images/slice_final.png): the routed slice.
