Top crossings at placement
==========================

Run t2 was the first top placement with the routed slice's timing view, so
the crossings between the top and the slice pins were timed for the first
time. Against the 600 ps that the slice budgets leave the top, three missed:

======================================= ============ ========== =========
crossing                                worst pin    t2 (ps)    t3 (ps)
======================================= ============ ========== =========
dispatch to u_slice3 and u_slice7       lkb_pasid    666.8      512.4
dispatch to u_slice0 and u_slice4       lka_pasid    n/a        575.6
fill to u_slice0 and u_slice4           fl_pa        604.9      527.5
walk to u_slice0 and u_slice4           iv_pasid     610.7      548.5
responses of u_slice3/7 to the FIFOs    rs_valid     584.4      550.7
slot request back to dispatch           st_slot_req  n/a        486.5
walk and fill done back to the units    st_walk_done 530.7      524.0
======================================= ============ ========== =========

Two causes were found in the paths. The dispatch registers sat at the west
end, so the lookup buses ran the full spine to the east column, and repair
stopped once the slice view was met, leaving chains of RVT BUFx2 and BUFx3
at about 90 ps a stage. For t3 the dispatch registers got a region of their
own at the mean x of the lookup pins (about 290 um), nets were cut at 100 um,
and repair aimed at the 600 ps budgets with 30 ps in hand. The cost is on
the path into the dispatch registers, which keeps about 40 ps, so the near
slices became the tightest targets. No mid-spine register is needed at
placement. Clocks were ideal and nothing was routed, so these figures move
once the tree and the wires are in.
