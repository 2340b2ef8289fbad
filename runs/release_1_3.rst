Release 1.3
===========

Release 1.3 respins both levels from the sources of release 1.2 for area and
power, with the fixes that the cause records showed in routed trials. The
RTL and the benches are those of commit a49976b (``tb/`` locked), and the
outline, pin plan and pin order, port budgets, slice budgets and limits are
those of release 1.2.

What changed
------------

- The top is synthesized from ``rtl/`` with the full adder (``FAx1``) barred
  in all three Vt. The view step writes each timing view as the model writer
  gives it and stops if any port edge moves through an arc between two
  outputs. The 1.2 correction of the views is gone (Full adder arc in the
  top's timing view; View step of the top for release 1.3).
- The layout tool's repair of edges near the slices is off from the end of
  placement. The placement stage moves the only buffer of each input net
  to its pin when it stands more than 20 um away, and holds every such
  buffer in place. The final round takes an output port among the capture
  mode's hold endpoints (Top placed cells).
- The route, finish and final rounds read the constraints again after
  extraction, so the port budgets count from the reference register that
  sign-off picks, and repair on that timing (DR-29). The final round keeps
  12 ps of hold, since sign-off's extraction reads the fill inputs 2.3 ps
  worse at FF than the flow's.
- The slice grid feeds its rail ends with seven short M5 straps, and the
  floorplan check holds the rule (Slice at 1.3). Every slice hold repair
  keeps 10 ps, and the routed repair runs whenever hold is under it
  (DR-32).
- The top's clock tree keeps the 1.1 balance against the slice views. The
  40 ps skew aim was withdrawn, and no tree change was tried.
- Every option of the layout tool that OpenROAD's commands lack is called
  through a hook in ``tools/`` (Layout tool's own words out of the flow).
- Spare cells stay at both levels, 300 each (1.1% of the slice's placed
  cells, 1.9% of the top's), all free.
- ``make signoff`` builds the slice and the respun top and signs them off
  with ``signoff/vdtlb_slice.toml`` and ``signoff/vdtlb_top.toml``, which
  reads ``design.json`` and runs every check. The ECO's stage and
  configuration, the start's sources and the start, digest, fingerprint and
  ECO checks left with it (DR-30). Release 1.2 is built from commit a49976b.

First whole build
-----------------

The first build of the whole combination (the respun slice s22 and the top
r24, commit bbaaba2's flow at 8 threads) ran sign-off's slack group on both
levels before any further change, then a whole run of each level with
``--record`` (commit 6b7a9f2 holds the figures). Aims beside the limits:

==================================== ================ ============================= =====================
figure                               aim              first whole build (s22, r24)  met
==================================== ================ ============================= =====================
top placed cells                     16,500           15,926                        yes
top hold buffers                     650              834                           no
slice IR drop                        0.35%            0.328% (VDD), 0.262% (VSS)    yes
setup at SS, slice / top / flat      +15 ps           +16.1 / +29.1 / +29.0 ps      yes
hold at FF, slice / top / flat       +9 ps            +12.0 / +12.6 / +8.6 ps       no (flat)
flat skew at SS                      77.7 ps          63.1 ps                       yes
clock insertion, flat, SS            590 ps           404.6 ps                      yes
power, slice                         32.89 mW         32.88 mW                      yes
power, top with the slices           274.35 mW        274.94 mW                     no
SLVT share, both levels              32%              13.16%                        yes
==================================== ================ ============================= =====================

Setup and hold at each level are sign-off's, in every mode (the worst is
func). Flat figures are the own flat timing and clock-tree checks on the
extracted levels. The flow's slack agrees with sign-off's at the top (setup
+29.3 against +29.1 ps, hold +14.8 against +12.6 ps). At the slice the flow
reads setup 6.7 ps worse (+9.4 against +16.1 ps) and hold within 0.3 ps.
The layout tool's extractor reads more capacitance than sign-off's (about
9% on a clock leaf net of the top), so the flow is the more cautious of the
two. On the b2 build the flow read +10.3 ps of setup on the dispatch path
where sign-off read +19.9 ps, and timing the flow's session on sign-off's
SPEF gave +19.2 ps, so the difference is the extraction alone.

Missed aims:

- Hold buffers (834). 526 of them stand on the routes from the fill and
  invalidation inputs to their capture flops (``u_fill.incoming``,
  ``u_inv.desc``), 179 on scan shift paths, 55 in front of the AHB-Lite
  front end's flops and 74 elsewhere, mostly in front of the response
  FIFOs (``checks/cell_growth.py --trace "hold buffers"``). An input's hold
  check runs from the early arrival of the budget's reference register to
  the late arrival of the capture flop, with no common path credit, so about
  a tenth of the 240 ps insertion at FF plus the 10 ps uncertainty must be
  made up in the data path. e1's 356 came from the 1.1 netlist and its tree
  arrivals. Freeing the delay cells HB1 and HB2 for hold repair (trial hb
  on r24's placement) took the clock tree stage from 440 to 341 hold cells,
  but the routed repair added more and the total rose to 944.
- Flat hold (+8.6 ps). The worst paths are the fill inputs into
  ``u_fill.incoming``. Flat timing counts the port budget from the mean
  arrival of every register of both levels, which sits about 7 ps later at
  FF than the reference that the top's own timing uses, where these paths
  read +15.9 ps. Release 1.2 read +9.4 ps.
- Top power (+0.6 mW, 0.2%). The slices are unchanged in power, and the
  top's own logic takes 11.87 mW against 11.22 mW in 1.2: combinational
  power +0.49 mW, clock +0.13 mW. The respun top has fewer cells, but more
  of them upsized (3,034 against 2,822) and in SLVT (22.1% of the top's
  cells against 16.6%), and 18 more clock buffers. A power recovery on the
  global routes (trial pw, ``repair_timing -recover_power`` with 20 ps of
  setup kept) was taken back by the tool as saving nothing, and the top
  came out with 1,081 hold cells, so it was not adopted.

Closure after the first build
-----------------------------

Of the missed aims, the flat hold had a cause that the flow could take up.
Flat timing counts each port budget from the mean clock arrival over every
register of both levels, while the top's own session counts it from the
mean over the top's registers and the slice views' clock pins. At FF the
first sits about 7 ps later, so a path from an input port reads about 7 ps
worse flat (``u_fill.incoming[84]``: +15.9 ps in the top's final round,
+8.6 ps flat). The final round of release 1.3 keeps 17 ps of hold at an
endpoint of the flow constraints whose worst path starts at an input port,
and 12 ps elsewhere (commit ff3cfee). Its capture-mode list holds only the
endpoints under 10 ps, and each of them is repaired to 12 ps, whatever its
start point. The top laid out after release 1.3 applies both margins to the
capture list too (Top final round in the capture mode).
In the rebuilt top (b6) it put one BUFx2 in front of five
``u_fill.incoming`` flops and ``u_ahb.held_data[10]``, besides the usual one
at ``u_core_reset.first_stage``::

    8_eco: 7 endpoints under a hold margin of 12.0 ps (17.0 ps from input ports)
    8_eco: 1 x BUFx2_ASAP7_75t_R in front of u_fill.incoming[84]$_SDFF_PP0_/D (hold slack 15.9 ps)

================================= ============ ============
figure                            r24          b6
================================= ============ ============
flat hold at FF, func / capture   +8.6 / +8.6  +9.7 / +9.3
top hold at FF, sign-off          +12.6 ps     +13.3 ps
top setup at SS, sign-off         +29.1 ps     +29.1 ps
top placed cells / hold buffers   15,926 / 834 15,932 / 840
================================= ============ ============

The worst flat hold is now ``u_core_reset.first_stage`` in the capture mode
(+9.3 ps), an input from ``rst_core_n`` through the test bypass. The other
two missed aims had no such fix: the hold buffers follow from the port
inputs' hold check, and the power from the respun top's sizing. The rebuilt
top's figures lie within 2% of those recorded for r24, so the record stands.

Cells of the top by class
-------------------------

``checks/cell_growth.py`` on the final DEF of each build, against its
synthesized netlist (r25's DEF is that of the rebuild b6 in the working
build, byte for byte):

=========================== ============ ============ ============
class                       1.2 (e6)     1.3 (r24)    1.3 (r25)
=========================== ============ ============ ============
kept as synthesized         3,054        2,961        2,961
scan twins                  3,388        3,388        3,388
resized by repair           2,822        3,034        3,034
port buffers                622          621          621
slice crossing repeaters    3,575        3,142        3,142
hold buffers                781          834          840
clock tree                  237          255          255
scan lockup                 1            1            1
spare cells                 300          300          300
timing repair               2,782        1,390        1,390
**placed cells**            **17,562**   **15,926**   **15,932**
synthesized cells           9,264        9,391        9,391
=========================== ============ ============ ============

The 1.2 top is the 1.1 layout, whose netlist had the full adder and the 1.1
decode. Turning the edge repair off took 1,392 timing repair buffers and
433 crossing repeaters out. No input port has a second buffer.

The slice by class (s21 against s22): 26,890 and 27,270 placed cells, 921
and 1,355 hold buffers, 2,120 and 2,073 timing repair buffers, 177 clock
buffers at both. The 434 added hold buffers come from the 10 ps margin and
the routed repair that now runs under it (Slice at 1.3, section The
committed slice).

1.2 against 1.3
---------------

================================= ============================= =============================
figure                            1.2 (s21, e6)                 1.3 (s23, r25)
================================= ============================= =============================
setup at SS, slice                +16.4 ps                      +16.1 ps
setup at SS, top                  +26.7 ps                      +29.1 ps
setup at SS, flat                 +16.9 ps                      +29.0 ps
hold at FF, slice                 +9.5 ps                       +12.0 ps
hold at FF, top                   +16.6 ps                      +13.3 ps
hold at FF, flat                  +9.4 ps                       +9.3 ps
flat skew / insertion, SS         77.7 / 414.1 ps               63.1 / 404.6 ps
flat skew / insertion, FF         44.2 / 267.6 ps               29.3 / 263.5 ps
port registers from their mean    30.4 ps                       15.9 ps
port registers' mean arrival, SS  364.1 ps                      366.3 ps
IR drop, slice, VDD / VSS         0.488% / 0.509%               0.328% / 0.262%
IR drop, top, VDD / VSS           0.75% / 0.96%                 0.752% / 0.961%
SLVT share, slice / top / both    18.26% / 16.6% / 18.13%       12.51% / 22.05% / 13.16%
placed cells, slice / top         26,890 / 17,562               27,270 / 15,932
hold buffers, slice / top         921 / 781                     1,355 / 840
cell area, slice / top            3,793.6 / 3,061.3 um2         3,820.5 / 2,998.1 um2
power, slice / top with slices    32.88 / 274.30 mW             32.88 / 274.94 mW
DRC windows judged, slice / top   48 / 442                      48 / 442
judged DRC violations             0                             0
================================= ============================= =============================

The slice and top figures are sign-off's, the flat ones the own checks'.
The flat setup rose because the slice's worst path (``fl_valid`` into
``u_fill.entry``) is a port budget in the slice's own sign-off and a real
path from the top in flat timing. The top's IR drop is set by the slices'
power at the bumps and did not move. DRC markers of the release run, by
rule, all in classes that stock blocks break too and that sign-off does not
judge:

.. code-block:: text

    slice: V5.M6.AUX.2 7,257  V4.M5.AUX.2 6,136  V2.M3.AUX.2 2,903  M1.S.2 2,363  LIG.S.4-5 2,291
           M4.S.5 1,468  M5.S.5 414  LIG.LISD.S.7 196  V0.S.1 51  M4.S.3 27  M4.S.4 19  V1.S.4 6
    top:   V7.M8.AUX.2 253,580  V4.M5.AUX.2 84,246  V6.M7.AUX.2 66,737  V5.M6.AUX.2 41,622
           V2.M3.AUX.2 37,063  M1.S.2 9,050  LIG.S.4-5 8,822  M4.S.5 4,608  M5.S.5 1,584
           LIG.LISD.S.7 712  V0.S.1 227  M4.S.3 112  M4.S.4 80  V1.S.4 35

Worst paths of the release run::

    vdtlb_slice  setup/func/SS    +16.1 ps  fl_valid to u_fill.entry[26]
    vdtlb_slice  hold/func/FF     +12.0 ps  rs_pa[16] to u_state_4k.g_set[240].tree_q[0] (SI)
    vdtlb_top    setup/func/SS    +29.1 ps  inv_valid to u_inv.state[0]
    vdtlb_top    hold/func/FF     +13.5 ps  fill_pasid[13] to u_fill.incoming[49]
    vdtlb_top    hold/capture/FF  +13.3 ps  rst_core_n to u_core_reset.first_stage

Release run
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a clean clone of commit ff3cfee
built both levels to GDS and the hand-off views, signed them off with
``--release`` and ran the own checks, in 64.4 minutes beside a CI trial::

    SIGNOFF PASS vdtlb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vdtlb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    43 passed, 0 failed, see build/checks/verdicts.txt

Both record checks passed within 2% of the figures of s22 and r24 (the
top's hold slack +13.3 ps against the recorded +12.6 ps, within 16.7 ps).
The final DEFs equal those of the working build (s22, and r24 rebuilt as
b6) byte for byte, and their digests are in ``runs/release_1_3.sha256``
(``python3 checks/digests.py --check runs/release_1_3.sha256``). The own
checks of the release run include the floorplan check with the rail-end
rule and its fault case, flat timing (setup +29.0 ps, hold at FF +9.7 ps
in func and shift and +9.3 ps in capture), the clock-tree check (63.1 ps of
skew and 404.6 ps of insertion at SS), the SLVT count (13.16%), both scan
flushes, both four-state checks, the hand-off checks (view minus block
-2.1 to +1.5 ps at SS, TT and FF, no correction) and ``view-step-fault``.

A CI trial (``bash .ci/run``) in another clean clone of the same commit,
with an empty HOME and ``THREADS=3``, gave 23 passed, 0 failed in 27
minutes. The same tree had been run once before under a commit whose
message was then reworded, with the same verdicts, figures and final DEFs
(63.7 minutes, and 28 minutes for its CI trial).

The aims against the release run:

==================================== ================ ============================= =====================
figure                               aim              release run (s23, r25)        met
==================================== ================ ============================= =====================
top placed cells                     16,500           15,932                        yes
top hold buffers                     650              840                           no
slice IR drop                        0.35%            0.328% (VDD), 0.262% (VSS)    yes
setup at SS, slice / top / flat      +15 ps           +16.1 / +29.1 / +29.0 ps      yes
hold at FF, slice / top / flat       +9 ps            +12.0 / +13.3 / +9.3 ps       yes
flat skew at SS                      77.7 ps          63.1 ps                       yes
clock insertion, flat, SS            590 ps           404.6 ps                      yes
power, slice                         32.89 mW         32.88 mW                      yes
power, top with the slices           274.35 mW        274.94 mW                     no
SLVT share, both levels              32%              13.16%                        yes
==================================== ================ ============================= =====================

What failed or went unchecked
-----------------------------

- The top's ``--seed 1`` mutant draw catches 24 of 30 on the locked bench,
  under the bar of 26, and its survivors were not analysed. The default
  draw catches 30 of 30.
- DRC covers the sign-off's sampled windows only (48 of 238 at the slice,
  442 of 2,208 at the top).
- The hold buffer and top power aims are missed, as above. The flat hold
  aim was missed by the first whole build and met after the closure step.
- No change of the top's clock tree was tried. The flat skew fell to 63.1
  ps with the tree of 1.1.
- No dynamic (vectored) IR drop was computed. Power and IR drop rest on the
  SRAMs' stated power and are estimates.
