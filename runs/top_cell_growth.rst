Top cell growth
===============

The top has 9,282 standard cells after synthesis and 21,108 placed cells in
the final layout, against a plan of about 15,000. We counted where the
11,826 added cells come from on the build of the release run (r14, a clean
checkout of commit b2e7d96), with its synthesized netlist and final DEF::

    python3 checks/cell_growth.py build/top/synth.v build/top/final.def \
        --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
        build/slice/vdtlb_slice.lef --trace "slice crossing repeaters" --trace "hold buffers"

Cells are matched by instance name. A cell added by the layout is sorted
first by its name (port, hold and clock buffers, the lockup latch) and then
by its connections. A buffer or inverter on a port net is a port buffer, one
whose buffer tree reaches a clock pin is part of the clock tree, and one whose
tree reaches a slice pin is a slice crossing repeater. Repair buffers that
meet none of these stay under timing repair.

Cells by kind
-------------

========================== ========= ============
kind                       cells     area (um2)
========================== ========= ============
kept as synthesized        2,679     274.9
scan twins                 3,388     1,235.0
resized by repair          3,215     336.8
port buffers               620       47.9
slice crossing repeaters   6,668     639.2
hold buffers               1,622     127.8
clock tree                 242       38.1
scan lockup                1         0.2
tie cells                  0         0
timing repair              2,673     240.4
other                      0         0
**placed cells**           21,108    2,940.5
taps and endcaps           2,737     79.8
fill and decap             79,945    18,903.4
slices                     8         181,281.0
**all components**         103,798
========================== ========= ============

The first three rows are the 9,282 synthesized cells, none of which was
removed. The placed total and the cell area agree with ``reports/8_eco_summary.txt``
(``cells 21108``, ``cell_area_um2 2940.5``). Fill and decap are the largest
class by far, but they are physical only. None of them has a pin on a signal
net, and they take no part in the cell count of the plan.

Slice crossing repeaters
------------------------

The largest class of logic is the repeaters on the slice crossings. About
5,000 of them drive slice inputs and 1,700 carry slice outputs back to the
spine. Every lookup, fill and invalidation bit is a broadcast to all eight
slices, and the top pays 13 to 16 repeaters for each bit. A source is a
flop output of the spine or a slice output pin:

======================================== ========= =========
source and endpoints                     cells     sources
======================================== ========= =========
``u_fill`` to ``fl_pa`` of the slices    576       40
``u_dispatch`` to ``lka_va``             574       36
``u_dispatch`` to ``lkb_va``             526       36
``u_inv`` to ``iv_va``                   511       36
``u_fill`` to ``fl_va``                  469       36
``u_dispatch`` to ``lka_pasid``          326       20
``u_inv`` to ``iv_pasid``                299       20
``u_dispatch`` to ``lkb_pasid``          286       20
``u_fill`` to ``fl_pasid``               272       20
slice ``rs_pa`` to the response muxes    1,197     237
======================================== ========= =========

The same count on the DEF of each stage shows when they were added:

================= ========= ========= ========= =========
stage             3_place   5_cts     6_route   final
================= ========= ========= ========= =========
crossing          3,826     3,358     6,668     6,668
hold              0         779       1,622     1,622
placed cells      14,973    15,443    21,108    21,108
================= ========= ========= ========= =========

Placement adds the first 3,826, mostly by timing repair (2,580 named
``rebuffer``) and by the wire length cut of 100 um in ``repair_design``. The
second half comes from ``repair_design`` on the global routes in
``6_route.tcl``, which inserted 4,822 buffers in 4,648 nets, and the crossing
buffers named ``load_slew`` went from 867 to 4,174 there. The growth is
therefore driven by design repair (slew and wire length) on the long broadcast
nets rather than by setup repair. Setup at global route was -58.9 ps before
this repair and +4.7 ps after it, with setup and design repair in the same
pass, so the share of the new buffers that setup needed is not known. The
slice crossings end with 110.7 ps (into) and 41.9 ps (out of) of setup slack.

Hold buffers
------------

The 1,622 hold buffers are the third class. 779 came from the hold repair
after the clock tree and 843 from the one on the global routes.

- 1,039 sit on scan shift paths, between a QN and the next SI, mostly
  inside ``u_tx_responses`` (389), ``u_rx_responses`` (334) and ``u_fill``
  (164). These paths have no port or slice pin, so only the clock arrivals
  drive them. The flow leaves ``scan_en`` free so that shift paths get hold
  repair, and at FF the top flops spread over 24.2 ps of skew, which a
  direct QN to SI path can fail against 10 ps of uncertainty and 5 ps of
  margin.
- 438 are in front of the ``u_fill`` (300) and ``u_inv`` (138) register
  inputs, which take the fill and invalidation ports through one gate, and
  22 more sit directly on ``fill_pa``, ``fill_pasid`` and ``fill_va``.
- 31 sit between ``u_inv`` and the ``inv_done_tag`` outputs.

No hold buffer sits on a slice crossing. For the port paths, the budget is
the same at every port (a minimum input delay of 0 from the mean register
arrival), and the clock arrivals make the difference. The worst path before
repair, condensed from ``reports/5_cts_before_repair_hold_paths.txt`` (ps)::

    226.7   input external delay  (the mean arrival, taken at the reference register)
    251.6   u_inv.desc[76]$_SDFF_PP0_/D, data arrival
    259.2   u_inv.desc[76]$_SDFF_PP0_/CLK, behind u_inv.u_desc_gate and a leaf buffer
    -25.7   slack

The capture flop is clocked 32.5 ps after the arrival that the budget counts
from, while the port path through its buffer and one gate takes about 25 ps.
The fill inputs behave alike (-20.3 ps on ``u_fill.incoming[102]``). The
remaining hold margin of the top, +3.8 ps in the flow (``u_fill.incoming[106]``
from ``fill_perm[3]``) and +1.3 ps at sign-off, is on the fill port inputs.

Rebuilt layout
--------------

The layout was rebuilt with the fixed pin plan, the 1.8 um supply mesh and a
hold margin of 10 ps in the routed repair and the ECO round (runs r15 and
r16, commit 7b0cc8c, and unchanged at commit 8d25627). The same command on
that build counts 20,520 placed cells, 588 fewer than r14:

========================== ========= =========
kind                       r14       rebuilt
========================== ========= =========
kept as synthesized        2,679     2,759
scan twins                 3,388     3,388
resized by repair          3,215     3,135
port buffers               620       623
slice crossing repeaters   6,668     6,032
hold buffers               1,622     1,647
clock tree                 242       235
scan lockup                1         1
timing repair              2,673     2,700
**placed cells**           21,108    20,520
cell area (um2)            2,940.5   2,879.1
========================== ========= =========

The slice crossing repeaters are still the largest class, and they fell by
636. With every pin at its planned place on the spine side of its column,
the broadcast nets are shorter, and the buffers named ``load_slew`` fell
from 4,174 to 3,771. The response return (``rs_pa`` into the port muxes)
took 1,155 repeaters against 1,197.

Hold buffers rose by 25. The 10 ps margin moved them towards the fill and
invalidation register inputs (746 against 438), while the scan shift paths
inside the response FIFOs took fewer (556 against 723). None sits on a
slice crossing, so the budgets of the slice ports do not drive them. The
fill and invalidation inputs are the class that the margin grows, because
their hold check runs from the early arrival of the reference register to the
late arrival of the capture flop, as the worst path above shows.

Correction. An earlier version of this record said that these capture flops
are clocked about 30 ps after the mean arrival that the port budget counts
from. They are not. On the released build (r21), at FF with the final SPEF,
the mean over every ``clk_core`` register that is neither a macro nor a clock
gate, midway between early and late as the SDC takes it, is 219.7 ps. The 111
``u_fill.incoming`` flops are clocked from 217.7 to 224.8 ps, on average
0.7 ps before it, and the 80 ``u_inv.desc`` flops from 219.9 to 222.9 ps, on
average 1.7 ps after it. The reference register of the port budget
(``u_tx_responses.out[34]``) arrives at 205.7 ps early and 234.3 ps late.
The 32.5 ps of the worst path is that window of the derates, which a
reference pin gets no common path credit for, and not a late clock. The
record of release 1.0 is right that they are not late as a group. The figures
come from ``flow/top/capture_clocks.tcl``, run in the layout tool on the build
with the settings of the top stages, which writes ``reports/capture_clocks.txt``.

What was not checked
--------------------

- The script does not trace through logic, so the ports behind the gates in
  front of ``u_fill`` and ``u_inv`` are taken from the hold reports, which
  list only the worst ten paths of each group.
- The hold slack of the shift paths before repair was not measured, and
  neither was the slew on the crossing nets that design repair acted on.
- We did not try a layout with a lighter design repair on the global routes,
  so it is not known how many crossing repeaters could be saved.

Planned slice crossings
-----------------------

The release 1.0 top (slice s15, top r21) counts 20,521 placed cells with
the command above, 6,032 of them slice crossing repeaters (``load_slew``
3,771, ``rebuffer`` 2,037, ``max_length`` 224). Placement now buffers the
crossings to a plan instead (``flow/top/crossings.tcl``, described with its
wire and repeater derivation in Top layout, under Slice crossings).
The buffers of timing-driven placement on the crossing nets are removed, each
broadcast bit gets a root and one trunk each way along the spine with a
BUFx12f in LVT at most 150 um apart and a tap at each column, and each
response and status bit gets a tap at its slice pin and repeaters at the
same spacing. The planned cells and nets are dont_touch and held in place,
so neither repair in placement nor the one on the global routes adds
buffers to them. The wire length cut of the placement repair went from 100
to 172 um for the nets that the plan leaves.

The plan placed 2,781 buffers on 318 broadcast bits and 464 return nets.
The same count on the rebuilt top's ``final.def``:

========================== ========= =========
kind                       r21       planned
========================== ========= =========
kept as synthesized        2,759     2,867
scan twins                 3,388     3,388
resized by repair          3,135     3,027
port buffers               623       621
slice crossing repeaters   6,032     3,013
hold buffers               1,648     2,373
clock tree                 235       239
scan lockup                1         1
timing repair              2,700     2,637
**placed cells**           20,521    18,166
cell area (um2)            2,879.2   3,092.3
========================== ========= =========

The crossing repeaters fell by 3,019. They are ``spine_tap`` 819,
``spine_trunk`` 755, ``spine_root`` 318, ``return_tap`` 464,
``return_repeater`` 425 and 149 ``load_slew`` buffers of repair on crossing
nets outside the plan, mostly the slice scan outputs (57). A broadcast bit
from ``u_dispatch`` takes five repeaters and one from ``u_fill`` or
``u_inv`` seven, against 13 to 16 before. The repair on the global routes
inserted 1,795 buffers in 1,713 nets, against 4,780 in 4,541 before. The
cell area rose by 213 um2, since each planned repeater is a BUFx12f.

Timing held. From ``reports/8_eco_summary.txt``::

    ss_wns_ps 11.7
    ff_hold_wns_ps 10.4
    slices_into_setup_ss_ps 112.8
    slices_out_of_setup_ss_ps 58.3
    slices_into_hold_ff_ps 48.7
    slices_out_of_hold_ff_ps 68.4

At sign-off (``--only timing``, all eight timing checks passing) setup is
+22.5 ps (func, SS, ``u_tx_buffer.entry[0][48]`` to
``u_dispatch.tx_credits[2]``) and hold +9.9 ps (FF, a shift path in
``u_rx_buffer``), against +41.7 and +10.7 ps at release 1.0. The global route
reads setup into the slices at -40.3 ps, which no repair may mend there,
while the routed layout reads +112.9 ps on the same paths. Flat timing
(``make flat-timing``) reads setup +11.7 ps (func, SS) and hold +8.2 ps (FF),
against +33.8 and +8.2 ps at release 1.0.

Hold buffers rose by 725, and the placed total stays above the 16,500 that
the whole job aims at. The rise is not on the crossings. After routing the
top flops at FF spread over 39.3 ps, against 15.5 ps at release, and sit
6.7 ps after the mean slice register arrival instead of 6.4 ps before it.
After the clock tree both builds read about 25 ps, so the spread grows in
the route stage. The late flops hang on the gated trees of the response
FIFOs at x 150 to 225 um, around the busiest cut of the spine, and the early
ones lie at the east end. The shift paths in the response FIFOs (962 buffers against
556) and the port inputs of ``u_fill`` and ``u_inv`` take the most.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- Why the clock spread grows in routing was not found. The planned trunks
  take tracks on M4 and M6 in the spine (327 and 222 nets at the busiest
  cut, against 340 and 206 before), which may push clock routes aside.
- The flow keeps to commands that give no net a layer of its own, so the
  trunks lie on whatever layers the router picks, about a third of their
  length on M2 and M3. On M6 alone their RC would be half as large.
- Only the timing group of sign-off was run, not layout, DRC or IR drop.
Clock leaves and host input clocks
----------------------------------

Both classes of hold buffers are now mended at their cause in the clock tree
stage, before its first hold repair.

The first stitch of the scan chains follows location only. In the response
FIFOs it walks one bit column across the nine entries, and every entry has
its own clock gate and subtree, so nearly every shift path ran from one gated
subtree into another. ``flow/top/restitch_chains.tcl`` now stitches the
chains again once the leaves are known. Each chain keeps its flops, its ports,
its last flop and its fabric part, and the ``clk_core`` flops are walked leaf
by leaf, from the latest leaf to the earliest. The leaf changes along the 16
chains fell from 2,045 to 311, and the scan wire stayed at about 11,900 um.

The fill and invalidation inputs needed some 20 ps on every port path even
with the flops at the mean, and the tree builder had put a delay buffer in
front of both clock gates. On the estimates of the first hold repair the flops
were 3.5 ps (``incoming``) and 9.8 ps (``desc``) late. The stage now moves the
clock gates of ``u_fill.incoming``, ``u_inv.desc`` and ``u_fill.held`` up the
tree towards a lead of 21 ps at FF, as far as the 41.7 ps that sign-off allows
any port register at SS permits. From the stage log::

    5_cts: u_fill.u_incoming_gate.u_cell on clkbuf_leaf_4_clk_core (BUFx8_ASAP7_75t_SL),
        111 flops 21.3 ps before the mean at FF (was -3.5 ps), 37.3 ps from it at SS at most
    5_cts: u_inv.u_desc_gate.u_cell on clkbuf_leaf_4_clk_core (BUFx12f_ASAP7_75t_SL),
        80 flops 16.4 ps before the mean at FF (was -9.8 ps), 26.8 ps from it at SS at most
    restitch_chains: leaf changes on 16 chains from 2045 to 311, 5 repeaters removed

On the final layout the ``incoming`` flops are clocked 21.2 ps and the
``desc`` flops 19.1 ps before the mean at FF. The same command as above, on
the release and on the new build:

========================== ========= =========
kind                       r21       new
========================== ========= =========
kept as synthesized        2,759     2,839
scan twins                 3,388     3,388
resized by repair          3,135     3,055
port buffers               623       623
slice crossing repeaters   6,032     6,643
hold buffers               1,648     423
clock tree                 235       233
scan lockup                1         1
timing repair              2,700     2,672
**placed cells**           20,521    19,877
cell area (um2)            2,879.2   2,813.8
========================== ========= =========

The hold buffers by the pins that each one reaches:

================================== ========= =========
hold buffers reaching              r21       new
================================== ========= =========
scan inputs only (QN to SI)        802       64
QN to SI inside the response FIFOs 556       33
``incoming`` and ``desc`` D pins   688       161
``u_fill.held`` D pins             28        74
``inv_done_tag`` outputs           8         23
other endpoints                    122       101
================================== ========= =========

By stage, the hold buffers went from 559 to 122 after the clock tree, from
1,645 to 363 after routing, and the ECO round added 60 against 3. Timing, in
ps, from the stage summaries, the sign-off timing group and ``make flat-timing``:

================================== ================= =================
figure                             r21               new
================================== ================= =================
setup / hold, global route         +7.7 / -0.3       -25.7 / -2.1
setup / hold, after its repair     +25.1 / +11.5     +3.3 / +10.7
setup / hold, flow, final          +33.8 / +10.8     +32.4 / +10.1
setup SS / hold FF, sign-off       +41.7 / +10.7     +40.3 / +9.1
port register skew, SS, sign-off   16.8              36.0 (limit 41.7)
flat setup / hold                  +33.8 / +8.2      +32.4 / +8.2
================================== ================= =================

The worst hold at sign-off is now ``inv_pasid[11]`` to ``u_inv.desc[56]``
(+9.1 ps at FF, the same in every mode), and the widest port register at SS
is ``u_fill.incoming[27]``. The scan flush passed on all 16 chains, the
fault case failed on its cut chain, and the walk-order check passed.

Not mended or not checked:

- 161 buffers still sit in front of the fill and invalidation inputs. The
  lead that would clear them (about 26 ps at FF) would put these port
  registers about 45 ps from the mean at SS, over the limit. The window to
  the limit is 5.7 ps at sign-off, and the stage judges it on placement
  estimates.
- Moving ``desc`` earlier costs hold at the ``inv_done_tag`` outputs (23
  buffers against 8), and ``u_fill.held`` took 74 against 28.
- The slice crossing repeaters rose by 611. They vary with the repair on the
  global routes (a trial of the same change counted 5,050), and we did not
  look into them here.
- A restitched chain may start far from its ``scan_in`` port. Before repair
  that path read -104.2 ps at SS, and repair closed it.
- DRC, LVS, equivalence and the rest of the sign-off were not run on this
  layout.
