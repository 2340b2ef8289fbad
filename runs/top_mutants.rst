Top bench mutants
=================

At release 1.2 the sign-off's mutant draw on the top (seed 1) left two
survivors, both in the slice's bank state, and two more draws (seeds 2 and
3) left more. We added four cases to the ``pages`` run of the top bench,
each a check of the specification against the slice models, and ran the
draws again on the final bench. Nothing of the 1.2 bench was dropped or
changed. Every new case comes after the bank sweep, so each earlier phase
of ``pages`` sees the same stimulus as before and every other run is
unchanged.

For the release 1.3 bench lock, the seed 3 draw still failed the bar, so
we added two more cases: a pseudo-LRU sweep of every 4 KB set at the end
of ``pages`` and misaligned word accesses at the end of ``registers``.
Again nothing was dropped or changed, and every earlier phase of both runs
sees the same stimulus.

All draws are ``signoff run signoff/vdtlb_top.toml --only mutants -j 2``
(``-j 1`` for seed 3 before) on the 1.2 sources, with the seed and the run
folder under ``build/`` below. The "before" draws ran on
a copy of the sources at the fold (commit cb7e1e5, whose rtl/ and tb/ were first
committed as d14d59a), that is, with the 1.2 bench.

Tallies
-------

"Default" is the sign-off's own draw, which every release run makes, and
the seeds are the draws of ``--seed N``. ``--seed 1`` draws other mutants
than the default. The benches are the 1.2 bench (the fold, commit
cb7e1e5), the bench of commit c33bb24 (the first four cases below and the
SRAM clock check) and the bench of commit 4cdc737 (all six cases), which is
the one that lands.

======== ========== ================== ======== ======== =================================================
draw     bench      run                all      control  survivors
                                       (of 30)  (of 20)
======== ========== ================== ======== ======== =================================================
default  1.2        e3 (release 1.2)   28       20       5, 29
default  c33bb24    ``so_mut1``        30       20       none
default  c33bb24    release clone      30       20       none (acceptance run of c33bb24)
seed 2   1.2        ``so_mut2_base``   26       16       3, 22, 23, 24, 92, 95, 98, 104
seed 2   c33bb24    ``so_mut2_final``  27       16       3, 22, 24; 92, 95, 98, 104
seed 3   1.2        ``so_mut3_base``   21       14       2, 3, 8, 13, 15, 19, 25, 26, 30; 95, 96, 98,
                                                         102, 105, 107
seed 3   c33bb24    ``so_mut3_final``  22       14       2, 3, 8, 13, 15, 19, 26, 30; 95, 96, 98, 102,
                                                         105, 107
seed 3   4cdc737    ``so_mut3``        26       15       3, 19, 26, 30; 95, 98, 102, 105, 107
seed 1   4cdc737    ``so_mut1``        24       15       3, 14, 15, 18, 19, 26; 91, 92, 93, 97, 103
======== ========== ================== ======== ======== =================================================

The bars are 26 of 30 over all modules and 14 of 20 in control logic.
The seed 3 draw failed the first bar on the 1.2 bench and on the bench of
c33bb24, and passes it on the landed bench. The ``--seed 1`` draw fails it
on the landed bench (24 of 30); it was run once, at the end, and its
survivors were not analysed. The default draw of the landed bench is the
one of the acceptance run (runs/sources_1_2.rst). The seed 2 draw was not
repeated on the bench of 4cdc737, whose new cases come after every earlier
phase of their runs. In the seed 3 draw of 4cdc737 mutant 22 was set aside
by the tool's rule and redrawn, and in the ``--seed 1`` draw mutant 107 was
proved equivalent and redrawn.

The default draw at the ECO's configuration read ``build/eco/rtl`` at
release 1.2. The same draw on the folded sources reads ``rtl/`` and gives
the same 50 mutants with the same numbers and changes. In the seed 2 draw, mutants
11, 12 and 17 were set aside by the tool's rule for RAM pins and 13 was
proved equivalent, and each was redrawn.

New cases
---------

All four are in ``pages``, from a core reset each, with the slice models
predicting every response.

- **Lookup right before a probe** (mutant 29 of seed 1, and 25 of seed 3).
  In each slice a 2 MB set holds two pages, and its replacement bit names
  the first. Eight lookups that miss in the slice keep a third page's fill
  waiting at the slice, and a ninth hits the first page. The probe takes S0
  in the next cycle, so it must see the replacement bit that this lookup moves at the
  same edge (specification, sections Slice pipeline and Fills), and the fill
  must replace the second page. The case checks that the run was taken on
  consecutive edges and that the fill was taken before the run's second
  lookup. The fill waits under 16 cycles, so no slot request breaks the
  run. The mutant keeps ``s1_update`` low for lookups in slice 1's 2 MB
  bank, the probe reads the bit from before the lookup, and the first page
  is replaced. Mutant 25 of seed 3 breaks the same set compare in slice 2's
  2 MB bank by one bit.
- **Stale 2 MB rows** (mutant 5 of seed 1). Both ways of every 2 MB set of
  every slice are filled and then walked out, so each row keeps a page
  whose valid bit is clear. Set by set, each slice then takes a 4 KB fill
  whose 2 MB index is that set, and both old pages are looked up once the
  fill is written. The fill's write set register keeps that index after the
  write, and the mutant sets valid bit 1 of set 6 in slice 6 whenever the
  register holds 6, so the walked-out page hits.
- **Range walks beside the victim bank** (aimed at mutant 3 of seed 2,
  which it does not catch). In each slice six 4 KB pages go to one set, so
  that two move to the victim bank. The pages differ only in VA bits 8 to
  15. A range walk of 0 to 7 bits on a page in the 4 KB bank must remove
  that page alone. The first victim page is then filled again into the freed
  way, and the write must clear its victim copy. The case reaches the victim
  clear of a 4 KB write with no eviction, the branch that no run reached at
  1.2 (``vdtlb_slice_fill.sv`` line 330). Mutant 3 inverts bit 4 of the
  range in the compare of one VA bit only, in slice 5's victim compare, so
  it shows only for a victim page that differs from the walk's VA in that
  one bit. Our pages differ in several bits, and it survived.
- **Every set with its own count** (mutant 23 of seed 2). Every 4 KB and
  2 MB set of every slice takes one page, or two when its index has an odd
  number of ones, and every page is looked up. Two sets whose indices differ
  in one bit then hold different numbers of pages. The mutant decodes set
  140 of slice 0's 4 KB bank as 142, which holds one page, so the second
  page of set 140 is not valid.

Two cases were added for the release 1.3 lock, each after the last phase
of its run.

- **Pseudo-LRU victim of every 4 KB set** (``pages``, mutants 2, 13, 15
  and 30 and control mutant 96 of seed 3). The case continues from the
  pages that the set counts leave, with no reset. Every 4 KB set of every
  slice is brought to a full set for its function: a set that holds two
  pages takes two more under a full mask, and a set that holds one takes
  one page of a function whose mask allows ways 0 and 1. Two lookups then
  set the tree of each set. Full sets take ways 2 then 1, 0 then 3, 3 then
  0 or 1 then 2, and two-way sets 1 then 0 or 0 then 1, chosen by the set
  index plus the slice number. One fill per set then evicts the pseudo-LRU
  victim. The four 4 KB sets that share a victim set evict in index order,
  and the lower two evict once more, so each victim set takes six moves and
  keeps only the last two. Every page that was in a set before its
  eviction is then looked up, and the slice models predict each response.
  The case also checks in the models that exactly one of these pages per
  set is gone, so that a wrong victim leaves a page that should be gone or
  loses one that should be held. Slices 0 to 3 and 4 to 7 take turns, so
  the lookups of one half overlap the fills of the other. The case takes
  20,139 cycles for 6,144 fills and 10,240 lookups.
- **Misaligned word accesses** (``registers``, mutant 8 of seed 3). The
  interface specification (section AHB-Lite port) serves only word
  accesses to word-aligned addresses, and a refused access ends with the
  two-cycle ERROR response and changes nothing. For each of ``haddr[1:0]``
  1, 2 and 3 the case writes the inverse of a way mask word and reads it
  back, writes 2 to CTRL (which would clear the counters) and reads
  STATUS, all at the misaligned address. Each access must end with ERROR
  after the two wait states of a refused access, and a register check
  follows. The AHB-Lite protocol itself does not allow such a transfer, so
  this checks the specification's rule for a master that breaks it.

Survivors left
--------------

No test was added for these. Mutants 22, 92, 95 and 98 change no output
that we could find, but none was proved, and the tool's own proof did not
finish in its time.

- **22** (``slice_outputs_valid`` stuck at 1). The flag hides the slices'
  outputs in the two cycles after a core reset in which the slices are
  still in reset. Those outputs are then at their reset values, because
  every core reset is at least 16 cycles long (specification, section
  Resets). A shorter reset would be outside the specification.
- **92** (the settle counter of the invalidation unit not loaded). The
  first invalidation after a reset then waits one cycle instead of four
  before the FIFO counts are noted, and later ones wait eight. By our
  reading of the RTL, a response that read an entry before step 255 cleared
  it reaches its FIFO in the cycle of ``st_walk_done``, before the count is
  noted even after one cycle. The four cycles leave room for a spine
  register that layout may add.
- **95** (slice 6's ``want_probe`` stuck at 1). The slice then probes in
  every idle cycle. A probe changes no state. While a fill is held, the
  extra probe comes in the cycle after its own one, before any op can
  change what it reads, so it captures the same choice. What is left are
  SRAM reads of valid rows that no output uses.
- **98** (slice 2's ``write_set_4k`` loaded in every cycle). This is the
  4 KB twin of slice mutant 106 (record Slice mutant 106). The register
  differs from the original only between a reset and the first fill's
  arrival. There it is read only for ``fill_here``, which does nothing
  without a write, and by the walk clear of ``evict_valid_q``, which is 0
  from the reset until the first probe loads it.
- **24** and **104** (the tree update of one 4 KB set: set 168 of slice 5
  takes other sets' lookups instead of its own, and set 244 of slice 2
  takes none). A wrong pseudo-LRU victim moves to the victim bank and still
  answers lookups, so it shows only when that set's evictions overflow its
  victim set with lookups between. A case that does this for all 2,048 4 KB
  sets needs about 7 fills per set with a two-way mask, about 27,000
  cycles of the 33,566 left in the budget. A case aimed at the two sets
  alone would be short, but it would test nothing that the draw did not
  already name.

Seed 3 survivors, by kind. On the landed bench 2, 8, 13, 15 and 96 are
caught by the two last cases, and 3, 19, 26, 30, 95, 98, 102, 105 and 107
are left:

- **4 KB pseudo-LRU state** (2, 13, 15, 26, 30 and 96). Each breaks the
  tree of one 4 KB set or the touch or pick logic of one slice. The sweep
  catches 2, 13, 15 and 96. It does not catch 30, because set 47 of slice
  6 gets the touch order 0 then 3 and the mutant shows only with 1 then 2,
  nor 26, which needs a second eviction after a fill.
- **Walk clear of a 1 GB fill in the fill unit** (3). Bit 1 of the 1 GB
  page mask is taken as part of the page in the fill unit's descriptor
  check. A 1 GB fill that arrives during a range invalidation of 0 or 1 bit
  that covers it, with ``va`` bit 1 unlike the descriptor's, would then be
  sent instead of dropped. No run sends that fill.
- **Misaligned word access** (8). A word access with ``haddr[1:0]`` not 0 is
  taken as aligned. The new case of ``registers`` catches it.
- **Clock of one 1 GB entry inverted** (19). Entry 14 of slice 2 takes its
  clock from the falling edge. No run was traced to see whether it changes
  a response.
- **Move against a walk** (95, control). A 4 KB entry that a fill evicts
  moves to the victim bank even when it matches the walk in progress. It
  shows only if the write comes after the walk has passed the victim set
  and before it reaches the 4 KB set.
- **Fill unit judged too early** (98, control). A held fill is judged in
  the cycle it is held, before its match includes that cycle's descriptor.
  It shows only for a fill held in the cycle that a matching invalidation
  is accepted.
- **Probes without a fill** (102 and 107, control). As mutant 95 of seed 2.
- **Walk start during a walk** (105, control). A slice takes a new
  ``iv_start`` while it walks. The top sends the next one only after every
  slice has reported its walk done, so no test at the top's ports reaches
  it.

What was not done
-----------------

- The survivors of the ``--seed 1`` draw (3, 14, 15, 18, 19 and 26, and
  control 91, 92, 93, 97 and 103) were not analysed, and that draw fails
  the bar of 26 of 30. Release 1.3 locks this bench, so they stand as
  findings for it.
- The check of the sweep that exactly one page per set is gone was not
  seen to fail by itself: the mutants that the sweep catches fail on the
  slice models' responses first.
- The seed 2 draw was not repeated on the landed bench.
- The cases that would catch most of what is left: range walks on victim
  pages that differ from the walk's VA in one bit each, as the range edges
  do for the other banks (3 of seed 2), a 1 GB fill against a narrow range
  invalidation (3 of seed 3), a 4 KB eviction timed inside a walk (95 of
  seed 3), touch orders that cover every pair in every set (30 of seed 3)
  and a second eviction after a fill (26 of seed 3).
- Under the bench's simulator the text of an existing check's failure
  (``exact_check``) prints its location as a number, so a failure is
  counted but hard to read. It is on the list of 1.2 messages and was left
  as it is.
- ``pages`` now ends 3,722 cycles inside its watchdog of 100,000 cycles.

Bench for the 1.3 GHz grade
---------------------------

The four draws ``--seed 1`` to ``--seed 4`` were run first on the bench as
released at 1.3 (commit 100f82f, ``so_mutN_13``), and then on the bench as
it lands for release 1.4 (commit cb077b3, ``so_mutN``), each as::

    signoff run signoff/vdtlb_top.toml --only mutants --seed N -j J --out build/so_mutN

with ``-j`` 2 to 5. Seed 3 on the 1.3 bench gives the survivors of the
table above, and seed 2 is the repeat of the older draw. This section
takes up the list What was not done above. Every draw of a
seed takes the same 50 mutants on both benches, and every mutant caught on
the 1.3 bench is caught on the new one. The default draw is the release
run's (section Sign-off of the record Bench for the 1.3 GHz grade).

======== ======== ======== ======== ======== ==============================================
draw     all,     control, all,     control, survivors on the new bench
         1.3      1.3      new      new
======== ======== ======== ======== ======== ==============================================
seed 1   24       15       27       19       14, 15, 19; 103 (107 proved equivalent)
seed 2   28       17       29       18       22; 92, 98 (13 proved equivalent, 11, 12
                                             and 17 set aside)
seed 3   26       15       27       16       19, 26, 30; 95, 98, 102, 105 (22 set aside)
seed 4   25       20       28       20       4, 30 (27 proved equivalent)
======== ======== ======== ======== ======== ==============================================

Counts are of 30 over all modules and of 20 in control logic, and the bars
are 26 and 14. On the 1.3 bench seeds 1 and 4 missed the first bar. Every
draw passes both bars on the new bench.

New cases
~~~~~~~~~

Six cases follow the last phase of ``hold`` (before its closing register
check) and of ``race``, each checked against the slice models or the fill
log. Together they add 4,887 core cycles at 0.769 ns.

- **1 GB entry fields** (``hold``). Every 1 GB entry of every slice takes a
  page with random VA, PASID, function, PA and permissions, and two more
  rounds from a reset flip the bits so that every stored bit is seen at
  both values while each page stays in its slice and entry. After the first
  round, 16 more pages per slice are filled with no lookup between them, so
  the tree moves by fill writes alone, and the models must show every entry
  replaced once. It catches mutants 3 and 23 of seed 4 (a PASID or function
  bit of one entry held at 1) and 18 of seed 1 (the value that a fill write
  gives one tree node inverted).
- **Victim replacement bit** (``hold``). In each slice four victim sets take
  two pages each through a function whose mask allows way 0 alone. A lookup
  then hits victim way 0, victim way 1 or the 4 KB bank, or the 4 KB page
  is filled again with a new PA, and a further eviction must replace the
  page that the replacement bit names. Each slice also takes a 4 KB fill
  under a zero mask, which must be dropped. It catches mutant 13 of seed 4
  (the victim bit written as if way 1 were touched) and 3, 91 and 92 of seed
  1 (the victim set touched by every lookup, an entry moved for a fill that
  matches its own page, and a zero-mask fill not dropped).
- **Range walk on victim pages** (``hold``). Pairs of victim sets hold pages
  whose VA bits 0 to 17 are each other's complement, so that each of those
  bits differs from the walk's VA in a page of every victim way, and
  further victim pages differ from it in one bit each from bit 22 up. A
  range walk of 22 bits must remove the first and keep the others. It
  catches mutant 3 of seed 2 (bit 4 of the range inverted in the compare
  of VA bit 7 in slice 5's victim bank) and control mutant 97 of seed 1
  (victim set 57 of slice 1 takes the walk clears of the other sets).
- **SRAMs at rest** (``hold``). With every port drained, the bench marks the
  slices at rest for 16 cycles, and the SRAM models fail any clock edge. It
  catches control mutants 93 of seed 1 (slice 7's victim SRAM clocked in
  every cycle), 95 of seed 2 and 107 of seed 3 (a slice that probes in
  every idle cycle).
- **Large fills beside a narrow range walk** (``race``). A range
  invalidation of 0 bits covers a 1 GB or 2 MB page that differs from its
  VA in every bit below the page. One such fill waits in the fill unit's
  holding register, behind a fill that lookups hold at its slice, when the
  invalidation is accepted, and another is taken at the edge that raises
  ``inv_done_valid``. Both must be dropped. It catches mutant 3 of seed 3
  (the page mask of the fill unit's input register) and 26 of seed 1 (that
  of its holding register).
- **One slice under a walk** (``race``). RX offers a lookup to one slice in
  every cycle for 150 cycles of a walk, and ``rx_req_ready`` may fall for a
  cycle or two at a time (interface specification, section Lookup ports).
  It was written for mutant 15 of seed 1 and does not catch it (below).

The runs that caught each mutant are in each draw's ``mutants.csv``.

Survivors
~~~~~~~~~

- **Seed 1, 14** (``rst_n`` of the acknowledge synchronizer held at 1 in
  ``error_start``). The ERROR of a refused access whose address phase falls
  in the first cycle after ``rst_fab_n`` rises, while the front end is
  still in its reset synchronizer. A case for it expected 4 wait states and
  the design gave 3 on the RTL as the mutant draws read it, so it was taken
  out before the bench landed. Open, with no case.
- **Seed 1, 15** (the dispatcher blocks a slice in every cycle that its
  slot request is seen, not one cycle in three). Only the cycles in which
  ``*_req_ready`` is low change. The case above bounds a low run at two
  cycles, which the mutant also keeps, because the walk catches up in the
  extra free cycles and the slot request falls. A check of the number of
  blocked cycles against the specification's one cycle in three, in the
  same case, would cost no further cycles. It was not written in this
  bench.
- **Seed 1, 19** (bit 1 of the 2 MB SRAM's write data inverted in slice 2).
  The bit is VA bit 1 of the entry in way 0. A 2 MB entry's VA bits 0 to 8
  are compared nowhere: the lookup compare, the fill's match and the walk's
  descriptor match take bits 9 to 35, and the response takes its low PA
  bits from the request. The bit is only written back with the row, so no
  output changes. This rests on reading the RTL, and no proof was run.
- **Seed 1, 103 and seed 3, 95** (the move of an evicted entry ignores the
  walk's descriptor, for op 2 or for every op). The descriptor can only
  match an evicted entry if the fill was probed before the walk reached its
  4 KB set. A slice probes a fill only when no walk step is left to issue,
  and the top sends ``iv_start`` only when no fill is in any slice, so
  every 4 KB set has been walked before a probe and a valid entry found by
  it never matches. No traffic at the top's ports reaches the change.
- **Seed 2, 22 and 92, seed 2 and 3, 98, seed 3, 102 and 105.** As in the
  section Survivors left above (22, 92, 98 of seed 2, and the probes
  without a fill of 102) and in the list of seed 3 survivors (105, a walk
  start during a walk, and 98 of seed 3, a held fill judged in the cycle it
  is held). For 98 of seed 3, the fill that is judged a cycle early cannot
  be sent while the invalidation waits to start, so no port should change.
  That is a reading of the RTL, with no proof.
- **Seed 3, 26 and 30, and seed 4, 4** (the tree of 4 KB set 154 of slice
  2 after a fill write, the tree of 4 KB set 47 of slice 6 after a touch of
  way 2, and victim set 15 of slice 6 marked by every move). A general case
  needs every set of the bank. For the 4 KB trees that is a second eviction
  after a fill and every touch pair in all 2,048 sets, over 12,000 fills or
  about 36,000 cycles, more than the allowance. For the victim bank it is
  two pages in every victim set of every slice, one removed by a walk and
  one kept, then a move into each slice after the walk and a lookup of
  every page: 1,536 fills and as many lookups, about 5,800 cycles.
- **Seed 3, 19** (the clock of 1 GB entry 14 in slice 2 inverted). The
  entry loads half a cycle early, so a lookup of the old page whose S1 is
  the refill's S0 cycle sees the new data. A case must place a lookup of
  each entry's page right before its refill at the slice, as the lookup
  right before a probe does for the 2 MB bank, for every entry of every
  slice: about 1,400 cycles.
- **Seed 4, 30** (bit 0 of the range held at 0 in the compare of VA bit 4
  of slice 2's 4 KB bank). It shows only at range 5, on a page of slice 2
  that differs from the walk's VA in bit 4. The range edges walk ranges
  below 18 in one slice only. The general case, eight walks with the range
  edges' pages in each slice, costs about 2,400 cycles.

The cases for seed 3, 19 (about 1,400 cycles) and seed 4, 30 (about 2,400)
fit the 6,479 cycles left, and the victim case for seed 4, 4 (about 5,800)
fits alone. None of them was written in this bench, and each draw already
passes its bars. They are the next cases to add, cheapest first.

What was not done
~~~~~~~~~~~~~~~~~

- No new case was seen to fail by itself on a bad input other than the
  mutants that it catches.
- The survivors that change no output rest on reading the RTL, except slice
  mutant 96 (record Slice mutant draws); no proof was run on the top.
