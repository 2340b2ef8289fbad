# Valley-DTLB

Valley-DTLB is the shared device TLB of an 800G SR-IOV SmartNIC. It
translates the virtual pages of the receive and transmit DMA engines into
physical pages, two lookups per cycle at 1.2 GHz, takes fills and
invalidations from the host interface unit, and is configured over AHB-Lite.
Eight identical slices, each a hardened partition with four 256x128 and two
64x256 SRAMs, hold the translations, and the top level hashes every request
to its slice. It is built in ASAP7.

![Routed top level: eight slices in two rows around the spine](doc/images/top_final.png)

**Status: not signed off at this commit.** The last SIGNOFF PASS of both
levels is the release run of commit b2e7d96 (slice s11, top r14). Since then
the top has a fixed pin plan, a stronger supply mesh, a 10 ps hold margin in
its routed repair and ECO round, and a shift-mode constraint on
`rst_core_n`, and the slice outline and pins are fixed by numbers in its
floorplan. The slice rebuilt to the same layout and passed a whole sign-off
run (s12). The rebuilt top has passed only partial sign-off runs (r15:
timing, clocks, power and IR drop; r16: bench, size, placement, routing,
power, timing, exceptions and crossings), so its DRC, LVS, equivalence,
gate-level, coverage and mutant checks have not been run on this layout,
and no release run was made. Figures marked r15 or r16 come from those
partial runs at commit 7b0cc8c. The runs are in [runs/](runs/README.rst).

## Targets

Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with 5% OCV, 25
ps setup and 10 ps hold uncertainty. Paths through the SRAMs rest on their
typical-only views, and power and IR drop on their stated power, so those
figures are estimates.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup, slice | 833 ps | +7.9 ps | slice sign-off, whole run (s10, s11) |
| core clock, setup, top | 833 ps | +41.7 ps | top sign-off, partial run (r15, r16) |
| core clock, setup, flat | 833 ps | +7.3 ps | own flat timing, both levels extracted |
| hold at FF, slice / top | 0 | +7.9 / +10.7 ps | slice whole run (s12), top partial run (r15, r16) |
| hold at FF, flat | 0 | +1.1 ps on the r14 layout; not measured on the rebuilt top | own flat timing |
| DMA ports in / out | 300 / 330 ps | met | SDC budgets, top sign-off (r13) |
| fill and invalidation in / out | 450 / 420 ps | met | SDC budgets, top sign-off (r13) |
| AHB-Lite in / out | 1.0 ns | met | SDC budgets, top sign-off (r13) |
| clock insertion, flat | 590 ps | 394.1 ps | own clock-tree check |
| clock skew, flat | 100 ps | 40.5 ps | own clock-tree check |
| SLVT share, both levels | 32% | 17.73% | own SLVT count |
| static IR drop, slice | 1% (of 3%) | 0.36% | slice sign-off (s10) |
| static IR drop, top | 2% (of 3%) | 1.43% (VSS) at the 50 um bumps, each slice at 49.1 mW | top sign-off, partial run (r15) |
| lookup latency | 9 cycles | 7 | top bench, `+test=workload` |
| peak throughput | 2,000 per kcycle | 2,000 | top bench, `+test=workload` |
| sustained throughput | 1,750 per kcycle | 1,861 | top bench, `+test=workload` |
| invalidation at full load | 1,024 cycles | 806 | top bench, `+test=workload` |
| slice size | about 22,000 cells, 6 SRAMs | 21,924 synthesized, 25,700 placed | slice sign-off (s10) |
| top size, planned | about 15,000 cells | 9,282 synthesized | top sign-off (r16) |
| top size, corrected | about 9,300 cells | 9,282 synthesized, 20,520 placed | top sign-off (r16); count by unit in the specification |
| SRAMs | 48 | 48 | |
| outline | about 2.2:1 | 683.9 x 317.5 um (2.15:1) | top floorplan |
| slice utilization | 54% at the start | 54.0% at the floorplan, 55.0% placed, 55.4% routed | own floorplan check; slice sign-off (s10) |

`GB_ENTRIES` is 16, which brings the slice nearest its planned size
([runs/gb_entries.rst](runs/gb_entries.rst)).

## What is closed and what is open

Closed:
- The slice: a whole sign-off run with SIGNOFF PASS (bench, 100% line and
  branch coverage, 30 of 30 and 19 of 20 mutants, gate-level simulation,
  equivalence with the synthesized netlist and with the RTL, crossings,
  timing at every corner and mode, placement, routing, grid, power, IR drop,
  DRC and LVS).
- The top: a whole sign-off run with SIGNOFF PASS (bench, coverage of 99.5%
  of lines and 98.8% of branches, 30 of 30 and 20 of 20 mutants, gate-level
  simulation, equivalence, crossings, timing, placement, routing, grid,
  power and IR drop with the slices' own power, DRC on the sampled windows,
  LVS, the levels check against the slice's run, and the workload goals).
- The project's own checks: flat timing, flat clock insertion and skew, SLVT
  share, scan flush through all 18 chains, the floorplan and scan targets,
  a four-state simulation in which no control output is unknown after
  reset, and the order of walk starts and fills at every slice's pins.
  Each is seen to fail on a broken input. The placed slice is proved equal
  to its RTL.
- Murphi models of the message order and of the slice pipeline, with the
  slice's slot-request rule, and 14 variants that each lose one rule or
  tighten one bound and give the expected counterexample.
- RTL freeze at commit 42b0458, with one change since for a sign-off report
  (the reset bypass, commit c55bfa6; [runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

Open:
- The rebuilt top has no whole sign-off run and no release run (see the
  status above). Release 1.0 was not made.
- Flat timing, the flat clock tree, the SLVT share and the scan flush were
  not rerun on the rebuilt top. Flat hold was +1.1 ps on the r14 layout.
- DRC at the top is the sign-off tool's sample of 442 of the die's 2,208
  windows; the rest of the die was not checked.
- The slice's one surviving control mutant (#106) changes no slice output.
  Our own property checks prove this (`make formal-mutant-106`,
  [runs/slice_mutant_106.rst](runs/slice_mutant_106.rst)), but the sign-off
  tool's proof gives up, so it stays a survivor.
- The top bench's twelve runs take about 27 to 32 s against the 40 s that the
  sign-off allows; the 25 s aimed at was not reached
  ([runs/top_bench_time.rst](runs/top_bench_time.rst)).
- The integration notes (doc/integration.rst) are not written.
- Paths from `rst_core_n` through the reset bypass in capture are timed in
  neither sign-off mode ([runs/timing_exceptions.rst](runs/timing_exceptions.rst)).

## Building

The RTL is SystemVerilog, built by synthesis and then the team's own Tcl
stages. The tools, their versions and which one runs each step are in
[tools/README.rst](tools/README.rst). The machine's `signoff` command is the
project's sign-off and must be installed; only its SIGNOFF PASS is a
sign-off.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: sign-off function checks of both levels, both flows with equivalence of the placed slice, early sign-off of both levels, and the project's floorplan, scan, reset and walk-order checks; ends with `N passed, N failed` |
| `make handoff` | both levels to GDS with the slice's LEF and Liberty views, then the hand-off folders `build/handoff/vdtlb_slice/` and `build/handoff/vdtlb_top/` (GDS, LEF, SS/TT/FF Liberty, netlist, SPEF, func and shift SDC, database and DEF; [flow/top/README.rst](flow/top/README.rst#hand-off-views)) |
| `make handoff-check handoff-check-fault` | the hand-off LEF read into a fresh floorplan, and the top's Liberty timed in a wrapper against the top's own timing, each with a broken copy that must fail |
| `make signoff` | `make handoff`, then a whole sign-off run of each level and the project's own checks |
| `make flat-timing clock-tree slvt-share scan-flush` | the project's own measurements on the routed levels |
| `make order-check xcheck` | the walk-order check at the slice pins and the four-state reset check, each with a `-fault` case |
| `make layout-images` | the pictures in `doc/images`, drawn from the final DEF of each level |
| `make model` | the Murphi models of the ordering (outside CI; needs the `rumur` package) |

`build/` is a work folder and is never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): the design as built.
- [doc/interface.rst](doc/interface.rst): ports, registers, and the outcome of requests that meet.
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run that covers each.
- [doc/model_check.rst](doc/model_check.rst): what the Murphi models check and found.
- [flow/slice/README.rst](flow/slice/README.rst), [flow/top/README.rst](flow/top/README.rst): the floorplans and stages.
- [checks/README.rst](checks/README.rst): the project's own checks.
- [runs/](runs/README.rst): the table of runs and a record of each that decided something.
- [doc/images/slice_final.png](doc/images/slice_final.png): the routed slice.
