Valley-DTLB protocol models
===========================

The order of lookups, fills, walks and completion is checked in two Murphi
models before the fill and walk RTL is trusted. The messages model
(``model/murphi/vdtlb_messages.m``) follows the messages between the fill
unit, the invalidation unit, two slices and the response FIFO. The pipeline
model (``model/murphi/vdtlb_pipeline.m``) follows one slice cycle by cycle,
with its tables, the S0 priority order, the fill probe and write, the walk,
and the path of its responses to the FIFO and to the completion. Both step
one clock cycle at a time. Idle fields are undefined so that states differ
only in what can still matter.

``make model`` runs both with rumur, outside CI. Each run is a copy of one
model in ``build/model/`` with some constants set by the make rule, compiled
with ``cc -O2 -mcx16`` and run with a limit of 300 s.

Messages model
--------------

============================= =================================================
part                          state
============================= =================================================
fill unit                     the one fill it holds, and a credit per slice
invalidation unit             its step (idle, hold, walking, waiting, noting,
                              done), the descriptor, the walk done reports
                              still due and the wait counter
crossings                     one register per stage for fills, walk starts,
                              fill done and walk done, for each slice
slice                         whether its page is present, whether it holds a
                              fill, and its walk (idle, active, cleared)
west end                      lookups and their tags in S0 to the last spine
                              register, the response FIFO, the noted count
============================= =================================================

The slices are abstract. A walk clears the slice's page in a cycle of the
model's choice and reports done in that cycle or later. A fill waits while a
walk runs, as the S0 order makes it, and is written in any later cycle. A
lookup reads the slice in S1, before a walk clear of the same cycle. The
environment chooses in every cycle a lookup, a fill, an invalidation, and
``rsp_ready``, which may stay low for any time.

================= ===== ========================================================
constant          value meaning
================= ===== ========================================================
``SLICES``        2     slice 0 near the east end, slice 1 far
``PAGES``         2     page p hashes to slice p
``FIFO_SLOTS``    2     response FIFO slots, one credit each
``HOPS_NEAR``     2     registers between the east end and slice 0, each way
``HOPS_FAR``      3     the same for slice 1, with a mid-spine register
``RSP_SPARE``     2     mid-spine registers on the response path
``WAIT_CYCLES``   4     wait after the last walk done
================= ===== ========================================================

Pipeline model
--------------

The slice has two 4 KB sets of two ways, one victim set of two ways, one 2 MB
way and one 1 GB entry, with valid bits, rows and replacement bits as in the
specification. Both pages index 4 KB set 1, so step 0 of a walk passes the
victim set before step 1 reaches the set where the evictions happen, which
is the order of DR-01. A 4 KB fill carries one of two PAs and a mask from 1
to 3. A fill of size 3 stands for both kinds of fill that a slice drops on
arrival. Lookups name page 0.

The top is reduced to what the slice sees. A fill is sent when the fill
credit is home, a walk starts only when no fill is in the slice and no walk
runs, and no fill that the active descriptor covers is sent. The dispatcher
sees ``st_slot_req`` three cycles late and frees every third S0 while it is
seen. The slice raises ``st_slot_req`` for a walk that is behind its pace
while steps remain, and for a fill past its wait threshold only once no
walk steps remain to be issued. The response path runs from S1 through S2,
the slice response register and ``RSP_SPARE`` spine registers into a FIFO
with one credit per slot. The invalidation unit waits ``WAIT_CYCLES`` after
the walk done, the west end notes the FIFO count and counts reads down to
zero, and the completion pulse follows. ``rsp_ready`` is low in at most one
cycle of each invalidation.

Properties
----------

================================================= ========= ====================
property                                          model     kind
================================================= ========= ====================
a page is in one place                            pipeline  ownership
every valid entry holds its last fill             pipeline  data
hit returns a translation that was not filled     pipeline  data, at each hit
response joins the wrong request                  messages  data
walk leaves no matching entry                     pipeline  order
fill survives an invalidation that covers it      messages  order
completion after every removed response           both      order
walk not finished in time (10 cycles)             pipeline  deadlock, bounded
fill not written in time (14 cycles)              pipeline  deadlock, bounded
invalidation not complete in time (20 cycles)     pipeline  deadlock, bounded
every invalidation completes                      messages  deadlock, reachable
every fill ends                                   messages  deadlock, reachable
================================================= ========= ====================

A message that its receiver does not expect stops the run: a fill done or a
walk done that was not asked for, a drained report with no count noted, a
second count request, a fill at a slice that holds one, a walk start at a
slice that holds a fill, and a response with no free FIFO slot. The bounds
are checked when ``BOUNDS`` is set. They count from the cycle a walk start or
a fill is in the slice input register, and they hold at full lookup load. The
two liveness properties of the messages model say that completion and an
empty fill path can always be reached, which catches a state that waits
forever but gives no bound.

Results
-------

Every run below ended as expected in one ``make model`` of 24 minutes. The
runs that pass use two threads. A run that expects a property uses one, so
that its trace is the shortest, and stops at its first counterexample, so
its state count is what it explored up to that point.

.. table::

   =================================== ===================================================================== ======== ========= ========
   run                                 constants                                                             expected states    time (s)
   =================================== ===================================================================== ======== ========= ========
   ``messages``                        as above                                                              pass     390,849   140
   ``messages_no_count``               ``COUNT_CHECK=false``                                                 order    381,926   83
   ``messages_held_fill``              ``DROP_HELD=false``                                                   order    918,743   166
   ``messages_early_start``            ``START_AFTER_FILLS=false``                                           message  3,075     1
   ``messages_no_wait``                ``WAIT_CYCLES=0``                                                     order    356,474   73
   ``messages_wait_one``               ``WAIT_CYCLES=1``                                                     order    370,042   78
   ``messages_wait_two``               ``WAIT_CYCLES=2``                                                     pass     378,287   143
   ``messages_skewed_slice``           ``FAR_EXTRA=1``                                                       data     39,528    3
   ``pipeline``                        as above                                                              pass     2,433,128 113
   ``pipeline_bounds``                 ``BOUNDS=true PAS=1``                                                 pass     1,700,176 73
   ``pipeline_walk_tight``             ``BOUNDS=true PAS=1 WALK_LIMIT=9``                                    bound    65,930    4
   ``pipeline_fill_tight``             ``BOUNDS=true PAS=1 FILL_LIMIT=13``                                   bound    404,425   28
   ``pipeline_inv_tight``              ``BOUNDS=true PAS=1 INV_LIMIT=19``                                    bound    758,926   57
   ``pipeline_three_steps``            ``BOUNDS=true PAS=1 SETS=3 WALK_LIMIT=13 FILL_LIMIT=17 INV_LIMIT=23`` pass     2,574,852 117
   ``pipeline_three_steps_fill_tight`` ``BOUNDS=true PAS=1 SETS=3 WALK_LIMIT=13 FILL_LIMIT=16 INV_LIMIT=23`` bound    756,598   56
   ``pipeline_unguarded_move``         ``MOVE_WALK_CHECK=false MOVE_VALID_CHECK=false``                      pass     2,433,128 109
   ``pipeline_probe_first``            ``BOUNDS=true PAS=1 PROBE_FIRST=true``                                bound    124,734   7
   ``pipeline_move_no_walk_check``     ``PROBE_FIRST=true MOVE_WALK_CHECK=false``                            order    144,182   8
   ``pipeline_move_no_valid_check``    ``PROBE_FIRST=true MOVE_VALID_CHECK=false``                           order    223,588   13
   ``pipeline_no_wait``                ``RSP_SPARE=2 WAIT_CYCLES=0``                                         order    869,195   66
   =================================== ===================================================================== ======== ========= ========

The bound runs are taken with one PA value, which changes no timing and
keeps them well inside the time limit. Each bound passes at its limit and
fails one cycle below it, so the limits are exact for these sizes.

With two walk steps the fill's share of ``st_slot_req`` never counts. A walk
of two steps is ahead of its pace for at most the two cycles after step 0,
and a fill that enters after the walk start has then waited at most one
cycle, so the walk's own request covers every cycle in which the fill's
would be raised. These runs therefore give the same states whether or not
the fill's request is held back during the walk. The ``pipeline_three_steps``
runs take three steps, where a fill can pass its threshold while the walk is
ahead of its pace and the narrower rule holds its request back. Each step
adds 3 cycles to every limit. The tight run shows that the fill limit is
exact there, and walk and invalidation limits of 12 and 22 also failed in
runs made once by hand. The wider rule gives the same three limits.

What the models leave out
-------------------------

- Large pages. The pipeline model holds a 2 MB way and a 1 GB entry, and
  ``LARGE=true`` adds 2 MB and 1 GB fills, but that run reached the
  five-minute limit with about 17 million states and a growing queue. The
  S2 priority order and the large-page PA are left to the slice bench.
- Permissions and access types. Every lookup is a read of an entry that
  allows it.
- Lookups of the pipeline model name one page, so that a response in flight
  carries only its hit bit. The other page is filled and evicted and is the
  walk's other target.
- The fill-wait threshold is 4 cycles in the pipeline model instead of 16.
  The rule is the same, and the bench checks the value.
- The messages model has one DMA port. The two ports keep separate counts
  and share no state in the completion rule.
- The top's skid buffer, slice hash, RX and TX grant and the way mask table
  are not modelled. The fill unit's hash and mask read take no cycle.
- Reset, scan and the AHB-Lite front end.
- ``rsp_ready`` stalls in the pipeline model are limited to one cycle in
  each invalidation so that the completion bound means something. The
  messages model lets ``rsp_ready`` stay low for any time.

Decisions
---------

The specification is silent on these points. The models take the choice
below, and the RTL should do the same.

- The fill unit keeps comparing fills with the descriptor through the cycle
  of the completion pulse, so a matching fill taken in that cycle is
  dropped.
- The fill unit sends no fill in the cycle of the walk start broadcast, and
  the fill and ``iv_start`` crossings to each slice have the same number of
  registers. A fill sent after the broadcast then reaches a slice after its
  walk start.
- A fill in the slice input register loads the fill register at the end of
  that cycle, and its probe is in S0 in the next cycle at the earliest. A
  fill of size 3, or of size 0 with mask 0, is reported done and dropped
  from the input register instead.
- ``iv_start`` in the input register loads the walk at the end of that
  cycle. Step 0 is in S0 in the next cycle at the earliest.
- A walk is in progress, for the eviction check, until the end of the S1 of
  its last step.
- The victim way of a move is chosen in the probe's S1. A move writes the
  victim bank, so it also updates the victim replacement bit.
- The dispatcher frees the third of every three cycles in which it sees
  ``st_slot_req``, which is the latest place the rule allows.
- The fill-wait count runs from arrival until the fill is written, not only
  until its probe.
- The west end notes the number of responses in the FIFO in the cycle the
  count request arrives, and the completion follows once that many have
  been read. A response written at the end of that cycle is not counted.
- The wait of 4 cycles counts from the cycle in which the invalidation unit
  sees the last walk done.

Findings
--------

- Under the S0 order of the specification no fill is probed or written
  while a walk runs, because walk steps go before probes and a walk starts
  only when its slice holds no fill. The two move conditions of DR-01
  therefore never act (run ``pipeline_unguarded_move`` passes). They stay as
  a guard, and they are needed as soon as probes go before walk steps (runs
  ``pipeline_move_no_walk_check`` and ``pipeline_move_no_valid_check``).
- For the same reason a fill that reaches a slice during its walk waits for
  the whole walk. The fill unit holds one fill, so the next fill for that
  slice stops the fill port for up to a walk, about 770 cycles at full
  load. This costs fill throughput only.
- A walk at full lookup load takes one step every third cycle once it has
  fallen behind its pace, plus a start of about 5 cycles, because
  ``st_slot_req`` is a flop, the dispatcher sees it three cycles later and
  the freed cycle is the third. In the model the last clear comes 11 cycles
  after the walk start for 2 steps. At full size that gives about 773
  cycles, within the specification's bound of 774 and the limit of 1,024.
- The completion wait has margin. With two mid-spine registers on the
  response path and two registers on the walk done path of the near slice,
  a wait of 2 cycles is the least that passes, so 4 leaves 2 cycles for
  further registers.

Counterexamples and bench cases
-------------------------------

Each counterexample is given as the model found it and then as a case for
the bench on the full design. Cycle n is the n-th step of the trace, and
what it names takes effect at the end of that cycle. A lookup or fill
"enters" a slice when it is loaded into the slice input register. P is a
page whose slice and set the case names.

**Completion with a queued response** (``messages_no_count``, DR-04).

1. Cycle 1: a fill of page 0 is taken. Cycle 2: it is sent to slice 0.
   Cycle 5: slice 0 writes it.
2. Cycle 6: an invalidation of all entries is accepted. Cycle 7: the fill is
   reported done and the descriptor is sent.
3. Cycle 10: a lookup of page 0 enters slice 0. ``rsp_ready`` is low from
   cycle 10 on.
4. Cycle 12: the lookup's S1 hits in the cycle in which the walk of slice 0
   clears page 0 and ends. Cycle 16: the hit enters the FIFO.
5. Cycle 14: the unit sees the last walk done and waits 4 cycles. Cycle 19:
   the completion pulse is set, with the hit still in the FIFO.

Bench case ``+test=hold``: fill P, look P up on TX, and drop
``tx_rsp_ready`` from the cycle its response becomes valid. Two cycles after
the lookup is taken, send an invalidation that covers P. Keep
``tx_rsp_ready`` low for 2,000 cycles, then raise it. ``inv_done_valid``
must stay 0 until the response has been taken. Run it on RX too.

**Held fill escapes the drop** (``messages_held_fill``, DR-02).

1. Cycle 1: a fill of page 0 is taken and held in the fill unit.
2. Cycle 2: an invalidation of all entries is accepted, and the held fill is
   not compared with it.
3. Cycle 3: the descriptor is sent. Cycle 4: the held fill is sent to slice
   0, where the walk starts in cycle 5 and the fill arrives in cycle 6.
4. Cycles 7 and 8: both walks end, and the fill waits in slice 0. Cycle 16:
   the completion pulse is set with the fill still in the slice, which
   writes it afterwards.

Bench case ``+test=race``: fill P, and send an
invalidation that covers P with its ``inv_valid`` edge from 4 cycles before
to 4 cycles after the fill's edge, one run for each offset, under full
lookup load. In one more run send an earlier fill to the same slice first,
so that its credit is out and the fill unit still holds P when the
invalidation arrives. After the completion a lookup of P must miss and
``FILLS_DROPPED`` must have counted P.

**Walk start at a slice that holds a fill** (``messages_early_start``,
DR-02).

1. Cycle 1: a fill of page 0 is taken.
2. Cycle 2: an invalidation of page 1 is accepted, and the fill, which it
   does not cover, is sent to slice 0 in the same cycle.
3. Cycle 3: the descriptor is sent without waiting for the fill.
4. Cycle 4: the fill enters slice 0. Cycle 5: the walk start enters slice 0
   while the fill is still there.

Bench case ``+test=race``: in one cycle, or one cycle apart, take a fill
for slice S and an invalidation that does not cover it, three cycles after
a fill for another slice. After the completion both fills must hit, and
``FILLS_DROPPED`` must not count them. The rounds give every slice four
offsets, from four cycles before the invalidation to the same cycle.

At the top ports a walk that starts early is seen only through a fill that
the invalidation covers, so ``+test=race`` also takes a fill of P in set 0
of slice S from 3 to 9 cycles before an invalidation that covers P. The
fill unit has then sent it when the invalidation is accepted. Lookups of
other pages take every S0 cycle of slice S until after the walk could have
started, so the fill waits unprobed. If the walk starts without waiting for
the fill, its steps take S0 ahead of the probe, the whole walk passes
before the write, and P survives. After the completion a lookup of P must
miss. Each round loads two slices, one from each DMA port, and every slice
takes three offsets. Without the lookups the fill is probed as it arrives,
and the early start shows only when the fill is sent in the cycle the
invalidation is accepted, since step 0 can then read set 0 between the
probe and the write. The order of ``iv_start`` and ``st_fill_done`` at the
slice pins is not checked by the top bench, because the sign-off does not
let it reach inside the design.

**Completion ahead of an in-flight response** (``messages_no_wait``,
``messages_wait_one`` and ``pipeline_no_wait``, DR-15). The messages trace:

1. Cycles 1 to 5: page 0 is filled into slice 0. Cycle 6: an invalidation of
   all entries is accepted. Cycle 7: the descriptor is sent.
2. Cycle 10: a lookup of page 0 enters slice 0.
3. Cycle 12: its S1 hits in the cycle in which the walk clears page 0 and
   ends.
4. Cycle 14: the unit sees the last walk done and, with no wait, sends the
   count request.
5. Cycle 15: the west end notes the count while the hit is in the first
   mid-spine register, so the hit is not counted.
6. Cycle 16: the completion pulse is set at the same edge at which the hit
   enters the FIFO, and the hit reaches the port after the completion.

With a wait of 1 the count is noted in cycle 16, and the completion in cycle
17 finds the hit in the FIFO with ``rsp_ready`` low. A wait of 2 passes. The pipeline trace is the same case in one slice: the lookup's S1 in
cycle 9 hits the entry that step 1 clears in cycle 10, the count is noted in
cycle 13 as the hit enters the FIFO, and the completion is set in cycle 14
with ``rsp_ready`` low.

Bench case ``+test=race``: fill P in 4 KB set 255 of
its slice, the set of the last walk step. Send RX lookups of P to that slice
in every cycle the dispatcher allows, and an invalidation that covers P. The
last response that hits P is the one whose S0 is the cycle before step 255.
Drop ``rx_rsp_ready`` in the cycle that response reaches the FIFO and keep it
low for 50 cycles. No response with P's PA may be taken after the
completion pulse. The case can fail only on RTL with mid-spine registers on
the response path, and it must be rerun whenever one is added. The test
places P in each slice in turn, with both ports loading that slice, so that
its walk is the last to end, and the completion must come within 1,024
cycles of acceptance.

**Slice with a longer latency** (``messages_skewed_slice``).

1. Cycle 1: a lookup of page 1 enters slice 1, which has one more cycle of
   latency. Cycle 2: a lookup of page 0 enters slice 0.
2. Cycle 7: the tag of the page 1 lookup reaches the join while its
   response is still one register behind, and in cycle 8 it would meet the
   response of slice 0.

Bench case ``+test=pages``: send RX lookups in back-to-back cycles that
alternate between ``u_slice0`` and ``u_slice3``, then between ``u_slice4``
and ``u_slice7``, with hits and misses mixed. Every response must carry its
own tag and its own translation, 7 cycles after acceptance, and the
requests must be taken in consecutive cycles.

**Eviction into a walked victim set** (``pipeline_move_no_walk_check``,
DR-01, with probes ahead of walk steps).

1. Cycles 1 to 4: page 0 (Z) is filled with mask 4'b0001 into way 0 of 4 KB
   set 1.
2. Cycle 6: a walk for page 0 starts. Cycle 7: step 0 passes 4 KB set 0 and
   victim set 0, and a fill of page 1 (Y) with mask 4'b0001 enters.
3. Cycle 8: Y is probed ahead of step 1. Cycle 9: the probe's S1 picks way
   0, which holds Z, and victim way 0 for Z. Step 1 is in S0.
4. Cycle 10: Y is written while step 1 is in S1. Z moves into victim set 0,
   which the walk has passed, and the walk ends with Z valid.

**Eviction with a stale valid bit** (``pipeline_move_no_valid_check``,
DR-01, with probes ahead of walk steps).

1. Cycles 1 to 9 are as above.
2. Cycle 10: step 1's S1 clears Z and ends the walk, and a lookup takes S0,
   so Y waits.
3. Cycle 11: Y is written with the walk over. The move trusts the valid bit
   read at the probe, and Z comes back in victim set 0.

Bench case ``tb/slice +test=evict_during_walk``, for both traces: fill Z of
function 3 into 4 KB set 200 with mask 4'b0010. Start a walk of function 3
and, in the next cycle, send a fill Y of another function into set 200 with
mask 4'b0010. Leave the slice idle. Y must be written only after
``st_walk_done``, a lookup of Z must then miss, and a lookup of Y must hit.
Repeat with Y sent in each cycle of the walk, and with a lookup in the cycle
of the last step.

**Walk delayed by fills** (``pipeline_probe_first``, DR-03).

1. Cycle 1: a walk for page 0 starts. Cycle 2: step 0 takes an idle cycle.
2. Cycles 3 to 10: a lookup in every cycle that the dispatcher allows.
3. Cycle 10: a fill enters. Cycle 11: the freed cycle goes to its probe
   instead of step 1, which goes in cycle 12, past the walk bound.

Bench case ``tb/slice +test=walk_pace_full_load``: start a walk, send a
lookup in every cycle that a dispatcher model in the bench allows under
``st_slot_req``, and a fill in the cycle after the walk start. The fill's
probe must come after step 255, and the bench prints the cycles from
``iv_start`` to ``st_walk_done``, which must stay well inside 1,024.

**Bounds** (``pipeline_walk_tight``, ``pipeline_fill_tight`` and
``pipeline_inv_tight``). These runs take each limit one cycle too low, so
their traces are the worst cases.

- Walk. The walk starts in cycle 1 and step 0 takes the idle cycle 2.
  ``st_slot_req`` rises, falls in cycle 3 because the walk is ahead of its
  pace, and rises again in cycle 5. The dispatcher's count of three then
  starts again, and step 1 waits for cycle 11. The last clear comes 11
  cycles after the start. Bench case ``tb/slice +test=walk_pace_full_load``
  repeats this at full size, with the first step in an idle cycle and a
  lookup in every cycle the dispatcher allows after it, and prints the cycles
  to ``st_walk_done``.
- Fill. A walk starts in cycle 1 and a fill enters in cycle 2. It waits for
  the walk, whose step 1 is in cycle 11, and is probed in cycle 13. Lookups
  take cycles 15 and 16, so the fill is not yet written 13 cycles after it
  arrived. ``st_slot_req`` is held by the walk up to the S0 of step 1 and
  by the fill from the next cycle, so the dispatcher's count of three runs
  on without a break. Bench case ``tb/slice
  +test=fill_wait_full_load``: under full load a fill with no walk must
  be written within 40 cycles, and a fill that arrives during a walk within
  40 cycles of ``st_walk_done``.
- Fill with three steps (``pipeline_three_steps_fill_tight``). A walk
  starts in cycle 1, step 0 takes the idle cycle 2 as a fill enters, and
  step 1 takes the idle cycle 3. The walk is then ahead of its pace, and
  ``st_slot_req`` stays low from cycle 3 to cycle 7, although the fill has
  waited 4 cycles in cycle 7. Lookups take every cycle that the dispatcher
  allows from cycle 4 to cycle 15, step 2 waits for cycle 14, and the fill is probed in
  cycle 16. Lookups take cycles 18 and 19, so the fill is not yet written
  16 cycles after it arrived. With the wider rule the same limit fails in
  a trace where step 1 waits instead.
- Invalidation. The walk starts in cycle 1, its steps go in cycles 2 and
  11, the unit waits 4 cycles, and ``rsp_ready`` is low in the cycle in
  which the count is noted. The completion is set in cycle 21, 20 cycles after the
  start. The ``+test=workload`` figures check the full-size bound.

**Model faults.** Two counterexamples came from the first versions of the
pipeline model. Credits that covered the whole path against a FIFO of two
slots overflowed the FIFO, and ``rsp_ready`` low in every other cycle
delayed the completion past any fixed bound. The specification already rules
on both (one credit for each FIFO slot, and the completion bound holds with
``rsp_ready`` at 1). Bench case ``+test=random`` keeps them
covered: full load on one port with ``rsp_ready`` toggling, no response lost
or repeated, and every completion only after the queued responses have been
taken.
