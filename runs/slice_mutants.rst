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
