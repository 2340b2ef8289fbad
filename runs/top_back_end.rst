Top back end
============

Runs r0 to r6 took the top from placement to a routed, filled GDS; r7 is the
sign-off tool's timing and layout run on the routed top.

- r0 stopped at the clock tree with setup at -301.5 ps. After the tree,
  ``rst_core_n``'s input delay counted from the mean register arrival while
  its one-cycle bound ignores clock latency, which lost about 415 ps. It now
  counts from the plain ``clk_core`` edge.
- r1 and r2 overflowed at global route (18,552 edges short of real tracks in
  r1). The placer keeps every cell outside a region's group out of that
  region, so the logic of the west units was pushed past the region's edge
  and about 2,700 nets crossed it against some 1,400 tracks. Making the
  region longer made it worse. The end-of-spine regions were removed; only
  the dispatch registers and the centre keep regions.
- r3 failed detailed routing: the M7 power straps ran to the die edge and
  covered 13 north ports. They now stop at the core edge.
- r4 to r6 routed. Almost all router markers (4,433 of 4,464 in r6) were
  shorts against the slice abstract, whose M5 and M6 obstructions reached
  0.023 um past its pin edge; the abstract was then made true to the slice
  layout. Hold at FF missed by 2.5 ps on ``inv_pasid[19]`` in r6, which the
  top's ECO stage takes.

In r6, after extraction, the slice pins see 184.1 ps of insertion and 9.9 ps
of skew at SS, and the top's flops sit 1.9 ps from the slices' mean register
arrival. The worst cut of the spine, between slice columns 0 and 1, uses 278
of 840 tracks on M2, 393 of 630 on M4 and 252 of 472 on M6 (review finding
DR-07). The 16 top chains hold 211 or 212 flops each; the 97 ``clk_fab``
flops lead chain 13 behind one lockup latch.

Runs r7 and r8 followed the final slice (s9), whose abstract was made true
to its layout: write_abstract_lef drew its blockages over the outline of
every shape, and the slice's M5 supply straps end 0.023 um past the pin edge.
The blockages are now cut back to the die, with the 88 real strap overhangs
blocked on their own, and the router markers went from 4,464 to 0; the 31
markers that were not shorts (26 on V6, 3 on V5, 2 on V4) were all on nets
jogged around that band and went with it. The V6 arrays of the grid stand
48 nm apart at ``-cut_pitch 0.08``, against the rule's 45 nm. Sign-off's
electrical check then found 108 top ports that met logic with no buffer,
because repair had folded the placer's port buffers into logic; the buffers
are now inserted after the scan stitch and kept by dont_touch. The ECO stage
(flow/top/8_eco.tcl) runs after the finish stage and had nothing to do in r8.

r9, ``signoff run --only timing,layout`` and then ``--only decks`` on r8:
every item of slack, clocks, electrical, sdc, constrained, exceptions,
placement, macros, grid, routing, power, parasitics, corners and IR drop
passed, with setup +16.7 ps at SS and hold +4.4 ps at FF. LVS passed, tracing
metal and vias to the cells' pins. DRC passed on the 442 of 2,208 windows
that it sampled, in 61 minutes; the other windows were not checked. IR drop
fed at the grid's M9 pins was 0.24%, and 0.36% fed at the 50 um bumps (a run
of the IR check alone with the bump points as sources). The slices' power
enters only as their Liberty states it, which is nothing, so the top's IR
drop is an estimate that leaves out the slices' current.

===================== ========= ==========
figure                r6        r8 / r9
===================== ========= ==========
router markers        4,464     0
setup at SS (ps)      +25.4     +16.7
hold at FF (ps)       -2.5      +4.4
ports without buffer  108       0
===================== ========= ==========
