Top placed cells
================

The top of release 1.1, which release 1.2 keeps, has 17,562 placed cells
against 9,264 synthesized ones. The plan for the 1.3 respin asks for about
16,500 placed cells, about 3,500 slice crossing repeaters and about 400
hold buffers (300 in front of the fill and invalidation inputs and 100 on
the scan shift paths). We counted the cells of the 1.1 layout by class and
by stage, read the repair reports of each stage, and tried the changes in
routed and extracted trials of the top.

What was read
-------------

The 1.1 layout was rebuilt from its placed database with the released
stage scripts at 3 threads (trial base). Its routed, finished and final
DEFs are byte for byte those of the release, so every trial below differs
from 1.1 only by its own change. The cells were counted with the method of
Top cell growth (section Release 1.1)::

    python3 checks/cell_growth.py synth.v final.def --lef CELL_LEFS SLICE_LEF \
        --trace "hold buffers" --trace "timing repair" --trace "port buffers"

The same count on the DEF of each stage of 1.1:

=========================== ======== ======== ======== ========
class                       placed   clock    routed   final
=========================== ======== ======== ======== ========
port buffers                621      621      621      622
slice crossing repeaters    3,105    3,058    3,575    3,575
hold buffers                0        328      779      781
clock tree                  0        237      237      237
timing repair               1,267    1,165    2,619    2,782
**placed cells**            14,558   14,974   17,396   17,562
=========================== ======== ======== ======== ========

The route stage adds 2,422 cells, and the largest part of them comes from
the design repair on the global routes. On 1.1 it inserted 2,373 buffers
in 2,283 nets, where it had one slew violation and 234 long wires to mend.
The layout tool counted 2,073 of those nets as running into or over a
slice, where its repair sharpens edges against switching neighbours. No
limit of sign-off asks for that. In the final count these buffers are the
1,401 ``load_slew`` buffers that timing repair gained on the route stage
and the 517 that the slice crossings gained on the last nets of the
responses and on the slice scan outputs. The congestion report of the
route stage counts 166 gcell edges over their adjusted capacity and none
short of real tracks, and the busiest cut of the spine carries 296, 301
and 220 nets on M2, M4 and M6.

What each class is for
----------------------

- Scan twins, resized and kept cells (9,264) are the synthesized netlist,
  and the layout removes none of them.
- Slice crossing repeaters (3,575) carry the lookup, fill and invalidation
  broadcasts and the response returns along the spine. The plan puts 2,859
  of them (top flow notes, section Slice crossings), and repair adds the
  rest on the last net of each return and on the slice scan outputs.
- Timing repair (2,782) buffers long nets and mends setup. 1,142 are
  ``rebuffer`` buffers of setup repair and 1,639 are ``load_slew`` buffers
  of design repair, most of them the edge repair above.
- Hold buffers (781) mend hold at FF. In 1.1, 501 stand on the fill and
  invalidation inputs, mostly in front of the ``u_fill.incoming`` and
  ``u_inv.desc`` flops, 155 on scan shift paths, 53 in front of the
  AHB-Lite flops of ``clk_fab`` and 72 on other paths. The port inputs need
  them because their hold check runs from the early arrival of the
  budget's reference register to the late arrival of the capture flop,
  without common path credit.
- Port buffers (622) are there because sign-off asks for a buffer at each
  switching port. ``buffer_ports`` puts 456, and the ECO round puts 164 more
  at input pins whose only load, a buffer of timing-driven placement that
  placement took as the port's own, stands 50 to 100 um inside. These are
  the DMA request inputs (162), ``rst_core_n`` and one scan input. Each such
  port carries two buffers.
- Clock tree (237), spare cells (300) and the lockup latch are needed as
  they are.

Cause
-----

Two classes grow for no limit. The edge repair of the layout tool on the
global routes adds about 1,900 buffers to nets into and over the slices,
and 164 input ports carry a second buffer because their first one stands
far from the pin.

Change proposed for 1.3
-----------------------

- The layout tool's repair of edges near hardened blocks is turned off at
  the end of the placement stage, before the clock tree, and stays off for
  every later stage. It comes after the repair of the placement stage,
  because with it that repair put inverter pairs on scan input nets, and
  the stitch by clock leaf after the clock tree follows buffers only. The
  setting needs a hook of its own in the layout tool's hooks.
- At the end of placement, where the only load of an input port is its
  port buffer and that buffer stands more than 20 um from the pin, the
  buffer is moved to the pin and held there (FIRM), with the same reach as
  the ECO round. 161 or 162 buffers moved in the trials, and none was left
  beyond the reach after legalization.
- The ECO round must also take an output port from the capture mode's list
  of hold endpoints. The released round stopped on ``inv_done_tag[7]`` in
  trial e1, because it looked the endpoint up as a pin. The trial's copy
  puts the chain in front of the port.

The trial stages are ``flow/trials/top_cells/3_place.tcl`` and
``8_eco.tcl``. The other stages are those of ``flow/top/``.

Trials
------

All trials start from the databases of the 1.1 build, run every later
stage to the final DEF, SPEF and netlist, and were counted as above.

- e_noise restarts at the route stage from a copy of the 1.1 clock tree
  database with the edge repair turned off.
- e1 restarts at the placement stage with both changes and the ECO round's
  correction. The same scripts at 4 threads gave the same final DEF.
- ae5 is e1 with the clock tree change of Flat clock skew (section Change
  proposed for 1.3).

=========================== ========== ========== ========== ==========
figure                      1.1        e_noise    e1         ae5
=========================== ========== ========== ========== ==========
stage reached               final      final      final      final
placed cells                17,562     15,988     15,544     16,571
slice crossing repeaters    3,575      3,065      3,125      3,110
timing repair               2,782      1,665      1,653      1,588
hold buffers                781        843        356        1,376
of them at fill and inv.    501        540        279        817
of them on shift paths      155        155        15         186
port buffers (of the ECO)   622 (164)  622 (164)  621 (2)    621 (2)
clock tree                  237        237        237        319
setup WNS, SS / FF (ps)     +16.9 /    +12.6 /    +29.6 /    +8.9 /
                            +168.8     +175.0     +171.4     +168.8
hold WNS, SS / FF (ps)      +44.2 /    +45.1 /    +36.6 /    +46.6 /
                            +17.1      +16.7      +10.2      +15.5
edges over adjusted cap.    166        166        168        363
router markers, DRC         0, 0       0, 0       0, 0       0, 0
wiring faults               0          0          0          0
flat clock skew, SS (ps)    77.7       not run    69.2       37.9
=========================== ========== ========== ========== ==========

Slack, router markers and wiring faults are the stages' own reports on the
finish stage's extraction and after the ECO round. No sign-off run was made
on a trial. Hold buffers are counted by their route as in Top cell growth.
A route into an SI pin is a shift path, and one into a ``u_fill`` or
``u_inv`` D pin or from a ``fill_`` or ``inv_`` port is a fill or
invalidation input.

The edge repair alone (e_noise) took 1,574 cells out, 510 of them crossing
repeaters. Its buffers were not needed for setup, because the setup repair
on the global routes made up the difference with 567 buffers against 75,
and setup ended at +12.6 ps. The pin buffers (e1) removed 162 of the ECO
round's 164 buffers, and setup at SS rose to +29.6 ps.

Hold buffers move least predictably, because they follow the clock
arrival of each capture flop against its launch or its reference register
at FF. e1 keeps the 1.1 tree builder, and its ``u_fill.incoming`` flops
were clocked 5 to 12 ps before the reference register at FF, so the fill
and invalidation inputs took 279 buffers. The clock tree change of ae5
takes that advance away and raises the top's clock insertion, and the hold
buffers rose to 1,376 (Flat clock skew, section Conflict with the hold
buffers). The placed cells still came to 16,571.

Which change moved which figure:

- Turning the edge repair off took 1,574 placed cells out, in timing
  repair and crossing repeaters.
- Moving the input buffers to their pins took 162 of the ECO round's port
  buffers out.
- The clock tree change took the flat skew from 69.2 ps to 37.9 ps and
  added 82 clock buffers and about 1,000 hold buffers.

With the edge repair off and the input buffers at their pins (e1), the
aims of about 16,500 placed cells, 3,500 crossing repeaters, 300 hold
buffers at the fill and invalidation inputs and 100 on shift paths are
met. With the clock tree change as well (ae5), the cell and repeater aims
are met and the hold aims are not.

What was not checked
--------------------

- No trial was signed off. The electrical limits, the port buffer check
  and the scan flush were not run on the trials, and the inverter pairs
  that repair may now put on scan paths after the stitch were not traced.
- The trials are single builds. Thread counts from 2 to 8 gave the same
  DEFs, so they are no second draw, and the spread that the top flow shows
  for a small change (Top cell growth, section Release 1.1) was not
  measured for these changes.
- The AHB-Lite inputs of ``clk_fab`` took 41 to 54 hold buffers in every
  trial and were not looked into.
