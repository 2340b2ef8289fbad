Timing exceptions
=================

The top's sign-off run r14 counts 20 exceptions covering 3,554 endpoints, and
the slice's run s11 counts 4 covering none. Both counts include the case
analysis of the two modes. The multicycle paths from ``scan_en`` and
``test_mode`` are set only in the layout flow, so no sign-off run counts
them. This record lists every exception of both levels, the endpoints it
covers, and whether those are exactly the endpoints its reason names.

One exception went past its reason, the hold false path on ``rst_core_n``
in shift mode (below). Shift mode now holds ``rst_core_n`` at 1 by case
analysis, as the tester does while the chains shift, and the top's partial
sign-off run r16 on the unchanged layout counts 21 exceptions covering 318
endpoints. The counts in the tables are those of r14, before the fix.

Counts
------

Endpoint counts of the sign-off exceptions are the sign-off tool's own, from
its audit of r14 at SS. We listed the endpoints themselves in our own OpenSTA
session on the r14 layout and SS parasitics, with the project's constraints
sourced as sign-off sources them, and got the same counts. Its slacks
reproduce r14's (``u_ahb.held_address[1]`` to ``u_registers.access_address[1]``
at +1,301.7 ps in shift mode). The flow's multicycle paths were counted the
same way, with the unmoded constraints, on the layouts of r14 and s11.

The 3,554 endpoints are the sum over both modes and over each
``set_max_delay`` and its ``set_false_path -hold``: 164 in func mode and 3,390
in shift mode, of which 3,236 come from the core reset port alone.

Top
---

================== ===== ========================== =============================== =================== ==============
line               mode  kind                       from, to                        endpoints           as reasoned
================== ===== ========================== =============================== =================== ==============
top_func.sdc:7, 9  func  case analysis 0            ``scan_en``, ``test_mode``      mode setting        yes
top_shift.sdc:7, 9 shift case analysis 1            ``scan_en``, ``test_mode``      mode setting        yes
top_shift.sdc:12   shift case analysis 1            ``rst_core_n``, since r16       mode setting        yes
top.sdc:73, 74     flow  multicycle 12, hold 11     test ports to ``clk_core``      3,338 and 1,616     see below
top.sdc:75, 76     flow  multicycle 5, hold 4       test ports to ``clk_fab``       99 and 9            see below
top.sdc:87, 88     func  max delay 833 ps, no hold  ``scan_in`` to ``clk_fab``      func 1              yes
top.sdc:92, 93     func  max delay 833 ps, no hold  lockup latch to ``clk_core``    func 1              yes
top.sdc:103, 104   both  max delay 1 cycle, no hold ``rst_core_n``                  func 2, shift 1,618 yes since r16
top.sdc:110, 112   both  max delay 1 cycle, no hold request to its synchronizer     1 in each mode      yes
top.sdc:120, 122   both  max delay 1.6 ns, no hold  held fields to access copy      43 in each mode     yes
top.sdc:128, 130   both  max delay 1 cycle, no hold acknowledge to its synchronizer 1 in each mode      yes
top.sdc:135, 137   both  max delay 1 cycle, no hold core reset state to fabric      func 1, shift 0     yes
top.sdc:143, 145   both  max delay 1.6 ns, no hold  read data to ``ahb_hrdata``     32 in each mode     yes
================== ===== ========================== =============================== =================== ==============

Lines are in the top's constraint files (``constraints/vdtlb_*``). A count is
the number of endpoints of each line of a pair, and sign-off counts both
lines. The flow rows give the endpoints of ``scan_en`` and then of
``test_mode``, with the unmoded constraints. The endpoints are:

- ``scan_in`` to ``clk_fab``: ``u_ahb.phase_address[5]/SI``, from
  ``scan_in[13]``, the first fabric flop of chain 13.
- Lockup latch to ``clk_core``: ``u_registers.counter[0][17]/SI``, from
  ``scan_lockup_13``.
- ``rst_core_n``, func: ``u_core_reset.first_stage/D``, and the bypass input
  ``u_core_reset.u_bypass/A2``, where ``test_mode`` at 0 ends the path.
- ``rst_core_n``, shift: through the bypass to the data inputs of 1,578
  synchronously reset core flops (781 in ``u_fill``, 281 in ``u_registers``,
  107 in ``u_inv``, 80 in each tag line and response FIFO, and the rest), 37
  clock gate enables, ``slice_rst_n``, ``u_core_reset.first_stage`` and the
  fabric side's ``u_ahb.u_core_sync.first_stage``.
- Request, acknowledge and core reset state: the first stage of
  ``u_request_sync``, ``u_acknowledge_sync`` and ``u_core_sync``. In shift
  mode the bypass cuts the core reset state off from ``u_core_sync``, which
  then counts under ``rst_core_n``.
- Held fields: ``access_address[9:0]``, ``access_write`` and
  ``access_data[31:0]``, each from its own held register.
- Read data: ``ahb_hrdata[31:0]``, each from its own ``read_data`` bit.

Slice
-----

==================== ===== ====================== ========================== ============ ===========
line                 mode  kind                   from, to                   endpoints    as reasoned
==================== ===== ====================== ========================== ============ ===========
slice_func.sdc:6, 8  func  case analysis 0        ``scan_en``, ``test_mode`` mode setting yes
slice_shift.sdc:6, 8 shift case analysis 1        ``scan_en``, ``test_mode`` mode setting yes
slice.sdc:43, 44     flow  multicycle 12, hold 11 ``scan_en``, ``test_mode`` 4,325 and 0  see below
==================== ===== ====================== ========================== ============ ===========

The 4,325 endpoints of ``scan_en`` are the scan enables of the slice's flops
and clock gates. ``test_mode`` has no load in the slice, so its half of the
exception covers nothing.

Crossings
---------

Every ``set_max_delay -ignore_clock_latency`` above pairs with a
``set_false_path -hold``, and the top's sign-off configuration gives the
crossing reasons:

=================== =========================================== ======================================
scheme              start                                       SDC lines
=================== =========================================== ======================================
reset, func         ``rst_core_n``                              top.sdc:103, 104
synchronizer        request, acknowledge, core reset state      top.sdc:110 to 137
qualified           held address, write, data, and read data    top.sdc:120, 122, 143, 145
=================== =========================================== ======================================

The scan paths of lines 87 to 93 have no crossing entry. They carry data only
while ``scan_en`` is high, and shift mode times them as synchronous paths
with both clocks at 10 ns.

Held to their reasons
---------------------

Every crossing bound covers exactly the first synchronizer stage or the
qualified register that its reason names. The one exception that goes past
its reason is the hold false path on ``rst_core_n`` in shift mode. Its
reason is that the second synchronizer stage absorbs a miss at the first,
which holds for the two func endpoints. In shift mode the bypass takes the
port straight to 1,618 endpoints with no synchronizer, all but one on
``clk_core``, the clock on which the port is timed. So it is a false path
inside one clock, and nothing proves it or checks it in a bench. In our own
session on the r14 layout with that one line removed, hold from
``rst_core_n`` in shift mode fails:

========== ========================= ===================================
corner     worst hold (ps)           endpoint
========== ========================= ===================================
FF         -225.6                    ``u_core_reset.first_stage/D``
SS         -309.2                    ``u_core_reset.first_stage/D``
========== ========================= ===================================

The port's input delay sits on the ideal clock edge and not on the mean
register arrival, so the whole clock insertion counts against hold. The
rule for the tester in the interface specification (section "Scan test")
makes ``rst_core_n`` follow the rule of ``scan_en`` while ``test_mode`` is 1,
which keeps it away from the rising edges. The scan flush bench holds the
port at 1, so no assertion checks that rule.

We mended it in the constraints. Shift mode holds ``rst_core_n`` at 1 by
case analysis, which states what the tester does while the chains shift, and
the interface specification now asks for it. The exception then covers its
two func endpoints alone, and the crossing entry of the shift mode, which
matched nothing once the port was constant, was taken out of the top's
sign-off configuration. In capture the port follows the rule of ``scan_en``.
Sign-off then had no capture mode, so those paths stayed untimed. The next
section closes that.

Capture mode
------------

The top's sign-off has a third mode, ``capture``, since run r20
(``constraints/vdtlb_top_capture.sdc``). It holds ``scan_en`` at 0 and
``test_mode`` at 1, with both clocks at 10 ns. The reset bypass then takes
``rst_core_n`` straight to the core flops, and the tester launches it from a
rising ``clk_core`` edge. So in this mode the constraints time it as a
clocked input against the scan ports' budget (300 ps max, 0 min, from the
mean register arrival), with a hold check. They set no exception on it. The
one true crossing that is left, into the fabric side's
``u_ahb.u_core_sync.first_stage``, has a reset entry of its own for the
capture mode in the sign-off configuration. The crossings check verifies it
and does not take it on its reason alone. Without that entry the check failed
on exactly that crossing.

The first sign-off timing of the mode, on the release layout, read capture
hold at FF of +3.5 ps from ``rst_core_n`` into ``u_core_reset.first_stage``.
That flop is clocked 34 ps after the mean arrival, and the port's path to it
is 50 ps long. The flow constraints give ``rst_core_n`` no hold check, so no
repair had seen the path. The ECO round now takes the capture mode's hold
endpoints at FF under its 10 ps margin as well. A session of their own lists
them (``flow/top/capture_hold.tcl``). On the release layout it listed that
flop (+5.6 ps in the flow's extraction) and two scan inputs of the RX response
FIFO (+9.3 and +9.7 ps). The round's own list in the flow constraints
already held those two scan inputs, which the earlier rounds had buffered
too, so the capture mode added one BUFx2, in front of the first stage.
Placed cells went from 20,520 to 20,521. Our own capture session on the
rebuilt top reads +15.8 ps into ``u_core_reset.first_stage`` at FF and
+57.5 ps at SS. In sign-off the worst capture hold path at FF is now the
func one (+10.7 ps), and ``rst_core_n`` is not among the ten worst, of which
the tenth reads +18.6 ps.

Counts by line in the sign-off timing of the rebuilt top, from the sign-off
tool's audit at SS (line numbers of the current ``vdtlb_top.sdc``):

================== ========================== ================================ ===== ===== =======
lines              kind                       from, to                         func  shift capture
================== ========================== ================================ ===== ===== =======
87, 88             max delay 833 ps, no hold  ``scan_in`` to ``clk_fab``       1     0     1
92, 93             max delay 833 ps, no hold  lockup latch to ``clk_core``     1     0     1
109, 110           max delay 1 cycle, no hold ``rst_core_n``                   2     0     0
117, 119           max delay 1 cycle, no hold request to its synchronizer      1     1     1
127, 129           max delay 1.6 ns, no hold  held fields to access copy       43    43    43
135, 137           max delay 1 cycle, no hold acknowledge to its synchronizer  1     1     1
142, 144           max delay 1 cycle, no hold core reset state to fabric       1     0     0
150, 152           max delay 1.6 ns, no hold  read data to ``ahb_hrdata``      32    32    32
================== ========================== ================================ ===== ===== =======

Each count is for each line of the pair, and sign-off counts both lines, so
the modes sum to 164, 154 and 158 endpoints, 476 in all. With the seven case
analysis lines of the three mode files that makes 23 exceptions. In shift
and capture the bypass cuts the core reset state off from ``u_core_sync``.
Lines 109 and 110 are not read in capture. The capture mode adds no exception
of its own and covers nothing that the func mode does not.

The multicycle paths from ``scan_en`` and ``test_mode`` are inside one clock
too. Their reason is a rule of the tester's: both ports change only in test,
where the clocks run at 10 ns, and each change is launched by a rising edge
and settles for 12 core cycles (9.996 ns), or 5 fabric cycles (10 ns) at the
top, before the next rising edge. The covered endpoints are those the reason
implies: the scan enables of every flop and clock gate, and at the top the
reset inputs behind the two reset bypasses. The interface specification
states the rule once, for the tester, and the scan flush bench asserts it at
every rising edge of ``clk_core``. The bench fails when either port changes
less than the settling time before a rising edge.

At SS on the r14 and s11 layouts, with the flow's constraints, these paths
have at least +6,945 ps of setup slack and +41.9 ps of hold slack. Sign-off
does not time these paths at all, because both modes hold the ports
constant.

Assertion check
---------------

The scan flush bench never moves ``scan_en`` or ``test_mode``, so on the real
netlists its assertion cannot fire. We ran the bench, built with Verilator as
the project's scan flush check builds it, on a small stand-in DUT made only
for this check: two shift chains of 4 and 6 flops behind the slice's
ports, and the same behind the top's ports with ``SCAN_TOP``. The stand-in
moves ``test_mode`` through a hierarchical reference into the bench:

================================== ========== ================================================
stimulus                           level      result
================================== ========== ================================================
none                               slice      PASS, 512 bits on each chain
``test_mode`` just after a rise    slice      PASS
``test_mode`` just after a rise    top        PASS
``test_mode`` on a falling edge    slice      FAIL: changed at 400 ns, 5 ns before the rising
                                              edge, under 9.996 ns
``test_mode`` on a falling edge    top        FAIL: under 10 ns
================================== ========== ================================================

On the routed netlists the assertion has held since. The release run of
commit 473eee6 ran ``make scan-flush`` at both levels with it, and both
passed (``PASS scan_flush: 2 chains`` for the slice and ``PASS scan_flush:
16 chains`` for the top, release_1_0.rst). Since neither port moves in a
flush, that run shows only that the assertion does not fire falsely.

Open
----

- The paths from ``rst_core_n`` through the bypass are timed in the capture
  mode since r20. Before that they were timed in no sign-off mode.
- The slice's multicycle path from ``test_mode`` covers nothing.
