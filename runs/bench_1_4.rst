Bench for the 1.3 GHz grade
===========================

Release 1.4 will be a 1.3 GHz grade (769 ps) built from the same sources,
and its pipeline may change where the clock-limit record found it short:
the hit way registered with the pseudo-LRU touch a cycle later, a skid
register behind each DMA response ready, and the response credit counters'
next values computed ahead. The bench that judges that release is the one
recorded here. It must catch the mutant draws of the sign-off, reach the
timing cases that such a pipeline leans on, and still fit its budget at
both periods. ``rtl/``, the constraints, ``flow/`` and the layouts are
those of release 1.3, and the 1.3 layouts were rebuilt unchanged for the
sign-off below.

Nothing of the 1.3 bench was dropped or loosened. Every new case comes after
the last phase of its run, so each run sees the 1.3 stimulus up to that
point. No watchdog limit changed, both benches keep their twelve runs, and
``make bench-messages`` still finds every failure message of the earlier
benches.

Allowance
---------

The top bench's twelve runs may take 290,000 core cycles together. We ran
the sign-off's Verilator build of the 1.3 bench (commit ff3cfee) again with
``+period_ns=0.769`` in place of 0.833, two runs side by side, and summed
the ``FIGURE cycles`` lines with ``checks/bench_budget.py``:

=================== ============ ============ ==========
bench               0.833 ns     0.769 ns     seconds at
                                              0.833 ns
=================== ============ ============ ==========
1.3 (ff3cfee)       277,232      277,866      32.1
new                 282,904      283,521      34.1
=================== ============ ============ ==========

The fabric-clock register accesses take more core cycles at 769 ps, but
the twelve runs grow by only 634 cycles, not the 8% that the plan had
allowed for. Most of the register traffic is in ``reset_handshake``, which
went from 38,962 to 38,974 cycles. The allowance was therefore 12,134
cycles, set from the 0.769 ns figure. The new cases take 5,655 of it (768
in ``reset_fab`` for the DMA port cases, 4,887 in ``hold`` and ``race`` for
the mutant cases), and 6,479 cycles are left. The rate on this machine was
about 8,600 core cycles a second with the machine loaded, and about 8,300
for the new bench. The budget was not raised, so no speed-up had to be
shown.

The slice bench has no cycle budget, only the sign-off's 40 s for its
twelve runs. Its runs grew from 298,549 to 305,534 cycles and from about
2.4 s to 2.9 s in Verilator (Slice mutant draws, section Faster grade
bench), the same at both periods.

The top bench's generated C++ grew from 45.7 MB to 107.8 MB in its largest
file, and Verilator's build of the bench took 12.5 minutes with four other
builds beside it, against about 1.5 minutes at 1.3. The new tasks hold
loops with constant bounds over slices and entries that Verilator unrolls,
with every called function inlined in each copy. Runs are not slower per
cycle, but each sign-off and mutant run builds the bench once.

Cases for the faster pipeline
-----------------------------

Each bench first printed, for every run, how often it reaches each case
(``HAZARD`` lines at the end of the run), and only what no run reached was
added.

- Lookups of one set on consecutive edges and on both ports at one edge,
  a fill write of the set on the next edge and a probe after it, with the
  victim set overflowed so that the choice shows (DR-33). No run of the
  1.3 slice bench reached this in any bank. The order cases at the end of
  ``set_sweep`` reach it 4, 6, 6 and 2 times in the 4 KB bank, the victim
  bank, the 2 MB bank and the 1 GB entries, and fail on RTL copies with the
  touch a cycle late, with the fill write ahead of the touch, or with a
  probe that misses the touch of the cycle before. The slice holds one fill
  at a time, so the next probe comes two cycles after the write at the
  earliest, and the cases probe there, after a lookup of the set in the
  cycle before (Slice testbench, section Hazard reach).
- A lookup of a page one to five cycles after its fill is written, and of
  the page that the fill evicted. The 1.3 runs reach every offset (37, 33,
  438, 367 and 48 times) and the evicted page 3,982 times. Two runs now
  fail if they no longer reach them.
- Response ready held low for one to three cycles, toggled every cycle, and
  dropped in the cycle a response becomes valid, on both DMA ports. Eight
  of the twelve top runs reach every pattern on both ports, where
  ``check_response`` judges each response's content, tag order and count,
  so no case was added (Top bench run time, section DMA port hazards).
- Requests to all eight slices on consecutive edges from both ports, and
  to one slice from both ports at one edge. Each port alone swept the
  slices in three runs and the ports met on one slice in every run, but
  never both ports together, and no check looked at the 7-cycle latency or
  at which port waits. Two cases at the end of ``reset_fab`` now check
  each response exactly, 7 cycles of latency on every uncontended lookup,
  and 7 and 8 cycles with the waiting port alternating when both meet.

Checks seen to fail
-------------------

- ``make plru-check-fault`` runs ``+test=pages`` in the simulator with and
  without ``+plru_fault``, which makes the pseudo-LRU sweep count slice 0's
  set 0 from a wrong page list. Every response stays right, and the run
  fails on ``pseudo-LRU sweep, slice 0 set 0: 0 pages evicted for good,
  expected 1`` alone.
- ``exact_check`` built its failure text from a format made of two joined
  literals, which Verilator printed as one long number. The text is now
  joined from two formatted parts and reads ``exact check, WHERE: slice
  ...`` in both simulators, with the earlier words kept. The same fault in a
  message of ``fill_ahead_of_walk`` was mended.
- ``make bench-budget-fast`` runs the sign-off's bench build again at 0.769
  ns and fails when a run does not pass or the twelve runs exceed 290,000
  cycles. ``make bench-budget-fast-fault`` breaks one run's command line and
  needs the check to name it.
- ``make formal-mutant-96`` keeps the property check of slice mutant 96
  (Slice mutant draws, section Faster grade bench), with three bad inputs
  on which it failed.

Mutant draws
------------

Counts are caught of 30 over all modules and of 20 in control logic, with
bars of 26 and 14. The seed draws ran on the committed benches in their
own folders (records Top bench mutants and Slice mutant draws, each in its
section on this bench), and the default draws in the sign-off below. A
draw takes the same mutants on any bench, and every mutant that a draw
caught on the 1.3 bench is caught on the new one.

======== ================ ================ =============================================
draw     top, 1.3 bench   top, new bench   slice, new bench
======== ================ ================ =============================================
default  30, 20 (r25)     30, 20 (r26)     30, 19 (s24)
seed 1   24, 15           27, 19           30, 19
seed 2   28, 17           29, 18           30, 18
seed 3   26, 15           27, 16           30, 20
seed 4   25, 20           28, 20           not drawn
======== ================ ================ =============================================

The top's survivors on the new bench are 14, 15 and 19 and control 103 of
seed 1, 22 and control 92 and 98 of seed 2, 19, 26 and 30 and control 95,
98, 102 and 105 of seed 3, and 4 and 30 of seed 4. Three of them have a
case that fits the cycles left but was not written (19 of seed 3, about
1,400 cycles; 30 of seed 4, about 2,400; 4 of seed 4, about 5,800), and one
would be caught by a stricter check in an existing case at no cost (15 of
seed 1). The record Top bench mutants gives each survivor's reasoning or
cost.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran in a clean clone of commit
cb077b3, the last code commit of this bench. It rebuilt both layouts from
the sources, and ``python3 checks/digests.py --check
runs/release_1_3.sha256`` found both final DEFs equal to those of release
1.3. Then:

::

    PASS  bench        15 of 15 items passed, 410 s
    PASS  coverage     3 of 3 items passed, 279 s
    PASS  mutants      2 of 2 items passed, 572 s
    SIGNOFF PASS vdtlb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  bench        16 of 16 items passed, 2529 s
    PASS  coverage     3 of 3 items passed, 2648 s
    PASS  mutants      2 of 2 items passed, 3557 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vdtlb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks then gave 47 passed and 0 failed (43 at 1.3, with
``formal-mutant-96``, ``bench-budget-fast``, ``bench-budget-fast-fault``
and ``plru-check-fault`` added), each fault case failing as it must.
``make bench-budget`` read 282,904 core cycles at 0.833 ns and ``make
bench-budget-fast`` 283,521 at 0.769 ns, of 290,000. The whole run took
106 minutes (64 at 1.3).

The slice (s24) and the top (r26) give the figures of s23 and r25: setup
+16.1 and +29.1 ps at SS, hold +12.0 and +13.3 ps at FF, 354 of 354 lines
and 130 of 130 branches at the slice, 741 of 745 lines and 263 of 265
branches at the top, and the same workload figures (peak 2,000 and
sustained 1,861 per kcycle, latency 7, walk 795 cycles). The bench figures
of ``runs/signoff.csv`` did not move, since the workload run and the
slice's walk run are unchanged, so no figure was recorded again, and both
record checks passed.

The top's sign-off took 66 minutes, against 31 for r25, with a CI trial
beside it. Its bench, coverage, gate-level and mutant groups each build the
top bench again, and each build now takes far longer (section Allowance).
A CI trial in a clean clone of cb077b3, with an empty HOME and
``THREADS=3``, gave 26 passed and 0 failed in 62 minutes, of which the top's
function checks took 52 (19 at 1.3).
