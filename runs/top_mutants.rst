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

All draws are ``signoff run signoff/vdtlb_top.toml --only mutants -j 2``
(``-j 1`` for seed 3 before) on the 1.2 sources, with the seed and the run
folder under ``build/`` below. The "before" draws ran on
a copy of the sources at the fold (commit cb7e1e5, whose rtl/ and tb/ were first
committed as d14d59a), that is, with the 1.2 bench.

Tallies
-------

==== ================== ============= ============= ===========================================
seed run folder         all (of 30)   control       survivors
                                      (of 20)
==== ================== ============= ============= ===========================================
1    e3 (release 1.2)   28            20            5, 29
1    ``so_mut1``        30            20            none
2    ``so_mut2_base``   26            16            3, 22, 23, 24, 92, 95, 98, 104
2    ``so_mut2``        27            16            3, 22, 24, 92, 95, 98, 104
3    ``so_mut3_base``   21            14            2, 3, 8, 13, 15, 19, 25, 26, 30, 95, 96,
                                                    98, 102, 105, 107
3    ``mut3_pages``     22            14            as before, less 25
==== ================== ============= ============= ===========================================

The seed 3 draw at 1.2 fails the tool's bar of 85% (21 of 30), and the final
bench still fails it (22 of 30). ``mut3_pages`` is not a draw. There was no
time left for a whole seed 3 draw on the final bench, so we built the seed 3
draw's mutated netlist with the final bench and ran ``+test=pages`` alone
on each of its 15 survivors, with the tool's command line (logs in
``build/mut3_pages``). ``pages`` is the
only run that changed, and its earlier phases are as they were, so a mutant
that the 1.2 bench caught is still caught.

The seed 1 draw at the ECO's configuration read ``build/eco/rtl``. The
same draw on ``signoff/vdtlb_top.toml`` reads ``rtl/`` and gives the same
50 mutants with the same numbers and changes. In the seed 2 draw, mutants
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

Seed 3 survivors, by kind:

- **4 KB pseudo-LRU state** (2, 13, 15, 26, 30 and 96). Each breaks the
  tree of one 4 KB set or the touch or pick logic of one slice. As with 24
  and 104, a wrong victim moves to the victim bank and still answers, and
  none was caught.
- **Walk clear of a 1 GB fill in the fill unit** (3). Bit 1 of the 1 GB
  page mask is taken as part of the page in the fill unit's descriptor
  check. A 1 GB fill that arrives during a range invalidation of 0 or 1 bit
  that covers it, with ``va`` bit 1 unlike the descriptor's, would then be
  sent instead of dropped. No run sends that fill.
- **Misaligned word access** (8). A word access with ``haddr[1:0]`` not 0 is
  taken as aligned. The interface specification serves only word-aligned
  word accesses, but no run makes such an access, and AHB-Lite does not
  allow it.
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

- The seed 3 draw ended after the bench was frozen for the final draws, so
  its survivors got no new test, and no whole seed 3 draw ran on the final
  bench.
- The cases that would catch most of what is left are a pseudo-LRU sweep of
  every 4 KB set with its victim set overflowing (2, 13, 15, 24, 26, 30, 96
  and 104), range walks on victim pages that differ from the walk's VA in
  one bit each, as the range edges do for the other banks (3 of seed 2), a
  misaligned word access (8 of seed 3), a 1 GB fill against a narrow range
  invalidation (3 of seed 3), and a 4 KB eviction timed inside a walk (95 of
  seed 3).
- The SRAM models' clock check, which a define of the functional benches
  enables, was not yet in ``tb/models`` and was not run with this bench.
