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

- Release 1.1 gives each slice SRAM a clock gate of its own. The reason is
  the power report of the release 1.0 slice sign-off (s15, 49.13 mW). The six
  SRAMs took 40.65 mW of it. 20.0 mW is the power that the limits state for
  them, and the other 20.65 mW is their clock pin energy of 1.345 pJ on each
  edge, paid in every cycle because each SRAM was clocked from the tree.
  Two versions of the enable were timed and measured with the sign-off's
  power check on the workload (``+test=random_mixed +seed=1``):

  ==================================== ========= ============== ============
  enable                               power     SRAM clock     setup, hold
                                                 duty, 4 KB     at sign-off
  ==================================== ========= ============== ============
  none (release 1.0, s15)              49.13 mW  100%           +7.9, +7.9
  every read or write cycle (run cg1)  45.88 mW  92.3%          +8.4, +7.7
  reads of rows with a valid entry,    32.94 mW  18.2 to 23.5%  +14.2, +8.4
  and writes (run cg2)
  ==================================== ========= ============== ============

  The first version keeps every read of release 1.0 and missed the 42 mW aim,
  because invalidation walks and lookups keep the 4 KB ways busy in 92% of
  the workload's cycles. The second version reads a way, or a 64x256 row,
  only when the bank state holds a valid entry there, since a row without
  one is never used in S1. It is the one that was kept. The slice has 22,574
  synthesized cells against 21,924 before. The outline and the ports are
  unchanged, and the top RTL is unchanged. The specification gives the enable
  under Slice storage.

- Release 1.2 changes the AHB-Lite front end's answer to refused register
  accesses. ``rtl/`` and ``tb/`` stay as released in 1.1, and the change is
  the patch ``eco/ahb_error_response.patch`` to ``vdtlb_ahb_slave.sv``, with
  the testbench patch beside it, which make applies to a copy in
  ``build/eco/``. The reason is the interface specification's 1.2 rule for
  the register map (section AHB-Lite port) and review findings DR-19 to
  DR-23. The locked 1.1 testbench fails on the patched RTL at its first
  unmapped read, and the patched testbench fails on the 1.1 RTL
  (``make eco-bench-fault``). The patch adds no register, and the top has
  9,291 synthesized cells against 9,264. The outline, the ports and the
  slice are unchanged, and the layout change is the metal-only ECO of
  ``flow/eco/``.

- After release 1.2 the two patches were applied to ``rtl/`` and ``tb/`` with
  ``git apply``, in a commit of their own (cb7e1e5). The reason is review
  findings DR-22 and DR-24: a full-layer respin that built ``rtl/`` as it
  stood would drop the 1.2 function, and a bench change would stop the
  testbench patch from applying. ``rtl/vdtlb_ahb_slave.sv`` is the only RTL
  file that changed. Release 1.2 still builds from the same commit, since
  the ECO's start is synthesized from a copy of ``rtl/`` with the RTL patch
  reversed (``build/start/rtl``), which must equal the digests of the 1.1
  RTL files in ``eco/rtl_1_1.sha256`` (``make start-rtl-check``). A
  synthesis from such a copy gave a netlist equal byte for byte to that of
  the release 1.2 run. The patches stay in ``eco/`` as the record of the
  change.
