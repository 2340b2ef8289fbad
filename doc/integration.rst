Valley-DTLB integration notes
=============================

Valley-DTLB is handed over as the hardened block ``vdtlb_top``, which holds
eight instances of the hardened slice ``vdtlb_slice`` (``u_slice0`` to
``u_slice7``), and as the slice on its own. The ports and their function are
in the interface specification.

The hand-off views are those of the current layouts, release 1.3 with the
top's final round applying its hold margins in the capture mode too. The
figures below are those of release 1.3, the release run of the slice (s23)
and of the top (r25) with SIGNOFF PASS, and of the project's own checks in
the same run, unless a line names another run or the next section gives a
newer figure. Run names are those of the run records.

After release 1.3
-----------------

The top was laid out again with one change of the flow: the final round
now keeps 17 ps of hold in the capture mode at every endpoint whose worst
path starts at an input port, as it did in the functional mode, and 12 ps
elsewhere. It puts 12 hold buffers instead of 7, two of them in front of
the first stage of the core reset synchronizer, which ``rst_core_n`` reaches
through the test bypass. The slice, the pins, the abstract and the clock
tree are those of release 1.3. In the top's views only the fill inputs'
hold moved, from 32.9 to 34.1 ps at TT and from 17.0 to 17.4 ps at FF
(``checks/port_timing_table.py`` on the hand-off timing check of release
1.3's layout and of the new one, both rebuilt on the working build); every
other worst port slack of the table below is unchanged.

Release 1.3
-----------

Release 1.3 rebuilds both levels from the 1.2 sources, for area and power.
The function, the outline, the pin plan and pin order, the pin layers and
blockage, the port budgets, the modes and the set of hand-off views are
those of release 1.2. What chip integration sees change:

- Pins. The hand-off LEF of the top equals that of release 1.2 pin for pin,
  in name, layer, shape and place (``checks/lef_compare.py`` on the two
  abstracts; the file lists the pins in another order). The floorplan check
  holds every pin to ``flow/top/pin_plan.txt``, which did not change. The
  slice's pins are unchanged too, and its abstract gains four M3
  obstruction shapes of 0.09 by 0.017 um at its south edge, at the new
  supply straps' vias.
- Input pins. Every input port's first cell is a buffer within 20 um of
  its pin (428 of them held there by placement), so the pin capacitance of
  each input is that of one buffer input. No port has a second buffer.
- Timing view. The top has no full adder, and its views are written as the
  model writer gives them. The view step measures every port edge with and
  without the arcs between two outputs and writes the measure beside each
  view (``vdtlb_top_CORNER.arcs.rpt``); at 1.3 no edge moves.
- Clock arrival. The mean arrival at the port registers is 366.3 ps at SS
  (364.1 ps at 1.2), 284.1 ps at TT and 240.0 ps at FF, and the port
  registers lie at most 15.9 ps from it (30.4 ps at 1.2). The chip's
  registers on the block's ports follow the mean.
- Port timing. The worst slack of each interface in the top's views, from
  the hand-off timing check of each release run (``checks/port_timing_table.py``
  on the ``comparison.tsv`` files of the 1.2 acceptance run and of the 1.3
  release run, SS and FF). Every edge of every port passes in both.

  ============== ====== ============ ======== ======== ===========
  interface      corner check        1.2 (ps) 1.3 (ps) change (ps)
  ============== ====== ============ ======== ======== ===========
  receive DMA    SS     input setup  38.9     44.5     +5.6
  receive DMA    SS     input hold   65.2     80.8     +15.6
  receive DMA    SS     output setup 33.5     83.4     +49.9
  receive DMA    SS     output hold  160.0    154.3    -5.7
  receive DMA    FF     input setup  233.1    239.1    +6.0
  receive DMA    FF     input hold   28.9     41.5     +12.6
  receive DMA    FF     output setup 241.5    251.3    +9.7
  receive DMA    FF     output hold  81.6     72.1     -9.5
  transmit DMA   SS     input setup  25.2     31.3     +6.1
  transmit DMA   SS     input hold   87.8     63.6     -24.2
  transmit DMA   SS     output setup 54.3     44.0     -10.3
  transmit DMA   SS     output hold  149.2    149.4    +0.2
  transmit DMA   FF     input setup  228.5    227.5    -1.1
  transmit DMA   FF     input hold   41.2     40.3     -0.9
  transmit DMA   FF     output setup 241.7    248.9    +7.2
  transmit DMA   FF     output hold  70.1     76.4     +6.2
  fill           SS     input setup  43.9     40.6     -3.4
  fill           SS     input hold   68.3     54.0     -14.3
  fill           SS     output setup 108.9    120.7    +11.8
  fill           SS     output hold  134.6    123.3    -11.3
  fill           FF     input setup  179.7    189.6    +9.9
  fill           FF     input hold   29.8     17.0     -12.8
  fill           FF     output setup 254.1    236.6    -17.5
  fill           FF     output hold  49.0     63.0     +14.0
  invalidation   SS     input setup  27.3     34.0     +6.6
  invalidation   SS     input hold   61.8     59.4     -2.3
  invalidation   SS     output setup 33.8     31.8     -1.9
  invalidation   SS     output hold  103.6    62.4     -41.2
  invalidation   FF     input setup  167.6    165.6    -2.0
  invalidation   FF     input hold   30.7     25.0     -5.7
  invalidation   FF     output setup 198.5    181.6    -17.0
  invalidation   FF     output hold  31.7     18.2     -13.5
  AHB-Lite       SS     input setup  614.5    619.5    +5.0
  AHB-Lite       SS     input hold   56.8     51.3     -5.5
  AHB-Lite       SS     output setup 662.8    656.6    -6.2
  AHB-Lite       SS     output hold  135.7    151.7    +16.0
  AHB-Lite       FF     input setup  804.8    807.2    +2.4
  AHB-Lite       FF     input hold   17.2     17.2     +0.0
  AHB-Lite       FF     output setup 824.2    816.2    -8.0
  AHB-Lite       FF     output hold  62.0     72.4     +10.3
  reset and scan SS     input setup  739.1    762.6    +23.5
  reset and scan SS     input hold   61.9     55.2     -6.7
  reset and scan SS     output setup 59.4     47.3     -12.2
  reset and scan SS     output hold  213.6    207.2    -6.4
  reset and scan FF     input setup  861.3    867.3    +6.0
  reset and scan FF     input hold   21.1     21.1     -0.0
  reset and scan FF     output setup 223.9    229.2    +5.3
  reset and scan FF     output hold  107.4    109.0    +1.6
  ============== ====== ============ ======== ======== ===========

- Power. A slice takes 32.88 mW on its workload, as in 1.2, and the block
  274.9 mW (274.3 mW at 1.2). The IR drop figures below are those of 1.3.
- Spare cells. Each slice and the top carry 300 spare cells in 20 groups
  (``spare_NN_KIND_I``). A group holds two each of INVx2, BUFx2, NAND2x1
  and NOR2x1, one each of AOI21, OAI21, AOI22 and OAI22, an AO22 that
  serves as a 2:1 mux with one of the inverters, a flop without scan, all
  in RVT, and its tie cell. All 280 gates and flops are free at both levels.
  The 1.2 decode, which used 14 spares of the 1.1 top, is ordinary logic of
  the 1.3 top.

Release 1.2
-----------

Release 1.2 changes one rule of the AHB-Lite front end, in metal only, on
the spare cells of the 1.1 top. The base layers of 1.1, the slice, the
outline, the pin plan, the pin layers and blockage, the port budgets, the
modes and the abstract are those of release 1.1. What chip integration sees
change:

- Register map. A write to a read-only or unmapped word and a read of an
  unmapped word end with the two-cycle ERROR response and change nothing.
  Release 1.1 ended them with OKAY, ignored the write and read 0. Software
  that dumps a range of the map with holes in it (0x008, 0x00C and 0x02C to
  0x0FC) takes a bus error at each hole. The rule is in the interface
  specification, section AHB-Lite port.
- Spare cells. The top's 300 spare cells are 280 gates and flops and the
  20 groups' tie cells. 14 of the gates carried the decode, 8 in group 18
  and 6 in group 19, both in the centre channel below the front end
  (the ECO notes of commit a49976b name each). 266 were left: 14 in each of the
  other 18 groups, 6 in group 18 and 8 in group 19. The slice's spare cells
  are all free.
- Views replaced. The top's GDS, netlist, SPEF, Liberty at SS, TT and FF,
  SDC of each mode, database and DEF are written again from the ECO's
  database. The LEF equals that of release 1.1 pin for pin. The ECO's
  database is read from its DEF, which lists the two supply pins first, so
  they now come first in the LEF too.
- Timing view. The Liberty views of the top now hold the full adder arcs
  between two outputs that the views of 1.1 dropped, so the hand-off check
  passes at every port (section Hand-off views).

Release 1.1
-----------

Release 1.1 keeps the outline, the pin plan, the pin layers and blockage,
the port budgets, the modes and the set of hand-off views of release 1.0.
What chip integration sees change:

- Power. Each slice SRAM has a clock gate of its own, so a slice takes
  32.9 mW against 49.1 mW on its workload, and the block 274.3 mW against
  403.2 mW. The IR drop figures below follow.
- Clock arrival. The mean arrival at the port registers, from which every
  port budget counts, is 364.1 ps at SS against 342.2 ps at 1.0 (283.0 and
  239.4 ps at TT and FF). The chip's registers on the block's ports must
  move with it. The port registers lie up to 30.4 ps from that mean at SS,
  against 16.8 ps.
- Input pins. 164 input ports whose first cell stood more than 20 um inside
  the block now have a BUFx2 at the pin, so their pin capacitance is that
  of one BUFx2 input.
- Spare cells. Each slice and the top carry 300 spare cells in 20 groups
  (``spare_NN_KIND_I``), tied off and outside the scan chains, for a later
  metal-only fix. They take no clock and no signal, and the views do not
  show them.
- Scan. The slice SRAM gates take ``scan_en`` on their test enable, so every
  SRAM is clocked while the chains shift. In capture the gates follow their
  functional enables. The chains and their lengths are unchanged.
- Timing view. The top's Liberty view reads ``rx_req_valid`` 10.2 ps better
  than the block's own timing at SS, over the hand-off check's bound of
  10 ps, because it drops a full adder's arc between two outputs. Every
  other port agrees within 7.2 ps.

Outline
-------

================= ======================= ============== ============ ===========================
level             outline (um)            area (um2)     locked limit from
================= ======================= ============== ============ ===========================
``vdtlb_top``     683.856 x 317.520       217,138        217,140      top floorplan, r23
``vdtlb_slice``   162.648 x 139.320       22,660.1       22,661       slice floorplan, s17
================= ======================= ============== ============ ===========================

The top floorplan places the slices in two rows of four, the south row in R0
at y = 4.320 um and the north row mirrored (MX) at y = 173.880 um. Every
slice's pin edge faces the spine between the rows (143.640 to 173.880 um). A centre channel
(333.720 to 349.920 um) runs from the spine to the north edge between
``u_slice5`` and ``u_slice6``. All of the top's own logic lies in the spine
and in that channel.

Pin plan
--------

Every top pin is placed by the floorplan from ``flow/top/pin_plan.txt``. That
file is what the floorplan reads, and a new netlist moves no pin. The
table below is that file. Positions are pin centres along the edge, rising
from south to north on the west and east edges and from west to east on the
north edge. Every pin lies on the die edge. Within each row the ports follow
in the order given, and each bus runs from bit 0 up.

============================ ===== ===== ========== ========== ====== ===== ===================================================
interface                    edge  layer first (um) last (um)  pitch  pins  ports in order
============================ ===== ===== ========== ========== ====== ===== ===================================================
RX response (``rx_rsp_``)    west  M4    144.300    150.540    0.096  66    valid, ready, pa, perm, size, hit, tag
RX request (``rx_req_``)     west  M4    150.828    158.604    0.096  82    valid, ready, va, pasid, fn, acc, tag
TX request (``tx_req_``)     west  M4    158.892    166.668    0.096  82    valid, ready, va, pasid, fn, acc, tag
TX response (``tx_rsp_``)    west  M4    166.956    173.196    0.096  66    valid, ready, pa, perm, size, hit, tag
fill (``fill_``)             east  M4    147.228    159.612    0.096  130   valid, ready, va, pasid, fn, pa, perm, size, rsvd
invalidation (``inv_``)      east  M4    159.900    169.212    0.096  98    valid, ready, op, va, range, pasid, fn, tag, rsvd
done (``inv_done_``)         east  M4    169.500    170.268    0.096  9     valid, tag
scan inputs                  north M5    335.292    336.732    0.096  16    ``scan_in``
AHB-Lite inputs (``ahb_``)   north M5    337.020    341.916    0.096  52    hsel, haddr, htrans, hwrite, hsize, hwdata, hready
clocks, resets, test         north M7    342.224    343.184    0.192  6     ``clk_fab``, ``rst_fab_n``, ``clk_core``,
                                                                            ``rst_core_n``, ``test_mode``, ``scan_en``
AHB-Lite outputs (``ahb_``)  north M5    343.500    346.668    0.096  34    hrdata, hreadyout, hresp
scan outputs                 north M5    346.956    348.396    0.096  16    ``scan_out``
============================ ===== ===== ========== ========== ====== ===== ===================================================

That makes 296 pins on the west edge, 237 on the east edge and 124 on the
north edge, 657 signal pins in all. The floorplan log of the current layout
lists the same ranges, and the pins of the hand-off abstract lie at these
positions and on these layers.

The slice has all 384 of its signal pins on M5 along its north edge (its own
coordinates), which faces the spine in both rows. From west to east they are
``lka_``, ``lkb_`` and ``rs_``, then ``scan_in``, ``scan_out``,
``clk_core``, ``rst_n``, ``scan_en`` and ``test_mode``, then ``st_``,
``iv_`` and ``fl_``. Buses run from bit 0 up. The pins are spread from 3 um
inside each corner at about 0.396 um and set on the nearest free M5 track
clear of the M5 supply straps, up to 0.26 um from the planned position. The
slice's plan is in ``flow/slice/pin_plan.txt``, and its placement rules are
in the slice layout notes, section Pins.

Layers and blockage
-------------------

=================== ===================================================== ==========================================
level               signals                                               abstract blocks (OBS)
=================== ===================================================== ==========================================
``vdtlb_top``       M1 to M7 (routing on M2 to M7, clocks on M4 to M7)     M1 to M9 and the implants, whole die
``vdtlb_slice``     M1 to M6                                              M1 to M6 and the implants, whole outline
=================== ===================================================== ==========================================

Inside the top, M7 runs north to south and is the only signal layer over a
slice, so every east-west wire of the top runs in the spine. M8 and M9 carry
the supply mesh only.

The top's abstract blocks every layer from M1 to M9 over the whole die. The
chip must not route over the block on any layer. The only connections
are the signal pins on the die edge (M4 on the west and east edges, M5 and
M7 on the north edge) and the supply pins on M9. The slice's abstract blocks
M1 to M6 over its outline and leaves M7 and above free, which is how the top
routes over it.

Power
-----

The block has one supply domain, with ``VDD`` and ``VSS``. The grid is made
by the top's power stage (``flow/top/2_power.tcl``):

======= ======================= =========== ================ ====================================
layer   shape                   width (um)  pitch (um)       note
======= ======================= =========== ================ ====================================
M1, M2  rails                   0.018       every row        spine and centre channel only
M5      straps                  0.12        2.16
M6      straps                  0.288       4.32
M7      straps, north-south     0.544       5.4              stop at the core edge, reach the
                                                             slices' M6 supply pins
M8      mesh, east-west         1.8         10 for each net  ``VDD`` and ``VSS`` 5 um apart
M9      mesh, north-south       1.8         10 for each net  ``VDD`` and ``VSS`` 5 um apart,
                                                             the block's supply pins
======= ======================= =========== ================ ====================================

The abstract gives 68 M9 straps of each net as supply pins, 1.8 um wide and
running almost the full height of the die. ``VDD`` straps are centred at
x = 5 + 10k um and ``VSS`` straps at x = 10 + 10k um. The slice is fed
through its M6 straps (0.288 um wide at a 5.4 um pitch), which the top's M7
straps reach, as the slice layout notes give in section Power grid.

The bumps of each rail are on a 50 um pitch. ``VDD`` bumps are centred at
(25 + 50i, 25 + 50j) um and ``VSS`` bumps are offset by 25 um in both
directions, at (50 + 50i, 50 + 50j) um, so that every 16 um bump lands on an
M9 strap of its own net. The power stage places 84 ``VDD`` and 78 ``VSS``
bumps and writes their points for sign-off to
``signoff/vdtlb_top_bumps.toml``. The chip's bump plan must match these
places, or the IR drop below does not hold.

The static IR drop limit is 3% of the supply for each rail. The slice holds
1% of it and the top 2%, and each level is signed off against its own share.
The analysis runs at 0.7 V.

=============== ===== ============================================ ===================== ===================== =======
level           run   power (TT, sign-off workload)                worst drop, ``VDD``   worst drop, ``VSS``   limit
=============== ===== ============================================ ===================== ===================== =======
slice           s23   32.9 mW                                      0.33% (2.29 mV)       0.26% (1.84 mV)       1%
top with slices r25   274.9 mW (263.1 mW in the slices, 11.9 mW    0.75% (5.26 mV, in    0.96% (6.73 mV, in    2%
                      of the top's own)                            ``u_slice6``)         ``u_slice0``)
=============== ===== ============================================ ===================== ===================== =======

Both rails carry the whole 274.9 mW of r25, about 393 mA at 0.7 V. Added up,
the worst drops of the two levels come to 1.08% on ``VDD`` (0.33% and
0.75%) and 1.22% on ``VSS`` (0.26% and 0.96%), within the 3%. At release
1.2 these were 1.24% and 1.47%.

Clocks
------

================ ==================== ==============================
clock            period               domain
================ ==================== ==============================
``clk_core``     0.833 ns (1.2 GHz)   all but the AHB-Lite front end
``clk_fab``      2.0 ns, asynchronous AHB-Lite front end
================ ==================== ==============================

Both clocks enter on M7 at the north edge, over the centre channel. The clock trees inside the
block were measured flat, with both levels extracted, by the own clock-tree
check on the current layout, one corner at a time.

============ ====== =================================================================================
clock        corner insertion and skew (limits 590 and 100 ps)
============ ====== =================================================================================
``clk_core`` SS     404.6 ps at 37,803 sinks, skew 63.1 ps (341.5 to 404.6 ps)
``clk_core`` FF     263.5 ps at 37,803 sinks, skew 29.3 ps (234.1 to 263.5 ps)
``clk_fab``  SS     126.1 ps at 97 sinks, skew 3.2 ps (122.9 to 126.1 ps)
``clk_fab``  FF     73.5 ps at 97 sinks, skew 6.0 ps (67.6 to 73.5 ps)
============ ====== =================================================================================

Of the ``clk_core`` insertion at SS, the top's tree takes 200.0 ps to the
slice clock pins with 5.7 ps of skew across them, and the slice tree adds up
to 184.9 ps with 37.6 ps of skew (same check). The top's own flops run from
372.7 to 404.6 ps at SS against a mean slice flop arrival of 361.7 ps. The
skew was 77.7 ps at release 1.2 and 34.0 ps at 1.0.

Every port budget counts from the mean clock arrival at the block's port
registers, and the DMA engines, the host interface unit and the AHB-Lite
master must clock their own registers at that arrival, as seen from the
block's clock pin. Sign-off r25 gives:

================ ========== ========== ========== ===================================
clock            SS         TT         FF         port registers, largest offset from the mean
================ ========== ========== ========== ===================================
``clk_core``     366.3 ps   284.1 ps   240.0 ps   15.9 ps at SS
``clk_fab``      115.4 ps   83.2 ps    66.0 ps
================ ========== ========== ========== ===================================

Port timing
-----------

The budgets are those of the block's constraints (``constraints/vdtlb_top.sdc``),
in func mode. Each delay counts from the mean register arrival above. An
input delay is the time that the sender takes from that arrival to the
block's pin, and an output delay is the time that the receiver needs from
the pin to the next arrival. The minimum delays of 0 let an input change
from the arrival on and ask no hold of the receiver beyond it.

Sign-off's slack item gives the worst path of the block and the worst
output. In r25 these are setup +29.1 ps at SS, from ``inv_valid`` into
``u_inv.state[0]``, and hold +13.5 ps at FF in func, from ``fill_pasid[13]``
into ``u_fill.incoming[49]`` (+13.3 ps in capture, from ``rst_core_n`` into
``u_core_reset.first_stage``). The worst slack of each interface in the 1.3 views
is in the section Release 1.3. The slack of each port group below is that
of releases 1.1 and 1.2, from the endpoint list of the r23 timing reports,
setup at SS and hold at FF, and was not drawn up again for 1.3. An output figure
is exact. An input figure is the worst endpoint whose worst path starts at
that group. A path from the group that is not the worst at its endpoint is
not listed, and it has at least the block's worst slack.

=========================== ======== ============= ============= ================= =================
group                       clock    input max/min output max/   input slack,      output slack,
                                     (ps)          min (ps)      setup / hold (ps) setup / hold (ps)
=========================== ======== ============= ============= ================= =================
RX request                  clk_core 300 / 0       330 / 0       +69.5 / +41.9     +86.6 / +165.6
RX response                 clk_core 300 / 0       330 / 0       +41.0 / +31.3     +122.5 / +112.5
TX request                  clk_core 300 / 0       330 / 0       +54.3 / +38.9     +135.4 / +153.6
TX response                 clk_core 300 / 0       330 / 0       +26.7 / +44.2     +107.0 / +101.4
fill                        clk_core 450 / 0       420 / 0       +46.6 / +31.2     +166.6 / +78.3
invalidation                clk_core 450 / 0       420 / 0       +30.1 / +28.7     +196.5 / +64.7
done (``inv_done_``)        clk_core               420 / 0                         +86.7 / +62.1
AHB-Lite, ``rst_fab_n``     clk_fab  1000 / 0      1000 / 0      +619.8 / +18.5    +686.7 / +70.1
``scan_in``, ``scan_out``   clk_core 300 / 0       300 / 0       +55.4 / +48.7     +114.4 / +136.5
=========================== ======== ============= ============= ================= =================

The request ``ready`` outputs count with their request group, and
``*_rsp_ready`` with its response group. ``rst_fab_n`` alone reads +786.9 /
+32.8 ps.

``rst_core_n`` is asynchronous. Its input delay is 0 on the clock edge, and
it is bounded to one core cycle (833 ps, clock latency ignored) into the
first synchronizer stage and the test bypass, with no hold check. r23 reads
+640.6 ps against that bound. In shift mode the same budgets apply with both
clocks at 10 ns, and r23 reads setup +1,273.2 ps at SS and hold +16.6 ps at
FF. In capture mode (``scan_en`` at 0, ``test_mode`` at 1, both clocks at
10 ns) the bypass takes ``rst_core_n`` to the core flops, and it is timed as
a clocked input with the scan ports' budget of 300 / 0 ps and a hold check.
The rest of the capture mode's budgets are those of the func mode.
``scan_en`` and ``test_mode`` are held constant in every sign-off mode and
are not timed. They follow the tester's
rule in the interface specification, section Scan test. The slice's own
port budgets are in the specification, section Timing budgets.

Reset
-----

Each domain has its own active-low reset, taken through a two-stage
synchronizer. The minimum lengths are those of the specification, section
Resets. ``rst_core_n`` may be asserted and released at any time
relative to ``clk_core``. ``test_mode`` at 1 bypasses both synchronizers.

============== ============================= =======================================================
reset          minimum                       what a reset of this domain alone does
============== ============================= =======================================================
``rst_core_n`` 16 ``clk_core`` cycles        Clears every core flop of the top and the slices,
               (13.3 ns)                     cached translations included. The DMA, fill and
                                             invalidation ports drop ready within 3 cycles and stay
                                             at 0, a response not yet taken is lost, and an
                                             invalidation in progress gets no completion. An AHB
                                             access in progress ends with ERROR.
``rst_fab_n``  16 ``clk_fab`` cycles         Resets the AHB-Lite front end. The core and the DMA,
               (32 ns)                       fill and invalidation ports keep working. A register
                                             write in flight may or may not land.
============== ============================= =======================================================

``rst_fab_n`` is the AHB-Lite bus reset and must be asserted together with
the master's. It is released on a rising edge of ``clk_fab``, as the bus
requires, and is timed as a bus input with the AHB-Lite budget. The
specification, section Resets, and the interface specification, section
Requests that meet, give the cycle-level behaviour around a reset.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chain k runs through a share of the top's flops and then through chain
k mod 2 of ``u_slice(k/2)``. Every scan flop inverts, so a chain of odd
length inverts overall. Lengths are those of the scan flush check on the
current netlist, which shifted 2,878 cycles at 10 ns and compared 512 bits
on each chain with none wrong (PASS). The split comes from the top's scan
chain report of its layout.

===================== ========== ============ ======== ==========
chains                top flops  slice flops  length   inverts
===================== ========== ============ ======== ==========
0, 2, 4, 6            211        2,154        2,365    yes
1, 3, 5, 7, 8 to 15   212        2,154        2,366    no
===================== ========== ============ ======== ==========

Chain 13 starts with the 97 ``clk_fab`` flops, followed by the lockup latch
``scan_lockup_13``. The latch is clocked by the ungated ``clk_fab`` and is
transparent while it is low. It holds the last fabric bit for half a shift
cycle before the chain goes on through ``clk_core`` flops. No other
chain passes between the clocks.

In shift both clocks run at 10 ns (100 MHz), and ``scan_en`` and
``test_mode`` are held at 1. ``rst_core_n`` must be held high while the
chains shift, because in test mode it reaches the core flops directly. Each
change of ``scan_en`` or ``test_mode``, and of ``rst_core_n`` in capture,
must follow the rule of the interface specification, section Scan test.

Hand-off views
--------------

``make handoff`` builds both levels through to GDS and then fills
``build/handoff/vdtlb_slice/`` and ``build/handoff/vdtlb_top/``. Each folder
holds the same files under the level's name:

======================================== ===============================================================
file (``LEVEL`` is the level's name)     contents
======================================== ===============================================================
``LEVEL.gds``                            layout. The top's GDS contains the slice layout. The SRAMs
                                         stay empty cells, since the kit has no layout for them.
``LEVEL.lef``                            abstract, with the pins and obstructions given above
``LEVEL_ss.lib``, ``_tt``, ``_ff``       timing views at SS, TT and FF
``LEVEL.v``                              final netlist
``LEVEL.spef``                           extracted parasitics
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``  constraints of each mode, written from the final database;
                                         the top also has ``vdtlb_top_capture.sdc``
``LEVEL.odb``, ``LEVEL.def``             final database and DEF
``MANIFEST.sha256``                      checksum of every file, and the target of each link
======================================== ===============================================================

Files that a level's flow already makes are relative links into its build,
so nothing is built twice. The top's abstract and timing views and the SDC
files of both levels are written by the hand-off step. Each step runs at 2
threads and is stamped by the content of its inputs, and its log is kept in
``build/handoff/logs/``.

Each timing view is written with one corner loaded, that corner's cell
libraries and, for the top, the slice view of the same corner. With several
corners loaded the fast view would take the slow clock-to-output. The views are written from a copy of the constraints
without ``set_driving_cell``, which the model would otherwise count into
every arc. The chip's own driver applies. The top reads its SPEF before
its constraints, so its budgets count from the extracted tree. The view's
setup and hold arcs hold the block's 5% on-chip variation and its
clock-to-output arcs hold none. The chip's derate must therefore apply to
the block's outputs.

The SDC of each mode is written from the final database. Every port budget
there names its reference register (``-reference_pin``), and the file reads
without the sign-off tool's own procedures. Its ``set_driving_cell`` lines name no
library and serve every corner.

``make handoff-check`` reads the views as a user would:

- The abstract check reads the technology LEF and the level's abstract
  alone, places the level in a fresh floorplan around a wrapper made from
  the netlist's ports, and compares the abstract with the final DEF and
  netlist. It checks the outline, that every signal pin is present with its
  direction, on the DEF's layer and over the DEF's pin centre, that there is
  no extra pin, that every wrapper net connects, and the supplies and
  obstructions.
- The timing check times the top's final database with its SPEF, the slice
  views and the func constraints at SS, TT and FF, and writes the setup and
  hold slack of every port on each data edge. It times a wrapper around the
  top's view under the same budgets moved onto the clock edge, and compares
  the two. The worst figures must agree within 5 ps, and no port edge may
  read more than 10 ps better in the view.

``make handoff-check-fault`` shows each check failing on a broken copy. An
abstract without ``rx_req_va[3]`` must fail "pins present", one with that
pin moved to M3 must fail "pin layers", and views whose clock-to-output arcs
of ``rx_rsp_valid`` are scaled by 0.8 must fail the comparison.

In the release run of 1.3 (logs in ``build/checks/handoff/``), both
checks passed, and each fault case failed on the item it must. Every port
edge of the view agrees with the block within -2.0 to +1.1 ps at SS, -2.0
to +1.3 ps at TT and -2.1 to +1.5 ps at FF, with no correction of the views.
At release 1.1 the view read ``rx_req_valid`` 10.2 ps better than the block
at SS, over the bound of 10 ps, because the model writer drops the full
adder's CON to SN arc, an arc between two outputs, and release 1.2 corrected
its views for it. The 1.3 top has no full adder, and the view step stops if
any port edge moves through such an arc (``make view-step-fault`` shows it
stopping on a top synthesized with the adder). The views are
functional: they are written with ``scan_en`` and ``test_mode`` held at 0,
so shift mode is not in them. ``scan_en``, ``test_mode``, ``rst_core_n`` and ``scan_in`` cannot be timed
alike by any model, and the check lists them apart.

Estimates
---------

The SRAM macros have typical timing views only. The slice's constraints give
their delays a 10% derate, and every path through them is an estimate. The
SRAM power, 3.5 mW for each 256x128 and 3.0 mW for each 64x256, is the
specification's estimate and not a characterized figure. The power of every
slice, and therefore the block's power and the IR drop of both levels, are
estimates too.
