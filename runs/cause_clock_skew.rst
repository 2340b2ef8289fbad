Flat clock skew
===============

The flat clock skew of ``clk_core`` was 34.0 ps at SS at release 1.0 and
77.7 ps at 1.1 and 1.2, measured by the flat clock-tree check over every
flop and SRAM of both levels. The aim for the 1.3 respin is at most 40 ps
at SS. The slice is unchanged since 1.1, and its own tree spans 32.9 ps
(145.7 to 178.6 ps behind its clock root at SS), so the top has about 7 ps
left for the spread of the eight slice pins and for top flops outside the
span of the slice trees.

What was read
-------------

The 1.1 top was rebuilt from its placed database with the released stage
scripts at 3 threads (trial base). Its routed and final DEFs are byte for
byte those of the release, and the check on it gave the released figures::

    make clock-tree RELEASE_TOP=build/trials/base
    PASS  clk_core skew 77.7 ps at SS, from 336.4 to 414.1 (limit 100)
    FIGURE  top skew across the slice pins 21.3 ps at SS (budget 50, within)
    FIGURE  top flops from 352.7 to 414.1 ps against a slice mean flop arrival of 359.8 ps at SS

The earliest sink is a register of ``u_slice6`` and the latest one a flop
of ``u_tx_responses``. ``flow/trials/clock_sinks.tcl`` gives the late
arrival at SS of every sink by slice and by top unit, on the same netlists
and parasitics as the check:

===================== ================= ========== ======================
sinks                 arrival (ps)      mean (ps)  clock root or gate
===================== ================= ========== ======================
u_slice2, u_slice6    336.4 to 369.6    349        root 190.6 to 190.9
u_slice3, u_slice7    342.0 to 375.5    355        root 196.3 to 196.8
u_slice1, u_slice5    353.6 to 386.6    366        root 207.8 to 207.9
u_slice0, u_slice4    357.6 to 390.5    370        root 211.9 to 212.0
u_inv (107)           352.7 to 389.8    358        mostly behind a gate
u_fill (813)          356.0 to 384.1    372        mostly behind gates
u_registers (356)     357.8 to 401.8    380
u_dispatch (172)      359.5 to 398.3    389
u_rx_responses (656)  381.5 to 402.4    394        a gate per entry
u_tx_responses (656)  382.2 to 414.1    402        a gate per entry
===================== ================= ========== ======================

So the east half is early, the slices of the east columns (2 and 6, 3 and
7) by 11 to 21 ps against the west ones, and so are the ``u_inv`` flops and
the ``u_fill`` capture flops at the east end of the spine. The response
FIFOs in the west half are late.

``flow/trials/clock_tree_dump.tcl`` lists the tree cell by cell with its
place and its arrivals, on the placement estimate of the clock tree stage
and on the final extraction. The slice pins sit behind five buffers and
the top flops behind nine to eleven, 2,048 of them also behind a clock gate
(``ICGx1`` in RVT, 33 to 45 ps at SS). In the west spine a leaf buffer
hangs behind another leaf: ``clkbuf_leaf_5`` drives nine gates of
``u_rx_responses`` and ``clkbuf_7_0__f``, which drives eight further leaves
of ungated flops and one more buffer in front of ``clkbuf_leaf_30``.

Those differences do not cancel. From the clock tree stage to the final
extraction the east branch of the trunk came 10 to 25 ps earlier and the
west one up to 7 ps later, and the stages' own reports (midway arrivals at
SS) read:

====================================== =============== ===============
figure                                 clock tree,     routed
                                       estimate
====================================== =============== ===============
top flops                              349.7 to 379.7  329.7 to 385.6
slice pins                             189.6 to 198.2  173.9 to 194.1
top flops against the slice mean       +12.5           +18.4
====================================== =============== ===============

Causes
------

- The tree builder balances the top flops against the latest register of
  each slice, which the slice view gives as the max clock tree path of
  ``clk_core`` (177 ps at SS), not against the mean of 157.5 ps that the
  top flow notes expect (section Clock trees). On the same placement and
  with the same skew limit, a copy of the views in which both clock tree
  paths carry their mean moved the top flops from 13.1 ps after the slice
  register mean to 4.1 ps before it at SS (clock tree stage, estimate).
  The top flops therefore sit at the late end of the slice span, and every
  top flop later than the mean adds to the flat skew.
- The clock nets of the upper half of the tree get double spacing. In the
  crowded west half of the spine such a trunk finds no straight M6 track
  and jogs between tracks through M7: in trial a1 the net from
  ``clkbuf_2_2_0`` to the west column took 13 jogs, 200 um of wire for a
  span of 155 um, 2,848 ohm and 30.4 fF, and 45.6 ps of wire delay at SS,
  against 2,397 ohm, 26.6 fF and 33.6 ps for the east net of about the
  same span from ``clkbuf_1_0_0``. The builder's estimate sees none of
  this, so the routed east half comes 20 to 30 ps before the west half.
  The pictures of the west spine drawn by ``flow/trials/clock_image.py``
  from the routed DEFs of trials a1 and a4 show the stepped trunk with
  double spacing and straighter ones without.
- The builder balances every branch behind a clock gate against the rest
  of the tree. The gated branches of the response FIFOs and of ``u_fill``
  carry a gate and a buffer more than their ungated neighbours, so the
  builder delays those neighbours with buffers in series, which is the
  leaf behind a leaf seen in the spine. The top flops end nine to eleven
  stages deep, every stage differs a little between estimate and routed
  wire, and with its limit of 40 ps the builder left 30 ps among the top
  flops before routing added its part.

Release 1.0 was not rebuilt, so why its tree met 34.0 ps was not traced.

Change proposed for 1.3
-----------------------

- The tree builder reads copies of the slice views whose minimum and
  maximum clock tree paths both carry their mean
  (``flow/trials/clock_skew/centre_views.tcl``). Timing does not read those
  arcs, and the top timed with the copies gave the same setup and hold
  slack as with the views, to 0.01 ps.
- The clock nets keep the default spacing, and the builder's own skew
  limit is 15 ps instead of 40 ps.
- After detailed routing and extraction, the tree is trimmed on the routed
  wires at SS (``flow/trials/clock_skew/balance_tree.tcl``). A clock buffer
  whose whole fanout is early takes the next slower threshold voltage of
  the same footprint, so no wire moves. Buffers are tried from the root
  down on the path to the earliest sink, with a slice counted as its whole
  tree (152.2 to 185.0 ps behind its pin at SS, from the flat check of
  trial a5), and a change stays if the spread falls or if the earliest
  sinks rise and no sink comes later. The branches of the ``u_fill`` and
  ``u_inv`` capture gates of the fill and invalidation inputs are left as
  they are, since a later capture clock costs hold buffers there.

The builder's settings and the call of the tree builder need the layout
tool's own options, so the trial's clock tree stage calls a hook for them.
The stages are ``flow/trials/clock_skew/5_cts.tcl`` and ``6_route.tcl``.

Trials
------

Every trial starts from the databases of the 1.1 build and runs to the
final DEF, netlist and SPEF of the ECO round. The flat check ran on the
trials of the table, each with its own output folder::

    make clock-tree RELEASE_TOP=build/trials/NAME MEASURE_BUILD=build/trials/NAME/measure

- a1: centred views and a skew limit of 15 ps, from the 1.1 placement.
- a4: a1 with default spacing.
- a5: a4 with the routed trim, in an earlier form that counted the slice
  span from the slice root rather than from its pin.
- a6: the change as proposed, from the 1.1 placement.
- ae5: the change as proposed, on the placement of the top cells trial
  (Top placed cells, section Change proposed for 1.3). The same scripts
  at 4 threads gave the same final DEF.
- c1, ae3 and ae6, for the hold buffers below: c1 is the top cells trial
  with the centred views alone, ae3 an earlier form of ae5 with three clock
  gates moved earlier, and ae6 is ae5 with the builder's limit at 40 ps.

============================== ========= ========= ========= ========= =========
figure                         1.1       a1        a5        a6        ae5
============================== ========= ========= ========= ========= =========
flat skew, SS (ps)             77.7      64.5      41.3      41.7      37.9
flat skew, FF (ps)             44.2      46.8      34.8      36.6      35.9
flat insertion, SS (ps)        414.1     432.8     462.5     457.7     456.9
slice pin spread, SS (ps)      21.3      31.6      6.9       7.5       5.5
top flops, SS (ps)             352.7 to  383.4 to  421.2 to  421.2 to  426.1 to
                               414.1     424.7     457.7     457.7     456.9
slice mean flop, SS (ps)       359.8     398.9     439.4     431.6     433.0
setup WNS, SS / FF (ps)        +16.9 /   +22.7 /   +0.4 /    +2.7 /    +8.9 /
                               +168.8    +168.6    +161.3    +162.5    +168.8
hold WNS, SS / FF (ps)         +44.2 /   +46.0 /   +46.5 /   +46.5 /   +46.6 /
                               +17.1     +17.3     +14.4     +14.4     +15.5
edges over adjusted capacity   166       232       377       377       363
router markers, DRC, wiring    0, 0, 0   0, 0, 0   0, 0, 0   0, 0, 0   0, 0, 0
clock tree cells               237       319       319       319       319
hold buffers                   781       1,408     1,309     1,308     1,376
placed cells                   17,562    18,371    18,311    18,310    16,571
============================== ========= ========= ========= ========= =========

The centred views put the top flops in the middle of the slice span (a1),
and default spacing took the routed spread of the slice pins from 29.8 ps
(a1) to 7.7 ps before the trim (midway arrivals at SS, trial a4). The routed
trim slowed four buffers in ae5 (``clkbuf_2_0__f``, ``clkbuf_1_1_0`` and the
leaves of columns 2 and 3) and took the flat skew to 37.9 ps. On the 1.1
placement (a6) it stopped at 41.7 ps, because the leaf of column 3 was
already in LVT, and its step to RVT would add 13 ps where its slices had 8.5
ps left below the latest sink, while the buffers above it feed the fill and
invalidation capture gates. The trim's steps of 6 to 16 ps are its limit.
The layout tool's own evening of the routed tree was tried on a1 first, and
its round made the skew worse and was taken back. Setup at SS fell to
+2.7 ps (a6) and +8.9 ps (ae5) in the flow's own timing, from +16.9 ps.
Slack, markers and wiring faults are the stages' own reports on the finish
stage's extraction and after the ECO round. No sign-off run was made on a
trial.

Conflict with the hold buffers
------------------------------

Every trial with the centred views took 1,050 to 1,450 hold buffers,
against 781 in 1.1 and 356 in the top cells trial e1, whose tree is that of
the 1.1 builder. Most of them stand at the fill and invalidation inputs
(817 in ae5, 279 in e1). The hold check of a port input runs from the early
arrival of the budget's reference register to the late arrival of the
capture flop, and the derates of 5% set these apart by a tenth of the clock
insertion. Two things moved against it:

- The top flops' mean arrival at FF rose from 232 to 235 ps (1.1, e1) to
  250 ps with the centred views alone (trial c1, 1,112 hold buffers) and
  to 287 ps in ae5, from the skew limit's padding (82 more clock buffers)
  and the coupling of default-spaced clock wires.
- In the 1.1 tree the capture flops of the fill and invalidation inputs
  sit in the early east half, 5 to 12 ps before the reference register at
  FF in e1. A balanced tree takes that advance away.

Hanging the three gates of ``u_fill.incoming``, ``u_fill.held`` and
``u_inv.desc`` one buffer earlier (trial ae3, script not kept) clocked those
flops early but left 1,418 hold buffers, and the held copy then set the
earliest sink, with 49.2 ps of spread by the trim's own count at SS (not
measured flat). With the builder's limit left at 40 ps and the rest of
the change in place (trial ae6, on the placement of ae5), the flat skew
came to 42.7 ps with 1,058 hold buffers, and setup at SS missed by 9.3 ps
in the flow's own timing. We did not find a tree that meets both the skew
aim and the hold aim. The 1.3 respin has to choose, or clock those capture
flops early by design within the slice span, which was not tried further.

What was not checked
--------------------

- No trial was signed off. The port register spread that sign-off checks,
  the hand-off timing check and flat timing were not run on the trials.
- The trials are single builds. Thread counts from 2 to 8 gave the same
  DEFs, so they are no second draw.
- The trim was written for these trials and has no fault case of its own.
  Its count of the spread was within 0.4 ps of the flat check on ae5 and
  a6, once the slice span was counted from the pin.
- The top insertion to the slice pins came to 277 ps at SS in ae5, within
  its budget of 300 ps but closer to it than at 1.1 (212 ps).
