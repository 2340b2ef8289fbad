View step of the top for release 1.3
====================================

The top's view step (``flow/top/timing_view.tcl``) now writes each corner's
view as the layout tool's model writer gives it. It times every port on each
data edge with the arcs between two outputs of a cell and with them
disabled, writes both slacks to ``vdtlb_top_CORNER.arcs.rpt`` beside the
view, and stops when any edge moves by more than 0.01 ps. A view that fails
is written to the work folder only. The correction of release 1.2 is
removed. The cell that has such an arc, FAx1, is barred from the top's
synthesis (Tools, section Timing views of the top).

What ran
--------

We ran the step on the two routed trials of the full adder record (Full
adder arc in the top's timing view, section Trial runs), from copies of
their ECO round databases, SPEF and netlists and of the s18 slice's LEF and
views. fa1 is synthesized with FAx1 allowed, and fa2 with it barred. Each
corner ran through the view rule of the hand-off, at 2 threads, with the
slice files held as they are::

    make -o build/slice/vdtlb_slice.lef -o build/slice/vdtlb_slice_ss.lib \
        -o build/slice/vdtlb_slice_tt.lib -o build/slice/vdtlb_slice_ff.lib \
        HANDOFF_BUILD=build/trials/fa_dont_use/handoff \
        HANDOFF_TOP_DB=build/trials/fa_dont_use/top/8_eco.odb \
        HANDOFF_TOP_SPEF=build/trials/fa_dont_use/top/vdtlb_top.spef \
        build/trials/fa_dont_use/handoff/vdtlb_top/vdtlb_top_ss.lib

The same command gave TT, FF and the func constraints, and fa1 with
``fa_base`` in place of ``fa_dont_use``. The hand-off timing check then
read fa2's folder, with its database, SPEF and netlist linked in::

    HANDOFF_FOLDER=build/trials/fa_dont_use/handoff/vdtlb_top make handoff-timing-check \
        HANDOFF_CHECKS=build/trials/fa_dont_use/checks

Every view that the step wrote equals the trial's view of the same corner
byte for byte, on fa1 and fa2, and both func constraints equal the trial's.

Results
-------

On fa2 the step passed at SS, TT and FF and printed, at SS (long lines
wrapped)::

    timing_view: SS setup 11.3 ps, hold 50.3 ps on the real database
    timing_view: 0 arcs between two outputs in the masters of the top
    timing_view: wrote build/trials/fa_dont_use/handoff/vdtlb_top/vdtlb_top_ss.lib, no port edge
        moves through an arc between two outputs (2472 port edges timed, measure in vdtlb_top_ss.arcs.rpt)

On fa1 it stopped at every corner. At SS it printed these lines, the last
as its error::

    timing_view: 3 arcs between two outputs in the masters of the top
    timing_view: rx_req_valid setup rise +16.06 ps through an arc between two outputs
    timing_view: rx_req_valid setup fall +1.19 ps through an arc between two outputs
    timing_view: tx_req_valid setup rise +7.28 ps through an arc between two outputs
    timing_view: SS: 3 port edges move through an arc between two
        outputs, which the view leaves out (rx_req_valid setup rise +16.06 ps, rx_req_valid setup
        fall +1.19 ps, tx_req_valid setup rise +7.28 ps); the view is in
        build/trials/fa_base/handoff/work/vdtlb_top_ss.lib, and the measure in
        build/trials/fa_base/handoff/vdtlb_top/vdtlb_top_ss.arcs.rpt

At TT it named four edges (``rx_req_valid`` rise +10.06 and fall +3.38 ps,
``tx_req_valid`` rise +5.00 and fall +2.26 ps), and at FF three
(``rx_req_valid`` rise +7.41 and fall +2.19 ps, ``tx_req_valid`` fall +1.36
ps). These are the figures of the trial's step. No hold edge moved. The
hand-off folder was left with the measure and no view, and a view of SS put
there beforehand was deleted. With the threshold set to zero in a scratch
copy of the step, fa1 at SS gave the same three edges (+16.059388, +1.185180
and +7.275513 ps) and no other, so an edge that no such arc reaches keeps
its slack exactly.

The hand-off timing check passed every item at every corner on fa2's views
(view minus block in ps, 1,204 port checks and 2,408 port edge checks at
each corner):

====== ====================== ========================= ========================= ===========================
corner worse edge of the port rising edge               falling edge              more than 10 ps better
====== ====================== ========================= ========================= ===========================
SS     -1.8 to +1.1           -1.8 to +1.1              -1.9 to +1.1              0
TT     -1.9 to +1.3           -1.9 to +1.3              -2.0 to +1.3              0
FF     -2.2 to +1.5           -2.1 to +1.5              -2.2 to +1.5              0
====== ====================== ========================= ========================= ===========================

The check read the TT view as well as SS and FF (``model: TT: 655 ports
timed through vdtlb_top_tt.lib``), and compared each edge of each port. Its
worst input setup at SS is -0.9 ps at ``tx_rsp_ready`` in the block and in
the view, the port where sign-off found fa2's miss of 2.0 ps. Both fault
cases of the check (``make handoff-timing-check-fault`` with
``HANDOFF_BUILD=build/trials/fa_dont_use/handoff``) failed on broken copies
of fa2's views at every corner as they must: the shifted rising edge of
``rx_req_valid`` read 15.0 to 15.1 ps better, and the scaled arcs of
``rx_rsp_valid`` 73.0 to 118.8 ps better.

For comparison we ran the check on fa1's views as the step wrote them into
the work folder. It failed at SS (``{rx_req_valid setup rise +16.1 ps}``)
and TT (``+10.1 ps``) and passed at FF, where the rising edge reads 7.4 ps
better, inside its 10 ps rule. The step stops at all three corners.

Fault target
------------

``make view-step-fault`` runs the step at SS on a top that keeps the full
adder and passes only if the step stops on an edge of ``rx_req_valid``,
writes its measure and leaves no view. On fa1's database it passed::

    make view-step-fault VIEW_FAULT_DB=build/trials/fa_base/top/8_eco.odb \
        VIEW_FAULT_SPEF=build/trials/fa_base/top/vdtlb_top.spef HANDOFF_CHECKS=build/trials/fa_base/checks

On fa2's database it failed as it must (``FAIL view-step-fault: the view step
passed build/trials/fa_dont_use/top/8_eco.odb``).

Without a database given, the target synthesizes the top's RTL with
``SYNTH_DONT_USE`` empty into ``build/view_fault/top/`` and builds it to the
finish stage. In a checkout of commit e5b179c with this change applied and
the s18 slice's LEF, views and GDS copied into ``build/slice/``, ``make
THREADS=3 view-step-fault`` took 1 min 40 s. Its netlist equals fa1's byte
for byte (38 FAx1), ``build/top/`` was not written, and the step stopped
with ``rx_req_valid setup rise +5.64 ps``, ``tx_req_valid setup rise +8.73
ps`` and ``tx_req_valid setup fall +4.37 ps``. These differ from fa1's
because that checkout's top flow places and repairs differently. The target
therefore needs only committed files and a slice build.

Not run
-------

- The step was not run on the respun top of release 1.3, which was not
  built here, nor through ``make handoff``. Its views, LEF and SDC of the
  other modes were not written.
- Sign-off was not run. The trials' sign-off figures are those of the full
  adder record.
- ``view-step-fault`` is not in the list of own checks.
