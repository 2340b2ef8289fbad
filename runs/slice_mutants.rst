Slice mutant draws for release 1.3
==================================

The slice testbench becomes the bench lock of release 1.3, so we drew the
slice's mutants three times on the 1.2 sources, with the sign-off's seeds 1,
2 and 3, and answered each survivor with a test or a reason. Each draw was
run as::

    signoff run signoff/vdtlb_slice.toml --only mutants -j 3 --seed N --out build/so_mutN

Seed 1 is the sign-off's own draw. Its "before" figures are those of the
release run of 1.2 (s18). For seeds 2 and 3, "before" is the 1.2 testbench
run from a clean export of the fold (commit cb7e1e5, first committed as
d14d59a with the same rtl/ and tb/). "After" is the testbench with the
SRAM clock check in the SRAM models and the cases below. The slice RTL is
the same in every run.

Tallies
-------

==== ================== ================== ================ =============== =========================================
seed all, before        all, after         control, before  control, after  not counted (both benches)
==== ================== ================== ================ =============== =========================================
1    29 of 30           30 of 30           19 of 20         19 of 20        1 proved equivalent
2    29 of 30           30 of 30           17 of 20         18 of 20        1 set aside (10), 1 proved equivalent (99)
3    28 of 30           30 of 30           19 of 20         20 of 20        4 proved equivalent (2, 17, 25, 26)
==== ================== ================== ================ =============== =========================================

The bars are 26 of 30 over all modules and 14 of 20 in control logic. The
survivors before were 9 and 106 (seed 1), 28, 90, 98 and 110 (seed 2), and
3, 16 and 106 (seed 3). After, 106 of seed 1 and 98 and 110 of seed 2 are
left. Mutant 110 of seed 2 is the same change as 106 of seed 1.

Survivors
---------

===== ==== ======================================================== ==================================================
seed  no.  change                                                   answer
===== ==== ======================================================== ==================================================
1     9    test enable of way 2's SRAM clock gate stuck at 1        SRAM clock check: the first clock edge with
                                                                    ``ce_in`` low fails every run
1     106  ``write_set_2m`` loads while ``valid_q`` is 0            listed, changes no output
                                                                    (``runs/slice_mutant_106.rst``)
2     28   every 4 KB fill write touches the replacement bits of    ``set_sweep``: for every set, lookups make way 0
           set 7                                                    the victim, then a fill goes into way 0 of the
                                                                    neighbouring set before the eviction
2     90   enable of the 2 MB SRAM and its clock gate stuck at 1    SRAM clock check: 16 cycles at rest at the end of
                                                                    every run
2     98   no reset term in the enables of the 1 GB entry gates     listed, changes no output (below, proved in two
           and the fill unit's row copy gate                        parts)
2     110  as 106 of seed 1                                         listed
3     3    ``desc_range[1]`` inverted in the 1 GB compare of bit    ``range_walks``: every bit of the 1 GB compare
           26                                                       with the range at the bit and one above it
3     16   2 MB set 4 takes replacement bit 1 at every fill write   ``set_sweep``: four fills into each 2 MB set with
                                                                    no lookup between them
3     106  victim set 16 takes the S1 updates of every other set    ``set_sweep``: in each victim set a hit on the
           and not its own                                          first moved page before the third move
===== ==== ======================================================== ==================================================

Mutant 9 survived the 1.2 bench because the SRAM's chip enable stays low,
so a needless clock edge changes nothing that the bench sees. Mutant 90
holds the chip enable high together with the gate, so the 2 MB SRAM reads a
row in every cycle and the S1 valid bits discard it. Only a check of when
the SRAM may be clocked at all sees either of them. In the "after" draws
each of 28, 3, 16 and 106 fails in the new part of its run, on a response
that differs from the model.

The replacement cases were missed because the 1.2 bench checked each set's
replacement bits only right after touching that set, and in ``set_sweep``
lookups came between the 2 MB fills, where a hit sets the replacement bit
itself. The 1 GB range walks put the range at each bit from one side only,
at the bit for even bits and one above it for odd bits. Inverting bit k of
``desc_range`` changes the compare at bit b for a range of b or of b+1,
unless bits k to 0 of b are all ones, where it changes nothing.

A case first written for mutant 98 stays in the bench, because it catches
a fault that the 1.2 bench misses. In ``reset_mid_traffic``, resets of one
or two cycles now come while a fill of each size waits for its probe behind
lookups, and the fill must be gone afterwards. A copy of the RTL whose fill
unit sees only resets of three cycles or more passes the 1.2 bench and
fails this case, with an ``st_fill_done`` after the reset (cycle 13,770 of
the run).

Mutant 98
---------

In the netlist that the sign-off mutates, one inverter of ``rst_q`` drives
the reset term of 17 clock gate enables and nothing else: ``load | reset``
of the 16 1 GB entries and ``capture_data | reset`` of the fill unit's hold
gate. The flops' own resets come from other copies of ``rst_q``. The mutant
ties that term to 0, so those data registers keep their old contents
through a reset instead of loading the write bus. None of them has a reset
of its own, and none is read while it differs:

- A 1 GB entry's data is read only through its valid bit, in ``match`` and
  ``clear``. Reset clears the valid bit, and a fill write sets it at the
  same edge that loads the data.
- The copied rows (``evicted_q`` and ``kept_q``) are read only at a 4 KB or
  2 MB fill write. That write comes in READY, after a probe's capture has
  loaded them, and reset puts the fill unit in IDLE.

So no output changes in any cycle after the first reset, and no test at the
slice ports can catch it. The sign-off proves the same change in a single
entry's gate (mutant 25 of seed 3) equivalent. For mutant 98 its proof
reports a difference in the first frame (``proofs/proof98.log`` of the
draw), which fits the 17 enables themselves differing in reset, and its
second analysis stopped at its time limit. No test was added.

We proved the two parts with Yosys (``read_slang``) and sby, on copies of
the RTL in which only the named enable is changed. The clock gate is the
latch model of the mutant 106 checks, and the first edge resets.

- The 1 GB entries: two copies of ``vdtlb_slice_gb``, the second with
  ``load`` alone as each entry's gate enable, take the same inputs, with
  the data flops of both free at power-up. ``hit``, ``hit_pa``,
  ``hit_perm`` and ``target`` are equal in every cycle. k-induction passes
  at depth 8 (86 to 110 s) with three invariants: the valid and replacement flops
  agree, a valid entry holds the same data in both, and an open gate latch
  of the mutant has the original's open too. abc ``pdr`` without the
  invariants did not finish in 15 minutes. With every gate open in every
  cycle instead, BMC fails on ``target`` at step 5, and a cover reaches an
  entry loaded alike in both that differs after a later reset.
- The fill unit: two copies of ``vdtlb_slice_fill``, the second with
  ``capture_data`` alone as the hold gate's enable, take the same inputs,
  under the assumption that a write is taken only in READY. Every output is
  equal in every cycle, except ``row_victim`` and ``row_2m``, which are
  equal whenever ``move`` or ``write_2m`` writes them. k-induction passes at
  depth 8 (3 s), with the other registers alike, equal row copies in READY
  for a 4 KB or 2 MB fill, and the same rule for the gate latch. With the
  gate also open in READY, BMC fails on ``row_2m`` at step 9.

The checks are in ``tests/formal/slice_mutant_98/``, and ``make
formal-mutant-98`` runs them in ``build/formal/slice_mutant_98/`` on mutant
copies that ``tests/cases/slice_mutant_98.patch`` makes from ``rtl/``. A
task that ends otherwise than listed, or takes more than 15 minutes, fails
the target.

===== ======= ======== ====================================================
part  task    expected check
===== ======= ======== ====================================================
gb    prove   PASS     k-induction at depth 8 with the invariants
gb    cover   PASS     the cover of an entry that differs after a reset
gb    neg     FAIL     BMC at depth 12 with every entry gate always open
fill  prove   PASS     k-induction at depth 8 with the invariants
fill  cover   PASS     the cover of row copies that differ after a reset
fill  neg     FAIL     BMC at depth 16 with the hold gate also open in READY
===== ======= ======== ====================================================

What was not proved by machine is the join: that the mutant changes exactly
these 17 enables, read in the sign-off's mutated netlist, and that a write
is taken only in READY (``take_write`` in ``vdtlb_slice.sv``).

What was run
------------

- The three draws before and after, as above, all with PASS on both bars.
- ``signoff run signoff/vdtlb_slice.toml --only design,bench,coverage,mutants -j 3``
  with the new bench: the twelve runs pass in 2.64 s of simulation against
  40 s, with 354 of 354 lines and 130 of 130 branches covered, as at 1.2.
- ``signoff run signoff/vdtlb_top.toml --only design,bench -j 2`` with the
  check on: the twelve runs pass in 33.5 s, against 34.3 s for the 1.2 bench
  in the same conditions. The machine was loaded, and the release run of
  1.2 gave 26.0 s.
- The fault case of the SRAM clock check (``tb/slice/README.rst``, section
  SRAM clock check) in the simulator and in Verilator, with and without the
  macro.
- ``make xcheck xcheck-fault order-check`` on the 1.2 sources, and ``make
  scan-flush-slice scan-flush-top sram-gate-check sram-gate-check-fault
  xcheck-netlist xcheck-netlist-fault`` on the slice and the ECO top of the
  release run of 1.2, all passing. These compile the models without the
  macro.
- ``signoff run signoff/vdtlb_slice.toml --only gatesim -j 3`` on the
  synthesized and routed slice of the release run of 1.2, with the check
  on: 24 of 24 pass.

- ``make formal-mutant-98``: all six tasks ended as listed, in 1 min 50 s.
  With the fill unit's negative variant made equal to the original, and
  with the 1 GB entries' mutant given an always-open enable, the target
  failed (``FAIL fill neg: 'PASS', expected FAIL`` and ``FAIL gb prove:
  'FAIL', expected PASS``).
- ``make formal-mutant-106``, beside it in the same make include: 7 of 7
  tasks as expected.

Faster grade bench
------------------

For the 1.3 GHz grade (769 ps) the slice testbench gained the order cases
of DR-33 and a count of each timing case in every run (Slice testbench,
section Hazard reach). The seed 1 draw on that bench left four mutants that
change an output, and a case was added for each. Every case comes after the
last phase of its run, so each run sees the stimulus of the 1.3 bench up to
that point, and no check, failure message or watchdog limit of the 1.3
bench changed (``checks/bench_messages.py`` passes). The RTL is that of
release 1.3.

Hazard reach
~~~~~~~~~~~~

We first added the counters alone and ran the twelve runs, then added the
cases. The counts below are summed over the twelve runs, with the number of
runs that reach each case. They are the same at ``+period_ns=0.833`` and
0.769.

============= ========== ==== ========== ====
line          1.3 bench  runs now        runs
============= ========== ==== ========== ====
``a_4k``      0          0    4          1
``a_victim``  0          0    6          1
``a_2m``      0          0    6          1
``a_1g``      0          0    2          1
``b_1``       37         5    39         6
``b_2``       33         5    33         5
``b_3``       438        9    438        9
``b_4``       367        6    367        6
``b_5``       48         6    60         6
``b_evicted`` 3,982      7    4,013      7
============= ========== ==== ========== ====

Only ``set_sweep`` moved on the ``b`` lines (``b_1`` from 0 to 2, ``b_5``
from 2 to 14 and ``b_evicted`` from 3,877 to 3,908), through the order
cases. The counts of each run are in the testbench notes.

We checked the order cases on copies of the RTL in the build folder, with a
copy of the bench whose only run is the order cases. Each copy fails there,
on a lookup in the bank it changes. The 1.3 bench also fails each copy, but
only through the random traffic of its runs.

========================================== ============================================== ===========
copy of the RTL                            runs of the 1.3 bench that fail                order cases
========================================== ============================================== ===========
touch applied an edge late in every bank,  ``random_mixed``, ``random_full_load``,        cycle 327
fill write still last at its own edge      ``reset_from_random_state``,
                                           ``reset_mid_traffic``
fill write applied before the touch at one ``random_mixed``, ``reset_from_random_state``, cycle 327
edge, every bank                           ``reset_mid_traffic``
S1 row register of the 4 KB, victim and    ``random_mixed``, ``reset_from_random_state``  cycle 377
2 MB state without the touch of the op in
S1
touch an edge late, 4 KB bank only         ``random_mixed``, ``reset_from_random_state``, cycle 327
                                           ``reset_mid_traffic``
touch an edge late, victim bank only       ``reset_from_random_state``,                   cycle 428
                                           ``reset_mid_traffic``
touch an edge late, 2 MB bank only         ``random_full_load``,                          cycle 549
                                           ``reset_from_random_state``
touch an edge late, 1 GB entries only      ``random_mixed``, ``reset_from_random_state``, cycle 1,287
                                           ``reset_mid_traffic``
========================================== ============================================== ===========

The reach check was seen to fail too. With the next fill sent a cycle
later, the first 4 KB case stops with ``4 KB set 34: lookup, write and
probe of one set not reached`` (cycle 313).

Allowance
~~~~~~~~~

Cycles are the runs' ``cycles compared`` lines, one more than the sign-off's
``SIGNOFF clock clk_core`` count, and are the same at both periods. Seconds
are Verilator's CPU time for each run, built by hand as in the testbench
notes, the least of eight runs on a loaded build machine. Single runs varied by
up to half again, so the seconds are rough.

=========================== =========== =========== ============= ============= ============= =============
run                         cycles, 1.3 cycles, now s, 0.833, 1.3 s, 0.833, now s, 0.769, 1.3 s, 0.769, now
=========================== =========== =========== ============= ============= ============= =============
``random_mixed``            18,830      18,830      0.16          0.18          0.15          0.21
``set_sweep``               122,740     126,121     0.96          1.14          0.92          1.10
``random_full_load``        15,079      15,079      0.18          0.15          0.12          0.15
``evict_during_walk``       11,744      12,842      0.12          0.11          0.09          0.11
``fill_across_walk_start``  33,857      33,857      0.27          0.31          0.25          0.29
``walk_pace_full_load``     5,515       5,515       0.04          0.05          0.04          0.05
``fill_wait_full_load``     2,284       2,284       0.02          0.02          0.02          0.02
``sizes_and_masks``         5,512       5,512       0.04          0.07          0.04          0.05
``response_fields``         11,157      11,157      0.09          0.10          0.08          0.10
``range_walks``             48,558      51,064      0.37          0.49          0.37          0.43
``reset_from_random_state`` 9,339       9,339       0.07          0.13          0.07          0.10
``reset_mid_traffic``       13,934      13,934      0.11          0.14          0.11          0.13
total                       298,549     305,534     2.43          2.90          2.25          2.73
=========================== =========== =========== ============= ============= ============= =============

The runs add 6,985 cycles (2.3%): 3,381 in ``set_sweep``, 1,098 in
``evict_during_walk`` and 2,506 in ``range_walks``. The counters cost more
than the cycles, since every cycle reads the model's state. The sign-off's
bench check, run alone, gave 1.95 s for the twelve runs of the 1.3 bench and
2.98 s for the new bench, against its 40 s. Every run passes at both periods
in Verilator, and at 0.769 in the simulator.

Draws on the new bench
~~~~~~~~~~~~~~~~~~~~~~

The sign-off's own draw came from a run of ``--only
design,bench,coverage,mutants``, which also gave 354 of 354 lines and 130
of 130 branches. Seeds 1, 2 and 3 ran one at a time as above.

======== ========= ========== ================================================ ===========
draw     all       control    not counted                                      survivors
======== ========= ========== ================================================ ===========
own      30 of 30  19 of 20   1 proved equivalent (1)                          106
seed 1   30 of 30  19 of 20   3 proved equivalent (1, 22, 26), 1 set aside     96
                              (106)
seed 2   30 of 30  18 of 20   1 set aside (10), 1 proved equivalent (99)       98, 110
seed 3   30 of 30  20 of 20   4 proved equivalent (2, 17, 25, 26)              none
======== ========= ========== ================================================ ===========

Every draw passes both bars. The sign-off's ``--seed 1`` no longer gives its
own draw. The rows of seed 1 in the first table are the own draw (the same
mutants 9 and 106), and the own draw and seeds 2 and 3 give what that table
gives after. The seed 1 draw is new. On the bench with the order cases alone
it caught 27 of 30 and 18 of 20, with 21, 24, 28, 93 and 96 left.

===== ==== ======================================================== ==================================================
seed  no.  change                                                   answer
===== ==== ======================================================== ==================================================
1     21   valid bit 1 of 2 MB set 5 held at 1 while the fill       ``set_sweep``: the stale rows of each 2 MB set
           unit's write set is 5                                    looked up while a fill of size 3 points at the
                                                                    set (a stale 2 MB page hits at cycle 125,570)
1     24   the PASID compare of ``evict_match`` always true         ``evict_during_walk``: Z of another PASID evicted
                                                                    during walks of op 2 and 3 (Z misses at cycle
                                                                    12,254)
1     28   one ``bit_index >= desc_range`` of ``desc_victim``       ``range_walks``: a range of 63 against random
           always true                                              pages in both ways of every victim set (a page
                                                                    matches at cycle 50,339)
1     93   ``walk_s1_set == write_set_4k`` inverted in the walk     ``evict_during_walk``: step 0 clears way 1 of set
           clear of ``evict_valid_q``                               0 while the fill for set 200 waits (Z misses at
                                                                    cycle 12,254)
1     96   ``accept`` of the walk unit ignores ``in_progress``      listed, changes no output under the top's rule
                                                                    (below)
own   106  ``write_set_2m`` loads while ``valid_q`` is 0            listed (``runs/slice_mutant_106.rst``)
2     110  as 106 of the own draw                                   listed
2     98   no reset term in the enables of the 1 GB entry gates     listed (section Mutant 98)
           and the fill unit's row copy gate
===== ==== ======================================================== ==================================================

We confirmed each catch before the draws by building the sign-off's mutated
netlist of the seed 1 draw with the new bench and running the run concerned
with the mutant on. The cycles above are from those runs.

Mutant 21 changes no output while the fill unit points elsewhere, which is
why the 1.3 bench missed it. Our first case for it filled each 2 MB set
beside its stale rows, and it still passed. A 2 MB fill rewrites the whole
64x256 row, and with both halves invalid the probe reads nothing, so the
kept half takes another row's data and the stale page is gone. A fill of
size 3 loads the write set and writes nothing.

Mutant 93 shows only through a walk step in another set. A step can fall
between a probe and its write only in the cycle after the probe, as step 0
of a walk that starts then, so a clear of the held eviction in the fill's
own set comes while that walk is in progress, and ``evict_match`` stops the
move anyway. Mutants 24 and 93 are caught by the same case, which breaks the
top's rule as the other evict cases do, by starting the walk while the fill
is held.

Mutant 96 lets ``iv_start`` reload the descriptor and restart the step
control while a walk is in progress. The top sends ``iv_start`` to a slice
only after ``st_walk_done`` of the walk before, the model stops the run on an
earlier one, and the specification gives it no outcome, so no test can catch
it. We proved the two versions equal with Yosys (``read_slang``) and sby.
Two copies of ``vdtlb_slice_walk``, the second with ``iv_start`` alone as
``accept``, take the same inputs. ``s1_last`` follows the taking of step 255
by a cycle, steps are taken only when wanted, and ``iv_start`` comes only
while no walk is active, counted from an ``iv_start`` to the cycle after its
``s1_last``. Every output is equal in every cycle. k-induction passes at
depth 4 in under a second, with the step control registers alike, the active
walk equal to ``in_progress`` or ``s1_last``, and at most 256 steps. Without
the rule and the invariants, BMC fails on the descriptor at step 3. A cover
reaches a second walk accepted after a whole first walk (step 259, about
104 s).

The check is in ``tests/formal/slice_mutant_96/``, and ``make
formal-mutant-96`` runs it in ``build/formal/slice_mutant_96/`` on a mutant
copy that ``tests/cases/slice_mutant_96.patch`` makes from ``rtl/``. A task
that ends otherwise than listed, or takes more than 15 minutes, fails the
target.

===== ======= ======== ====================================================
part  task    expected check
===== ======= ======== ====================================================
walk  prove   PASS     k-induction at depth 4 with the invariants
walk  cover   PASS     the cover of a second walk after a whole first walk
walk  neg     FAIL     BMC at depth 6 without the top's rule
===== ======= ======== ====================================================

The target passed three times, in 1 min 46 s to 1 min 52 s, nearly all of
it in the cover. We made it fail three ways and then restored the files.
With the patch cut to the new module name, so that both copies are the
original, the neg task ends in PASS. It also ends in PASS when it takes the
proof's mode, depth and sources. With the time limit cut to 20 s, the cover
is stopped and gives no result. What was not proved by machine is the join: that the
mutant of the netlist is this change to ``accept``, and that the top keeps
the rule.

``make formal-mutant-106`` and ``make formal-mutant-98`` were run again on
the unchanged RTL: 7 of 7 and 6 of 6 tasks ended as listed, in 2 min 28 s
and 1 min 41 s.

What was run for the new bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The twelve runs by hand in Verilator at ``+period_ns=0.833`` and 0.769,
  before and after, and in the simulator at 0.769 after. Every run passes.
  The simulator's runs reach the same ``a`` counts. Its ``b`` counts differ
  a little, because its random runs already differed from Verilator's by a
  few cycles on the 1.3 bench.
- ``signoff run signoff/vdtlb_slice.toml --only design,bench -j 3`` on both
  benches, the own draw and the three seeded draws above.
- ``python3 checks/bench_messages.py``: all 162 messages present.
- ``make sram-gate-check-fault`` and ``make sram-clock-check-fault``, which
  compile the slice bench and the SRAM models in the simulator: both pass.
- Not run: the gate-level runs (``--only gatesim``) and ``make
  sram-gate-check``, which need the routed slice.
