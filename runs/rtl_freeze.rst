RTL freeze
==========

The RTL was frozen at commit 42b0458. Later RTL changes need a reason from a
report, a review or a failing test, and each is recorded at the end of this
note. The last commit that changes ``rtl/`` is c55bfa6.

The runs that called for the last changes were:

- the slice's sign-off timing, which missed setup by 52.7 ps at a clock gate
  whose enable came from a pin (slice_pin_gate.rst, commit 332a5ff);
- the top workload, which measured 1,731 lookups per 1000 cycles against
  1,750 while fills behind walk steps raised ``st_slot_req`` (commit
  231eaab);
- the top bench, which saw responses out of order when ``rsp_ready`` fell and
  a covered fill installed during an invalidation (commit 42b0458).

Outlines that follow from the frozen netlist:

=================== ================================ ==========================
level               outline                          from
=================== ================================ ==========================
slice               162.648 x 139.32 um, 22,660 um2  54.0% utilization at the
                                                     floorplan, 21,924 cells
                                                     synthesized
top die             683.856 x 317.52 um, 217,137 um2 two rows of four slices
                                                     around a 30.24 um spine,
                                                     2.15:1
=================== ================================ ==========================

Changes after the freeze
------------------------

- Commit c55bfa6 replaces the reset synchronizer's test bypass with an
  instantiated AO22. The first whole sign-off run of the top found the raw
  ``rst_core_n`` reaching every core flop through a consensus term that
  synthesis had added to the select (top_signoff.rst, run r10). The slice
  RTL is unchanged, and so are both outlines. The top has 9,282 synthesized
  cells after the change, against 9,371 before.

The two bench cases that the models asked for are now written
(``+test=race`` and ``+test=pages`` of the top bench) and found no fault.
