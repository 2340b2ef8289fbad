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

Release 1.1
-----------

Three changes went into the layout of release 1.1, each against one class
of the table above:

- Placement buffers the slice crossings to a plan (``flow/top/crossings.tcl``,
  with its wire and repeater derivation in the top flow notes, section Slice
  crossings). The buffers of timing-driven placement on the crossing nets are
  removed, and each broadcast bit gets a root beside its driver and one trunk
  each way along the spine, with a BUFx12f in LVT at most 125 um apart and a
  tap at each column. Each response and status bit gets a tap at its slice
  pin and repeaters at the same spacing. The nets between planned buffers are
  kept from repair, and the last net of a response return, which fans out
  into the top logic, is left to it.
- The scan chains are stitched again after the clock tree, leaf by leaf
  (``flow/top/restitch_chains.tcl``). The first stitch walks one bit column
  across the nine entries of a response FIFO, each behind its own clock gate,
  so nearly every shift path ran from one gated subtree into another. The
  leaf changes along the 16 chains fell from about 2,040 to about 300.
- Hold is repaired on the extracted routes only (top flow notes, section
  Routing). On one layout the global routes read a leaf clock net of the
  spine at 56.7 ps of wire at FF, and their hold repair put 3,235 buffers on
  248 endpoints of the response FIFOs.

The spare cells (300, top flow notes, section Spare cells) are counted in a
class of their own. The ECO round then puts a BUFx2 at each of the 164 input
pins whose nearest load was more than 20 um away, for the top's timing view
(top flow notes, section Finish and GDS). The same command on the release
1.0 build (r21), on the build of the whole run r22 before those buffers, and
on the release build of 1.1 (r23):

========================== ========= ========= =========
kind                       1.0 (r21) r22       1.1 (r23)
========================== ========= ========= =========
kept as synthesized        2,759     3,054     3,054
scan twins                 3,388     3,388     3,388
resized by repair          3,135     2,822     2,822
port buffers               623       621       622
slice crossing repeaters   6,032     3,575     3,575
hold buffers               1,648     781       781
clock tree                 235       237       237
scan lockup                1         1         1
spare cells                0         300       300
timing repair              2,700     2,619     2,782
**placed cells**           20,521    17,398    17,562
cell area (um2)            2,879.2   3,049.3   3,061.3
========================== ========= ========= =========

The script takes a buffer on a port net as a port buffer, so the new pin
buffers count there, and the 163 buffers that were the first cells on those
nets before now count under timing repair.

The synthesized top is 9,264 cells against 9,282, because synthesis reads
the new slice's timing view. The crossing repeaters are 2,859 planned
buffers and 716 that repair added on the last nets of the returns and on the
slice scan outputs. A broadcast bit from ``u_dispatch`` takes five, and one
from ``u_fill`` or ``u_inv`` seven, against 13 to 16 before. The cell area
rose by 170 um2, since every planned repeater is a BUFx12f.

The hold buffers by the routes that ``--trace "hold buffers"`` lists, summed
by their endpoint (a route to an SI pin is a shift path, and a route into a
D pin of ``u_fill`` or ``u_inv`` or from a ``fill_`` or ``inv_`` port is a
fill or invalidation input):

========================== ========= ========= =========
hold buffers               1.0 (r21) 1.1       aim
========================== ========= ========= =========
shift paths                804       155       100
fill and invalidation in   809       501       300
other                      35        125
========================== ========= ========= =========

We tried three ways of clocking the fill and invalidation capture flops about
20 ps early, as the top flow notes describe under Host input clocks. The
first cut these buffers to 161 on one layout and raised the total to 2,874
on the next, because the moved gates loaded the tree. The second, which let
no leaf become later, found no move for ``u_fill.incoming``. The third, with
a tap buffer of its own for each gate, left the branches that the gates
left lighter, and setup at global route fell to -116.7 ps. None is in the
flow, so both hold classes miss their aims and stay open.

The top flow answers a small change with a wide spread. Between the builds
of this work, the same scripts with one spacing or one spare grid changed
gave 16,394 to 19,907 placed cells and 561 to 4,045 hold buffers, and the
hold repair on the global routes drove most of that spread. The figures above
are those of the build that release 1.1 repeats at 8 threads.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The flow keeps to commands that give no net a layer of its own, so the
  trunks lie on whatever layers the router picks, about a third of their
  length on M2 and M3. On M6 alone their RC would be half as large.
- The classes of hold buffers come from the trace of the script, which
  lists routes by the first cell behind a buffer. A route through logic into
  a ``u_fill`` register other than ``incoming`` counts as a fill input.
