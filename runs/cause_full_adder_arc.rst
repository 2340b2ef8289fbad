Full adder arc in the top's timing view
=======================================

The top's timing views are written by the layout tool's model writer, which
leaves out every arc from one output of a cell to another. In the top these
are the CON to SN arcs of the full adder (FAx1). At release 1.2 the view step
therefore times every port with and without those arcs and corrects the setup
tables of ``rx_req_valid`` and ``tx_req_valid`` by the difference (Tools,
section Timing views of the top). We looked for the adders on the top's port
paths and tried keeping the cell out of the top's synthesis. In a routed and
extracted trial of the top from the 1.2 sources, the views written without
any correction pass the hand-off timing check at SS and FF.

What we read
------------

We copied the release 1.2 build of commit dbd20b5 (slice s18, the 1.1 top
and the ECO's top e3) into a build folder of our own and worked on the
copies:

- the ECO's database, SPEF, netlist and hand-off views and func constraints,
  and the hand-off timing check's logs of the release run;
- the 1.1 top's databases and netlist, and the slice's LEF and timing views,
  which every trial below reads unchanged.

``flow/trials/full_adder_paths.tcl`` times one corner of a hand-off folder
with its func constraints. For every FAx1 it lists the ports and registers in
its fan-in and fan-out and the worst path through CON and then SN. It then
reads the slack of every port on each edge with the CON to SN arcs and with
them disabled.

Cause
-----

The ECO's top holds 42 full adders, and two of them sit on port paths:

=================================== ========================================= ===== ================
module                              logic                                     FAx1  port in fan-in
=================================== ========================================= ===== ================
``u_rx_buffer``                     occupancy, ``count + accept - take``      1     ``rx_req_valid``
``u_tx_buffer``                     occupancy, ``count + accept - take``      1     ``tx_req_valid``
``u_tx_buffer``                     slice hash of its entries                 4     none
``u_dispatch``                      response credits                          5     none
``u_registers``                     event counters and their increments       17    none
``u_fill``                          slice hash of the incoming fill           14    none
=================================== ========================================= ===== ================

No adder has an output port in its fan-out. In the request buffer
(``vdtlb_request_buffer``) ``accept`` is ``req_valid & req_ready``, so the
port drives one input of the adder of ``count_next``. Its SN output goes on
to ``count`` and ``req_ready``. The library gives SN an arc from CON, and the
latest path from the port takes it, from A to CON and then from CON to SN
(53.5 ps and 31.6 ps at SS on ``_15155_`` in ``u_rx_buffer``). The view keeps
only the direct A to SN arc. Every other adder lies between registers, where the view
has nothing to model.

The arcs move three setup edges and no hold edge (slack in ps, func
constraints of the hand-off, block timed on its database):

======================= ============ ============== ============ ==============
port and data edge      SS, with     SS, without    FF, with     FF, without
======================= ============ ============== ============ ==============
``rx_req_valid`` rise   74.50        88.05          279.13       284.48
``rx_req_valid`` fall   76.94        84.59          273.65       280.86
``tx_req_valid`` fall   52.96        62.55          252.84       259.49
======================= ============ ============== ============ ==============

A view writer that keeps the arc is not to be had. The layout tool's writer
has no option for it, and the open timer drops these timing groups when it
reads the cell library (its warning 1212, "timing group from output port"),
so its writer cannot carry them either. We therefore keep the cell out of
the top.

Change proposed for 1.3
-----------------------

- The top is synthesized with FAx1 barred in all three Vt. The synthesis
  script in the tools folder takes an optional list of cells to bar
  (``SYNTH_DONT_USE``), empty by default, and the top's make include passes
  ``FAx1_*`` from release 1.3 on. With the list empty, both levels come out
  byte for byte as released: the top from the 1.2 sources gave the ECO's
  reference netlist of the release, and the slice the netlist of s18.
- The view step keeps its measure of the arcs between two outputs but writes
  the view as it comes and stops when any port edge moves through such an
  arc, because that view would read the port too well.
  ``flow/trials/timing_view.tcl`` is that step. It replaces the correction.
- The slice keeps its eight adders. None of them is on a port path (Tools,
  section Timing views of the top).

An RTL change would also take the adder off the port paths. The request
buffer can keep one flag for each of its two entries, set on a write and
cleared on a take, with ``head_valid`` as either flag and ``req_ready`` as
not both flags after the update. The port then reaches ``req_ready`` through
two gates and no adder. Synthesis may still turn other logic into adder
cells, and a later change may put one on a port path again, so we prefer the
barred cell with the view step's stop. The RTL was not changed.

Trial runs
----------

Both trials are the top from the 1.2 sources with the slice of s18, built in
``build/trials/NAME/top`` by the released top flow at 3 threads:

- fa1 (``fa_base``), the release settings. Its synthesized netlist is the
  ECO's reference netlist of the release, byte for byte (9,291 cells, 38
  FAx1).
- fa2 (``fa_dont_use``), the same with ``SYNTH_DONT_USE='FAx1_*'`` (9,398
  cells, no FAx1).

The 1.1 netlist of the release, laid out in the same way at 3 threads, gave
every DEF up to the final one and the final SPEF byte for byte as released,
so the trials differ from the release by their netlist alone. Each trial was
routed, extracted and taken through the ECO round::

    make THREADS=3 TOP_BUILD=build/trials/fa_dont_use/top -o build/trials/fa_dont_use/top/synth.v top-eco

The ECO round of fa1 stopped. Its capture mode listed eight output ports
(``inv_done_tag[0]`` to ``[7]``, hold -7.6 to +1.3 ps at FF) among the hold
endpoints, and the round looks each endpoint up as a pin, which the layout
tool refused with an error (Tools, section Log excerpts).
``flow/trials/8_eco_ports.tcl`` runs the released round with such a name
looked up as a port, and fa1 finished with it (16 hold buffers, 12 of them
in front of these outputs). The round of fa2 ran as released.

From each final database the func constraints were written by
``flow/common/write_sdc.tcl``, and the SS, TT and FF views by
``flow/trials/timing_view.tcl``, with the hand-off step's settings. The
hand-off timing check then read them from the trial's folder::

    HANDOFF_FOLDER=build/trials/fa_dont_use/handoff/vdtlb_top make handoff-timing-check \
        HANDOFF_CHECKS=build/trials/fa_dont_use/checks

Written from the ECO's database, the func constraints equal the released
file byte for byte. We also wrote the ECO's views without correction, as the
release would have without it. Sign-off timed each trial in the slack group
(``flow/trials/vdtlb_top_trial.toml``), and fa2 also in the equiv and rtl
checks::

    signoff run flow/trials/vdtlb_top_trial.toml -D trial=fa_dont_use --only slack \
        --out build/trials/fa_dont_use/signoff_slack -j 3

Results
-------

The views against the block in the hand-off timing check (slack and
differences in ps):

=============================================== =============== =============== =============== ===============
figure                                          1.2, as written 1.2, released   fa1, as written fa2, as written
=============================================== =============== =============== =============== ===============
FAx1 in the top                                 42              42              38              0
FAx1 on a port path                             2               2               2               0
port edges moved by the arcs, SS                3               3               3               0
``rx_req_valid`` setup, block / view, SS        74.5 / 84.7     74.5 / 74.6     4.7 / 6.0       64.2 / 64.2
``rx_req_valid`` rising edge, block / view, SS  74.5 / 88.1     74.5 / 74.6     19.0 / 35.1     64.2 / 64.2
view minus block, SS                            -1.6 to +10.2   -1.6 to +0.8    -2.0 to +1.5    -1.8 to +1.1
view minus block, FF                            -1.7 to +7.2    -1.7 to +1.1    -2.6 to +2.2    -2.2 to +1.5
hand-off timing check                           fails           passes          passes          passes
view step of ``flow/trials/timing_view.tcl``    stops           not run         stops           passes
=============================================== =============== =============== =============== ===============

The check failed on the 1.2 view as written with ``FAIL  ss no optimistic
port: 1 of 1204 port checks more than 10.0 ps better in the view:
{rx_req_valid setup +10.2 ps}``. On fa2 every item passed (``FIGURE  ss: 1204
port checks compared, view minus block from -1.8 to +1.1 ps``). The fault
case of the check (``make handoff-timing-check-fault`` on fa2's views) failed
on the scaled ``rx_rsp_valid`` arcs as it must. The view step stopped on the
ECO's top and on fa1 with ``rx_req_valid slack_max_rise +13.55 ps`` and
``+16.06 ps through an arc between two outputs`` and wrote ``no port passes
an arc between two outputs`` on fa2.

The trials themselves:

=========================================== =================== =============== ===============
figure                                      1.2 release (e3)    fa1             fa2
=========================================== =================== =============== ===============
synthesized cells                           9,291               9,291           9,398
synthesized cell area, standard cells       1,582.2 um2         1,582.2 um2     1,588.3 um2
SLVT cells after synthesis                  18                  18              56
worst slack of the synthesis estimate       +1 ps               +1 ps           +4 ps
placed cells, no fill                       17,562              18,568          18,443
cell area                                   3,061.3 um2         3,244.5 um2     3,279.9 um2
hold cells                                  779                 1,390           1,073
SLVT share of the top                       16.6%               25.7%           26.1%
setup, SS / FF, sign-off                    +26.7 / +164.0 ps   -27.9 / +122.3  -2.0 / +151.7
hold, SS / FF, sign-off                     +43.6 / +16.6 ps    +42.8 / +14.8   +50.9 / +16.0
setup, SS / FF, flow                        +16.9 / +168.8 ps   +1.8 / +153.1   +13.9 / +163.4
hold, SS / FF, flow                         +44.2 / +17.1 ps    +43.1 / +16.1   +51.0 / +16.9
=========================================== =================== =============== ===============

The sign-off figures are the worst of every mode, and the flow figures are
those of the ECO round. In the release column the synthesis rows are of the
ECO's reference netlist, which fa1 equals, the layout rows of the 1.1 top,
which the ECO leaves unchanged in cells, and the sign-off rows of e3. In fa2
the equiv and rtl checks passed (6 of 6 items each).

Cost
----

Barring FAx1 costs 107 cells and 6.1 um2 of standard cell area at synthesis
(0.4%), and the estimate's worst slack rose from +1 to +4 ps. The delay of
the former adder logic, timed on both netlists without wires and with ideal
clocks at SS (``flow/trials/adder_delay.tcl``):

========================================================== ============ ============
latest arrival at                                          fa1 (ps)     fa2 (ps)
========================================================== ============ ============
``u_rx_buffer.count``, ``req_ready`` from ``rx_req_valid`` 139.9        155.9
``u_tx_buffer.count``, ``req_ready`` from ``tx_req_valid`` 146.0        198.7
``u_rx_buffer.count``, ``req_ready`` from any start        623.1        631.0
``u_dispatch`` response credits                            656.9        648.8
``u_dispatch`` lookup valid bits                           615.2        568.7
``u_registers.counter``                                    663.5        659.0
``u_fill.held``                                            580.7        580.1
========================================================== ============ ============

The paths between registers do not get slower. The logic behind the DMA
valid inputs grew by 16 and 53 ps, where synthesis had slack to spare. After
routing it does not show, because 190 to 230 ps of buffers from the pin to
the spine come first on these paths. The cells after those buffers take 181
ps from ``tx_req_valid`` in fa2 against 216 ps with the adder in fa1, and
``tx_req_valid`` has 25.6 ps of setup slack at SS against 27.6 ps. Every
other difference between the trials is the layout's. Any change of the
netlist moves placement, the clock tree and the hold buffers by more than the
change itself costs (fa1 against fa2: 317 hold cells, 26 ps of setup at
sign-off).

Findings beside the cause
-------------------------

- The ECO round of the top stops when an output port is among the capture
  hold endpoints, as in fa1. The release builds never had one.
- The hand-off timing check compares the worst edge of each port only. On
  fa1's view as written it passed, while the view read the rising edge of
  ``rx_req_valid`` 16.1 ps better than the block (35.1 against 19.0 ps). The
  falling edge was the worse one on both sides. The view step's own measure
  works on each edge. The check has since been changed to compare each
  edge of each port (Own checks, section Hand-off timing views).
- The flow's stages read the constraints before the extraction, so the port
  budgets count from a register chosen without the wires of the clock tree.
  Sign-off and the hand-off constraints choose it on the extracted tree. In
  fa2 the flow reads +13.9 ps at SS and sign-off -2.0 ps, at ``tx_rsp_ready``
  to ``u_tx_responses.out[31]``. In the release the flow and the hand-off
  constraints both read +16.9 ps.
- Neither trial meets setup at SS in sign-off. fa1 misses by 27.9 ps at
  ``fill_valid`` (15 endpoints) and fa2 by 2.0 ps (2 endpoints). Both misses
  are on port paths without an adder, and the 1.3 respin must close them.
- Both trials need far more repair than the 1.1 top (1,073 and 1,390 hold
  cells against 779, and 26% SLVT at the top against 16.6%), with or without
  the change.

Not run or not checked
----------------------

- The trials ran the slack group of sign-off, and fa2 also equiv and rtl.
  Bench, DRC, LVS, power, IR drop and the other groups were not run on them.
- The TT views were written but not compared, since the check reads SS and
  FF.
- The change of the synthesis script, the top's make include and the view
  step are proposals. The trial synthesis ran with the script's change.
- The RTL change of the request buffer is described and was neither made nor
  tested.
- One trial was built of each kind. Another draw of the layout was not tried.
