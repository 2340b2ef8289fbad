# Valley-DTLB

Valley-DTLB is the shared device TLB of an 800G SR-IOV SmartNIC. It
translates the virtual pages of the receive and transmit DMA engines into
physical pages, two lookups per cycle at 1.2 GHz, takes fills and
invalidations from the host interface unit, and is configured over AHB-Lite.
Eight identical slices, each a hardened partition with four 256x128 and two
64x256 SRAMs, hold the translations, and the top level hashes every request
to its slice. It is built in ASAP7.

![Routed top level: eight slices in two rows around the spine](doc/images/top_final.png)

**Status: not signed off.** Both levels are routed to GDS. The slice has a
whole sign-off run with SIGNOFF PASS. The top passes its sign-off timing,
layout, LVS and sampled DRC checks, and the project's own flat checks; its
mutant bars are missed and it has had no whole sign-off run yet. The layout
figures are from the build of commit 53fd4c8 (RTL of 42b0458); later commits
change only documents, CI and the output folder of the measurements. The
runs behind the figures are in [runs/](runs/README.rst).

## Targets

Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with 5% OCV, 25
ps setup and 10 ps hold uncertainty. Paths through the SRAMs rest on their
typical-only views, and power and IR drop on their stated power, so those
figures are estimates.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup, slice | 833 ps | +7.9 ps | slice sign-off, whole run (s9) |
| core clock, setup, top | 833 ps | +16.7 ps | top sign-off, timing group (r9) |
| core clock, setup, flat | 833 ps | +26.4 ps | own flat timing, both levels extracted |
| hold at FF, slice / top / flat | 0 | +7.9 / +4.4 / +5.3 ps | the same three runs |
| DMA ports in / out | 300 / 330 ps | met | SDC budgets, top sign-off (r9) |
| fill and invalidation in / out | 450 / 420 ps | met | SDC budgets, top sign-off (r9) |
| AHB-Lite in / out | 1.0 ns | met | SDC budgets, top sign-off (r9) |
| clock insertion, flat | 590 ps | 379.3 ps | own clock-tree check |
| clock skew, flat | 100 ps | 37.8 ps | own clock-tree check |
| SLVT share, both levels | 32% | 17.44% | own SLVT count |
| static IR drop, slice | 1% (of 3%) | 0.36% | slice sign-off (s9) |
| static IR drop, top | 2% (of 3%) | 0.36% at the 50 um bumps, without the slices' current | IR check alone (r9) |
| lookup latency | 9 cycles | 7 | top bench, `+test=workload` |
| peak throughput | 2,000 per kcycle | 2,000 | top bench, `+test=workload` |
| sustained throughput | 1,750 per kcycle | 1,861 | top bench, `+test=workload` |
| invalidation at full load | 1,024 cycles | 806 | top bench, `+test=workload` |
| slice size | about 22,000 cells, 6 SRAMs | 21,924 synthesized, 25,700 placed | slice sign-off (s9) |
| top size | about 15,000 cells | 9,371 synthesized, 21,700 placed | top synthesis and layout (r8) |
| SRAMs | 48 | 48 | |
| outline | about 2.2:1 | 683.9 x 317.5 um (2.15:1) | top floorplan |
| slice utilization | 54% at the start | 54.0% at the floorplan | slice floorplan |

`GB_ENTRIES` is 16, which brings the slice nearest its planned size
([runs/gb_entries.rst](runs/gb_entries.rst)).

## What is closed and what is open

Closed:
- The slice: a whole sign-off run with SIGNOFF PASS (bench, 100% line and
  branch coverage, 30 of 30 and 19 of 20 mutants, gate-level simulation,
  equivalence with the synthesized netlist and with the RTL, crossings,
  timing at every corner and mode, placement, routing, grid, power, IR drop,
  DRC and LVS).
- The top: bench (12 runs with the workload figures), coverage, and in
  sign-off timing, electrical, clocks, placement, routing, grid, IR drop, LVS
  and DRC on the windows it sampled.
- The project's own checks: flat timing, flat clock insertion and skew, SLVT
  share, scan flush through all 18 chains, the floorplan and scan targets,
  and a four-state simulation in which no control output is unknown after
  reset. Each is seen to fail on a broken input. The placed slice is proved
  equal to its RTL.
- Murphi models of the message order and of the slice pipeline, with 14
  variants that each lose one rule and give the expected counterexample.
- RTL freeze at commit 42b0458 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

Open:
- The top's mutant bars: 17 of 30 and 13 of 20 caught, listed in
  `signoff/pending`. Most survivors are inside the slices, which the top
  bench reaches only through the ports.
- No whole sign-off run of the top yet: gate-level simulation, equivalence,
  crossings, structure and the levels check at the top have not been run,
  and DRC checked 442 of the top's 2,208 windows.
- The top's IR drop leaves out the slices' current, since the slice's timing
  view carries no power.
- Two bench cases that the models asked for are not written yet (a walk
  start behind a fill at the top, and alternating near and far slices).
- The top has 9,371 cells of its own against the planned 15,000; nothing was
  added to reach the estimate.

## Building

The RTL is SystemVerilog, built with gatesyn for synthesis, then the team's
own Tcl stages. The tools, their versions and which one runs each step are in
[tools/README.rst](tools/README.rst). The machine's `signoff` command is the
project's sign-off and must be installed; only its SIGNOFF PASS is a
sign-off.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: sign-off function checks of both levels, both flows with equivalence of the placed slice, early sign-off of both levels, and the project's floorplan, scan and reset checks; ends with `N passed, N failed` |
| `make handoff` | both levels to GDS with the slice's LEF and Liberty views |
| `make signoff` | `make handoff`, then a whole sign-off run of each level and the project's own checks |
| `make flat-timing clock-tree slvt-share scan-flush` | the project's own measurements on the routed levels |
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
