# Valley-DTLB

Valley-DTLB is the shared device TLB of an 800G SR-IOV SmartNIC. It
translates the virtual pages of the receive and transmit DMA engines into
physical pages, two lookups per cycle at 1.2 GHz, takes fills and
invalidations from the host interface unit, and is configured over AHB-Lite.
Eight identical slices, each a hardened partition with four 256x128 and two
64x256 SRAMs, hold the translations, and the top level hashes every request
to its slice. It is built in ASAP7.

![Routed top level: eight slices in two rows around the spine](doc/images/top_final.png)

**Release 1.0, signed off.** The release run of commit e055260 gave SIGNOFF
PASS at both levels with `signoff run --release` (slice s15, top r21), and
every own check passed with each fault case failing. It was `make signoff`
in a clean checkout, which rebuilt both levels to the same DEFs as the
build of the whole top run r20. The commits since 473eee6 add the top's
capture mode and the one hold buffer that it called for. The release
runs before (s13 and r18 at commit 0bd433e, s14 and r19 at commit 473eee6)
had the same slice and, but for that buffer, the same top. The figures
below come from the run of commit e055260 unless the last column says
otherwise. The runs are in [runs/](runs/README.rst), and the release in
[runs/release_1_0.rst](runs/release_1_0.rst).

## Targets

Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with 5% OCV, 25
ps setup and 10 ps hold uncertainty. Paths through the SRAMs rest on their
typical-only views, and power and IR drop on their stated power, so those
figures are estimates.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup, slice | 833 ps | +7.9 ps | slice sign-off (s15) |
| core clock, setup, top | 833 ps | +41.7 ps | top sign-off (r21) |
| core clock, setup, flat | 833 ps | +33.8 ps | own flat timing, both levels extracted |
| hold at FF, slice / top | 0 | +7.9 / +10.7 ps, the top in each of its three modes | slice sign-off (s15), top sign-off (r21) |
| hold at FF, flat | 0 | +8.2 ps | own flat timing |
| DMA ports in / out | 300 / 330 ps | met: in +53.8 / +22.4 ps, out +96.1 / +107.0 ps (setup / hold) | SDC budgets, top sign-off (r21) |
| fill and invalidation in / out | 450 / 420 ps | met: in +42.7 / +28.7 ps, out +106.7 / +68.1 ps | SDC budgets, top sign-off (r21) |
| AHB-Lite in / out | 1.0 ns | met: in +574.5 / +18.6 ps, out +614.0 / +98.9 ps | SDC budgets, top sign-off (r21) |
| clock insertion, flat | 590 ps | 377.4 ps at SS, 248.5 ps at FF | own clock-tree check |
| clock skew, flat | 100 ps | 34.0 ps at SS, 21.1 ps at FF | own clock-tree check |
| SLVT share, both levels | 32% | 17.16% | own SLVT count |
| static IR drop, slice | 1% (of 3%) | 0.36% | slice sign-off (s15) |
| static IR drop, top | 2% (of 3%) | 1.43% (VSS), 1.12% (VDD), at the 50 um bumps, each slice at 49.1 mW | top sign-off (r21) |
| lookup latency | 9 cycles | 7 | top bench, `+test=workload` (r21) |
| peak throughput | 2,000 per kcycle | 2,000 | top bench, `+test=workload` (r21) |
| sustained throughput | 1,750 per kcycle | 1,861 | top bench, `+test=workload` (r21) |
| invalidation at full load | 1,024 cycles | 806 | top bench, `+test=workload` (r21) |
| slice size | about 22,000 cells, 6 SRAMs | 21,924 synthesized, 25,700 placed | slice sign-off (s15) |
| top size, planned | about 15,000 cells | 9,282 synthesized | top sign-off (r21) |
| top size, corrected | about 9,300 cells | 9,282 synthesized, 20,521 placed | top sign-off (r21); count by unit in the specification |
| SRAMs | 48 | 48 | |
| outline, top | 217,140 um2, about 2.2:1 | 683.856 x 317.520 um, 217,138 um2 (2.15:1) | top sign-off (r21) |
| outline, slice | 22,661 um2 | 162.648 x 139.320 um, 22,660 um2 | slice sign-off (s15) |
| slice utilization | 54% at the start | 54.0% at the floorplan, 55.0% placed, 55.4% routed | own floorplan check; slice sign-off (s15) |

`GB_ENTRIES` is 16, which brings the slice nearest its planned size
([runs/gb_entries.rst](runs/gb_entries.rst)). The top's planned size was
corrected from 15,000 to about 9,300 cells after synthesis, because the
plan's figure had no breakdown and the top holds mostly storage with
shallow control; the specification gives the count by unit. The port
figures are the worst slack of each interface in the release run's timing
reports, as listed in the integration notes (section Port timing).

## What is closed and what is open

Closed:
- Both levels: a release run (`make signoff` in a clean checkout, `signoff
  run --release`) with SIGNOFF PASS. The slice: bench, 100% line and branch
  coverage, 30 of 30 and 19 of 20 mutants, gate-level simulation,
  equivalence with the synthesized netlist and with the RTL, crossings,
  timing at every corner and mode, placement, routing, grid, power, IR drop,
  DRC on the sampled windows and LVS. The top: bench, coverage of 99.5% of
  lines and 98.8% of branches, 30 of 30 and 20 of 20 mutants, gate-level
  simulation, equivalence, crossings, timing, placement, routing, grid,
  power and IR drop with the slices' own power, DRC on the sampled windows,
  LVS, the levels check against the slice's run, and the workload goals.
- The frozen outline (both levels' `die_area_um2` goals), the slice outline
  and pins written into its floorplan as numbers, and the top's pin plan
  (`flow/top/pin_plan.txt`), each held by the floorplan check with a fault
  case.
- Hold margin: +10.7 ps at the top and +7.9 ps in the slice in sign-off,
  +8.2 ps flat, against an aim of +5 ps. IR drop at the top: 1.43%, against
  an aim of 1.8%.
- Capture mode at the top (`scan_en` low, `test_mode` high, 10 ns), in which
  `rst_core_n` passes the reset bypass as a clocked input. Its first timing
  read +3.5 ps of hold into the first synchronizer stage, which the ECO
  round now buffers
  ([runs/timing_exceptions.rst](runs/timing_exceptions.rst)).
- The project's own checks: flat timing with the worst crossing of each
  slice port group, flat clock insertion and skew at SS and FF, SLVT share,
  scan flush through all 18 chains, the floorplan and scan targets, a
  four-state simulation in which no control output is unknown after reset,
  the order of walk starts and fills at every slice's pins, the placed
  slice proved equal to its RTL, the hand-off views read back as a user
  would, and the property checks of slice mutant 106. Each is seen to fail
  on a broken input.
- Hand-off: `make handoff` writes GDS, LEF, SS/TT/FF Liberty, netlist, SPEF,
  SDC of each mode and the database of both levels, and the integration
  notes ([doc/integration.rst](doc/integration.rst)) give the outline, pin
  plan, power, clocks, port timing, resets, scan and the views.
- Murphi models of the message order and of the slice pipeline, with the
  slice's slot-request rule, and 14 variants that each lose one rule or
  tighten one bound and give the expected counterexample.
- RTL freeze at commit 42b0458, with one change since for a sign-off report
  (the reset bypass, commit c55bfa6; [runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

Open:
- DRC at each level is the sign-off tool's sample: 442 of the top die's
  2,208 windows and 48 of the slice's 238 in a run. Four more draws at the
  top and one at the slice also passed. The top's five draws cover about
  1,000 windows by our own count, and were made on the layout of commit
  473eee6, before the capture hold buffer, so about half of the die was
  not checked ([runs/release_1_0.rst](runs/release_1_0.rst)).
- The slice's one surviving control mutant (#106) changes no slice output.
  Our own property checks prove this (`make formal-mutant-106`,
  [runs/slice_mutant_106.rst](runs/slice_mutant_106.rst)), but the sign-off
  tool's proof gives up, so it stays a survivor.
- The top bench's twelve runs take about 32 s against the 40 s that the
  sign-off allows; the 25 s aimed at was not reached
  ([runs/top_bench_time.rst](runs/top_bench_time.rst)).
- Flat timing now runs in the layout tool, whose port reference register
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
| `bash .ci/run` | the test command: the installed tools, sign-off function checks of both levels, both flows with equivalence of the placed slice, early sign-off of both levels, and the project's floorplan, scan, reset and walk-order checks; ends with `N passed, N failed` |
| `make handoff` | both levels to GDS with the slice's LEF and Liberty views, then the hand-off folders `build/handoff/vdtlb_slice/` and `build/handoff/vdtlb_top/` (GDS, LEF, SS/TT/FF Liberty, netlist, SPEF, func and shift SDC and the top's capture SDC, database and DEF; [flow/top/README.rst](flow/top/README.rst#hand-off-views)) |
| `make handoff-check handoff-check-fault` | the hand-off LEF read into a fresh floorplan, and the top's Liberty timed in a wrapper against the top's own timing, each with a broken copy that must fail |
| `make signoff` | `make handoff`, then a whole sign-off run of each level with `--release` (nothing may be pending) and the project's own checks (`make own-checks`), each with its fault cases; `THREADS` sets the layout's threads and `SIGNOFF_JOBS` the sign-off's |
| `make flat-timing clock-tree slvt-share scan-flush` | the project's own measurements on the routed levels |
| `make order-check xcheck` | the walk-order check at the slice pins and the four-state reset check, each with a `-fault` case |
| `make layout-images` | the pictures in `doc/images`, drawn from the final DEF of each level |
| `make model` | the Murphi models of the ordering (outside CI; needs the `rumur` package) |

`build/` is a work folder and is never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): the design as built.
- [doc/interface.rst](doc/interface.rst): ports, registers, and the outcome of requests that meet.
- [doc/integration.rst](doc/integration.rst): outline, pin plan, power, clocks, port timing, resets, scan and the hand-off views, for chip integration.
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run that covers each.
- [doc/model_check.rst](doc/model_check.rst): what the Murphi models check and found.
- [flow/slice/README.rst](flow/slice/README.rst), [flow/top/README.rst](flow/top/README.rst): the floorplans and stages.
- [checks/README.rst](checks/README.rst): the project's own checks.
- [runs/](runs/README.rst): the table of runs and a record of each that decided something.
- [doc/images/slice_final.png](doc/images/slice_final.png): the routed slice.
