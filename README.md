# Valley-DTLB

Valley-DTLB is the shared device TLB of an 800G SR-IOV SmartNIC. It
translates the virtual pages of the receive and transmit DMA engines into
physical pages, two lookups per cycle at 1.2 GHz, takes fills and
invalidations from the host interface unit, and is configured over AHB-Lite.
Eight identical slices, each a hardened partition with four 256x128 and two
64x256 SRAMs, hold the translations, and the top level hashes every request
to its slice. It is built in ASAP7.

![Routed top level: eight slices in two rows around the spine](doc/images/top_final.png)

**Release 1.1, signed off.** The release run of commit 6e211af gave
SIGNOFF PASS at both levels with `signoff run --release` (slice s17, top
r23). It was `make -k signoff THREADS=8 SIGNOFF_JOBS=8` in a clean
checkout, which rebuilt both levels to GDS and the hand-off views. Every own
check passed and each fault case failed, except the hand-off timing check,
which fails on one port (see Open). The run took 67 minutes. With `-k`, make
went on past that check, but it skipped the scan flush of both levels, which
`own-checks` runs after its other checks, so the two flushes were run by
hand in the same checkout and passed. Release 1.1 is the block's first respin:
each slice SRAM has a clock gate of its own, the top's slice crossings are
buffered to a plan, both levels carry spare cells for metal-only fixes, and
the outline, pins and port budgets are those of release 1.0. The figures
below come from the release run unless the last column says otherwise. The
runs are in [runs/](runs/README.rst), and the release in
[runs/release_1_1.rst](runs/release_1_1.rst).

Release 1.0 is the release run of commit e055260 (slice s15, top r21,
[runs/release_1_0.rst](runs/release_1_0.rst)). It builds from its own
commit with `git checkout e055260` and `make signoff THREADS=8
SIGNOFF_JOBS=8` in a clean checkout. Its testbench is the one that is now
locked, so the same workloads give both releases' power figures. That
rebuild was not repeated in this work.

## Targets

Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with 5% OCV, 25
ps setup and 10 ps hold uncertainty. Paths through the SRAMs rest on their
typical-only views, and power and IR drop on their stated power, so those
figures are estimates.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup, slice | 833 ps | +16.4 ps | slice sign-off (s17) |
| core clock, setup, top | 833 ps | +26.7 ps | top sign-off (r23) |
| core clock, setup, flat | 833 ps | +16.9 ps | own flat timing, both levels extracted |
| hold at FF, slice / top | 0 | +9.5 / +16.6 ps, the top in each of its three modes | slice sign-off (s17), top sign-off (r23) |
| hold at FF, flat | 0 | +9.4 ps, in each of the three modes | own flat timing |
| DMA ports in / out | 300 / 330 ps | met, see the integration notes | SDC budgets, top sign-off (r23) |
| fill and invalidation in / out | 450 / 420 ps | met, see the integration notes | SDC budgets, top sign-off (r23) |
| AHB-Lite in / out | 1.0 ns | met, see the integration notes | SDC budgets, top sign-off (r23) |
| clock insertion, flat | 590 ps | 414.1 ps at SS, 267.6 ps at FF | own clock-tree check |
| clock skew, flat | 100 ps | 77.7 ps at SS, 44.2 ps at FF | own clock-tree check |
| SLVT share, both levels | 32% | 18.14% | own SLVT count |
| static IR drop, slice | 1% (of 3%) | 0.51% | slice sign-off (s17) |
| static IR drop, top | 2% (of 3%) | 0.96% (VSS), 0.75% (VDD), at the 50 um bumps, each slice at 32.9 mW | top sign-off (r23) |
| lookup latency | 9 cycles | 7 | top bench, `+test=workload` (r23) |
| peak throughput | 2,000 per kcycle | 2,000 | top bench, `+test=workload` (r23) |
| sustained throughput | 1,750 per kcycle | 1,861 | top bench, `+test=workload` (r23) |
| invalidation at full load | 1,024 cycles | 806 | top bench, `+test=workload` (r23) |
| slice size | about 22,000 cells, 6 SRAMs | 22,568 synthesized, 26,890 placed | slice sign-off (s17) |
| top size, planned | about 15,000 cells | 9,264 synthesized | top sign-off (r23) |
| top size, corrected | about 9,300 cells | 9,264 synthesized, 17,562 placed | top sign-off (r23); count by unit in the specification |
| SRAMs | 48 | 48 | |
| outline, top | 217,140 um2, about 2.2:1 | 683.856 x 317.520 um, 217,138 um2 (2.15:1) | top sign-off (r23) |
| outline, slice | 22,661 um2 | 162.648 x 139.320 um, 22,660 um2 | slice sign-off (s17) |
| slice utilization | 54% at the start | 54.0% at the floorplan, 55.7% routed | own floorplan check; slice sign-off (s17) |

`GB_ENTRIES` is 16, which brings the slice nearest its planned size
([runs/gb_entries.rst](runs/gb_entries.rst)). The top's planned size was
corrected from 15,000 to about 9,300 cells after synthesis, because the
plan's figure had no breakdown and the top holds mostly storage with
shallow control; the specification gives the count by unit. The port
slacks of each interface are in the integration notes (section Port
timing).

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
| SLVT share, both levels | 17.16% | 18.14% |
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
- Both levels: a release run (`make signoff` in a clean checkout, `signoff
  run --release`) with SIGNOFF PASS. The slice: bench, 100% line and branch
  coverage, 29 of 30 and 19 of 20 mutants, gate-level simulation,
  equivalence with the synthesized netlist and with the RTL, crossings,
  timing at every corner and mode, placement, routing, grid, power, IR drop,
  DRC on the sampled windows and LVS. The top: bench, coverage of 99.5% of
  lines and 98.8% of branches, 28 of 30 and 20 of 20 mutants, gate-level
  simulation, equivalence, crossings, timing, placement, routing, grid,
  power and IR drop with the slices' own power, DRC on the sampled windows,
  LVS, the levels check against the slice's run, and the workload goals.
- SRAM clock gating: slice power 32.89 mW against the aim of 42 mW and
  49.13 mW at 1.0, with setup +16.4 ps and hold +9.5 ps. The enable reads a
  row only when it holds a valid entry (specification, section SRAM clocks;
  the reason in [runs/rtl_freeze.rst](runs/rtl_freeze.rst)). The SRAM gate
  check runs the locked slice testbench on the routed netlist and finds no
  lost read or write in 30,617 first lookups after idle, 28 fills written
  during a walk and 2,827 back-to-back lookups on both ports
  ([checks/README.rst](checks/README.rst)).
- Spare cells: 20 groups of 15 at each level (inverters, buffers, NAND2,
  NOR2, AOI21, OAI21, AOI22, OAI22, an AO22 for the 2:1 mux, which the kit
  lacks, and a flop without scan), tied off, outside the chains, named
  `spare_NN_KIND_I`. The structure check lists no constant output for them,
  so no `[[allow]]` entry is needed; an entry for them fails as matching
  nothing.
- The frozen outline, the pins and the port budgets are those of 1.0, each
  held by the floorplan check with a fault case.
- The project's own checks, as at 1.0, and the SRAM gate check with two
  fault cases, all passing in the release run but the hand-off timing check
  (see Open). Each is seen to fail on a broken input.
- RTL freeze at commit 42b0458, with two changes since for a sign-off report
  (the reset bypass, commit c55bfa6, and the SRAM clock gates, commit
  a3a8f78; [runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

Open:
- The top has 17,562 placed cells against the aim of 16,500, and 3,575
  slice crossing repeaters against 3,500 (6,032 at 1.0). Three ways of
  clocking the fill and invalidation capture flops early were tried and none
  holds, so 501 hold buffers stay in front of those inputs (aim 300) and 155
  on scan shift paths (aim 100). The crossing repeaters are 75 over their
  aim, from repair on the last nets of the response returns
  ([runs/top_cell_growth.rst](runs/top_cell_growth.rst)).
- The hand-off timing check fails on `rx_req_valid`, which the top's timing
  view reads 10.2 ps better than the block at SS, against a bound of 10 ps.
  Its path runs through a full adder's CON to SN arc, an arc between two
  outputs, which the layout tool's view writer drops. With those arcs turned
  off in the block's own timing it reads 84.6 ps, against 84.7 ps in the view
  and 74.5 ps in the block. It is not mended, and the integration notes tell
  chip integration to take the 10.2 ps off. Every other port agrees within
  7.2 ps.
- The flat clock skew grew from 34.0 to 77.7 ps at SS (limit 100 ps). The
  tree builder hangs some leaf buffers behind other leaves in the spine, and
  the top flops now run from 352.7 to 414.1 ps at SS.
- The slice's IR drop rose from 0.36% to 0.51% with less power; the cause
  was not looked for.
- Two top mutants in the slice's bank state (5 and 29) and one slice mutant
  (9, a clock gate's test enable stuck at 1, which our SRAM gate check does
  catch) survive. The testbench is locked, so no test was added. The slice's
  control mutant 106 still survives in sign-off, while our own property
  checks prove that it changes no output (`make formal-mutant-106`,
  [runs/slice_mutant_106.rst](runs/slice_mutant_106.rst)).
- The top bench's twelve runs took 31.7 s in the release run of 1.0, 35.4 s
  in that of 1.1, and 48 s in all under the sign-off's own load in a new
  user's build of commit bb8d6a8 (over 40 s slows gate-level simulation and
  mutants), against the 25 s aimed at. The bench is locked in this work, so this stays for a later
  one ([runs/top_bench_time.rst](runs/top_bench_time.rst)).
- DRC at each level is the sign-off tool's sample of windows in a run. The
  extra draws of release 1.0 were not repeated on the 1.1 layouts.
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
| `bash .ci/run` | the test command: the installed tools, sign-off function checks of both levels, both flows with equivalence of the placed slice, early sign-off of both levels, the SRAM gate check on the built slice, and the project's floorplan, scan, reset and walk-order checks, each with its fault case; ends with `N passed, N failed` (18 passed, 0 failed in a clean clone of commit 6e211af) |
| `make handoff` | both levels to GDS with the slice's LEF and Liberty views, then the hand-off folders `build/handoff/vdtlb_slice/` and `build/handoff/vdtlb_top/` (GDS, LEF, SS/TT/FF Liberty, netlist, SPEF, func and shift SDC and the top's capture SDC, database and DEF; [flow/top/README.rst](flow/top/README.rst#hand-off-views)) |
| `make handoff-check handoff-check-fault` | the hand-off LEF read into a fresh floorplan, and the top's Liberty timed in a wrapper against the top's own timing, each with a broken copy that must fail |
| `make signoff` | `make handoff`, then a whole sign-off run of each level with `--release` (nothing may be pending) and the project's own checks (`make own-checks`), each with its fault cases; `THREADS` sets the layout's threads and `SIGNOFF_JOBS` the sign-off's |
| `make flat-timing clock-tree slvt-share scan-flush` | the project's own measurements on the routed levels |
| `make order-check xcheck sram-gate-check` | the walk-order check at the slice pins, the four-state reset check and the SRAM gate check on the routed slice, each with a `-fault` case |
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
