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
their capture flops are clocked about 30 ps after the mean arrival that the
port budget counts from, as the worst path above shows.

What was not checked
--------------------

- The script does not trace through logic, so the ports behind the gates in
  front of ``u_fill`` and ``u_inv`` are taken from the hold reports, which
  list only the worst ten paths of each group.
- The hold slack of the shift paths before repair was not measured, and
  neither was the slew on the crossing nets that design repair acted on.
- We did not try a layout with a lighter design repair on the global routes,
  so it is not known how many crossing repeaters could be saved.
