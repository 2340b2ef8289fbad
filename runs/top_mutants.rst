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
