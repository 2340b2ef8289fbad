What limits the core clock
==========================

Release 1.2 meets ``clk_core`` at 833 ps (1.2 GHz) at SS with +16.4 ps at
the slice (s18), +26.7 ps at the top (e3) and +16.9 ps flat. We timed the
routed and extracted databases of the release build to find which paths set
the period at each level, and what a 1.3 GHz grade (769 ps) would need.

How it was timed
----------------

Every level was timed at SS in func mode, with the 25 ps setup uncertainty,
the 5% OCV derate and the 10% SRAM derate of the constraints, and with
propagated clocks:

- Slice: the routed netlist and SPEF of s18 (``build/slice/vdtlb_slice.v``
  and ``vdtlb_slice.spef`` of the release build), with
  ``constraints/vdtlb_slice_func.sdc``.
- Top: the netlist and SPEF of the ECO top of e3 (``build/eco/vdtlb_top.v``
  and ``vdtlb_top.spef``), with each slice as its SS timing view
  (``build/slice/vdtlb_slice_ss.lib``) and ``constraints/vdtlb_top_func.sdc``.
- Flat: both levels, each slice with its own SPEF, loaded and constrained by
  the procedures of the flat timing check.

``flow/trials/clock_limit.tcl`` reports the worst 200 endpoints captured by
``clk_core``, the worst 200 register and SRAM paths without the port
budgets, and the slack of up to 5,000 endpoints. ``flow/trials/clock_limit.py``
sorts the paths by the unit of their start and end (the module instance, or
the port group) and by cause, and derives the period. With ``CLOCK_LEVEL``
set to ``slice``, ``top`` or ``flat`` and two threads, the open timer took
38 s, 30 s and 256 s, and the reports are in ``build/trials/clock/``.

The figures come from the open timer. The constraints time the ports from
the register nearest the mean clock arrival. The open timer chooses it as
the sign-off does, while the layout tool chooses another (tools notes,
section Own checks). On the slice that register arrives at 187.2 ps in the
open timer (185.8 ps in the sign-off, on its own parasitics) and at
159.0 ps in the layout tool, which moves every port path by about 28 ps.
Register paths agree within a few ps:

======= ========== =========== ===============================================
level   open timer layout tool sign-off
======= ========== =========== ===============================================
slice   +14.8 ps   +7.8 ps     +16.4 ps (s18)
top     +20.4 ps   +16.9 ps    +26.7 ps (e3)
flat    +20.4 ps   +16.9 ps    none (the flat timing check gives +16.9 ps)
======= ========== =========== ===============================================

The sign-off extracts its own parasitics. On them the worst top path here,
``u_rx_buffer.entry[0][47]`` to ``u_dispatch.tx_credits[2]``, has +28.0 ps
(``timing/func/SS/sta.tsv`` of e3), against +20.4 ps on the flow's SPEF.

Causes
------

Each path gets the first of these causes that holds:

- port budget, where the path starts at an input or ends at an output with
  a budget,
- SRAM access, where it starts at an SRAM (a read) or ends at an SRAM input,
- skew, where its capture clock arrives more than 40 ps before its launch
  clock after the common path pessimism is given back,
- wire, where buffers, inverters and wire delay take more than the other
  cells,
- logic depth for all other paths.

In the tables, levels and logic count the cells other than buffers and
inverters, wire is the delay of buffers, inverters and wires, and skew is
the capture clock arrival less the launch arrival plus the pessimism given
back (for a port, the launch is the reference register). Each is the mean
over the paths of that row.

Period at each level
--------------------

The period is 833 ps less the slack of the worst path. Held budgets keep
each port budget in ps, and scaled budgets keep it as a share of the period
(600 of 833 ps at the slice, 300 and 330 ps at the DMA ports, 450 and
420 ps at the fill and invalidation ports). The last column counts the
endpoints with less than the 64 ps that 769 ps takes away, with held budgets.

===== ====== ================================== ========== ========== ========== ==========
level WNS    worst path                         registers  ports,     ports,     failing at
                                                and SRAMs  held       scaled     769 ps
===== ====== ================================== ========== ========== ========== ==========
slice +14.8  ``iv_start`` to                    788.5 ps   818.2 ps   779.9 ps   278
             ``u_walk.desc_va[28]``
top   +20.4  ``u_rx_buffer.entry[0][47]`` to    812.6 ps   805.6 ps   790.1 ps   97
             ``u_dispatch.tx_credits[2]``
flat  +20.4  the top's path                     812.6 ps   778.1 ps   744.4 ps   304
===== ====== ================================== ========== ========== ========== ==========

The block would meet 813 ps (1.23 GHz) now, set by the top's dispatch
logic. Flat, the top's ports are timed against a mean arrival that includes
the slice registers, so the top alone is the reference for its ports.

Slice
-----

All 200 worst endpoints of the slice alone are port paths:

================ ================== ===== ========== ====== ======== ======== ========
start            end                paths worst (ps) levels logic    wire     skew
================ ================== ===== ========== ====== ======== ======== ========
``iv_start``     ``u_walk``         73    14.8       3.0    62 ps    81 ps    -31 ps
``fl_valid``     ``u_fill``         116   17.3       3.0    54 ps    77 ps    -30 ps
slice registers  ``rs_`` outputs    10    28.8       0      0        105 ps   +7 ps
slice registers  ``st_`` outputs    1     37.8       0      0        111 ps   +6 ps
================ ================== ===== ========== ====== ======== ======== ========

``iv_start`` and ``fl_valid`` each enable a whole register bank, and 600 of
the 833 ps go to the budget. The capturing registers arrive about 30 ps
before the reference register. Flat, these paths start at the top's
registers and none of them is among the worst 200.

Without the ports, the worst 200 register and SRAM paths of the slice are:

================ ================== ===== ========== ====== ======== ======== ======== ===========
start            end                paths worst (ps) levels logic    wire     skew     cause
================ ================== ===== ========== ====== ======== ======== ======== ===========
``u_fill``       4 KB SRAM inputs   2     44.5       14.5   450 ps   179 ps   -4 ps    SRAM access
4 KB SRAMs       ``u_state_4k``     191   53.9       11.3   325 ps   115 ps   -30 ps   SRAM access
``u_fill``       ``u_state_2m``     1     54.3       11.0   475 ps   92 ps    -18 ps   logic depth
``u_fill``       victim SRAM inputs 1     57.8       13.0   452 ps   173 ps   -8 ps    SRAM access
others                              5     61.0       12.6   512 ps   118 ps   -16 ps   logic depth
================ ================== ===== ========== ====== ======== ======== ======== ===========

The read paths start at the SRAM clock pin (239.8 ps to the data output,
with the derate) and run through the hit compare into the PLRU tree and
valid bits of the 4 KB bank state. The SRAM is clocked one gate below the
leaf level, at 194 ps against about 158 ps at the capturing registers, so a
read starts about 30 ps late. The fill unit's paths into the SRAM inputs
gain from the same late SRAM clock.

Top
---

================ =================== ===== ========== ====== ====== ====== ======= ===========
start            end                 paths worst (ps) levels logic  wire   skew    cause
================ =================== ===== ========== ====== ====== ====== ======= ===========
``u_rx_buffer``  ``u_dispatch``      7     20.4       13.0   508 ps 96 ps  -19 ps  logic depth
``u_tx_buffer``  ``u_dispatch``      11    21.0       10.4   468 ps 103 ps -29 ps  logic depth
``tx_`` ports    ``u_tx_responses``  73    27.4       6.9    178 ps 191 ps -60 ps  port budget
``inv_`` ports   ``u_inv``           2     29.5       3.5    74 ps  89 ps  -115 ps port budget
slice views      ``u_rx_responses``  12    39.4       5.0    223 ps 331 ps +154 ps wire
``rx_`` ports    ``u_rx_responses``  49    41.3       6.6    196 ps 143 ps -67 ps  port budget
other ports      buffers, ``u_fill`` 29    46.2                                    port budget
``u_core_reset`` ``u_fill``          10    76.2       2.0    64 ps  517 ps -57 ps  skew
others                               7     42.0
================ =================== ===== ========== ====== ====== ====== ======= ===========

By cause the 200 are port budget 153 (worst +27.4 ps), logic depth 20
(+20.4 ps), skew 14 (+60.5 ps) and wire 13 (+39.4 ps). The worst paths run
from the head entries of the request buffers through the slice hash of the
head, the grant (slot rule, meet and turn) and the adders of the response
credit counters, 12 to 15 levels, mostly in RVT and LVT cells. The DMA
response ready (``tx_rsp_ready``, ``rx_rsp_ready``) advances every output
register of its response FIFO in 7 levels, half of it buffering, and those
registers arrive 50 to 67 ps before the reference register. Paths from a
slice view carry the slice's clock to output, so their skew is positive,
and their wire is the crossing repeaters.

Flat
----

===================== ======================== ===== ========== ====== ======== ======== ======== ============
start                 end                      paths worst (ps) levels logic    wire     skew     cause
===================== ======================== ===== ========== ====== ======== ======== ======== ============
``u_rx_buffer``,      ``u_dispatch``           8     20.4       12.8   518 ps   96 ps    -15 ps   logic depth
``u_tx_buffer``
slice registers       response units           6     41.8       5.0    225 ps   444 ps   -2 ps    wire
slice ``u_fill``      4 KB SRAMs and gates     23    44.5       14.7   457 ps   149 ps   -37 ps   skew 15,
                                                                                                  SRAM 8
slice 4 KB SRAMs      slice ``u_state_4k``     120   54.0       11.1   342 ps   112 ps   -29 ps   SRAM access
slice ``u_fill``      slice ``u_state_2m``     8     54.3       11.0   475 ps   92 ps    -18 ps   logic depth
slice ``u_fill``      victim SRAM and its gate 16    57.8       13.0   452 ps   157 ps   -32 ps   SRAM 8,
                                                                                                  skew 8
slice ``u_fill``      slice ``u_state_4k``     8     61.0       14.0   579 ps   66 ps    -18 ps   logic depth
top ports and others                           11    54.9                                         
===================== ======================== ===== ========== ====== ======== ======== ======== ============

By cause the 200 are SRAM access 136, logic depth 25, skew 24, port budget
9 and wire 6. Of the 304 endpoints that 769 ps would fail, 272 lie in the
slices, 34 in each. Of these 27 are in the 4 KB bank state, 4 at the 4 KB
SRAMs and their gates, and one each in the 2 MB bank state, at the victim
SRAM and at its gate. The other 32 are at the top, 13 in the TX and 5 in
the RX response units, 8 dispatch credit registers and 6 single ones.

What 1.3 GHz needs
------------------

Every endpoint needs 64 ps of slack at 833 ps. For the layout we timed one
change on the present netlists. ``flow/trials/vt_swap.tcl`` swaps the RVT
and LVT logic cells on the failing paths of a group of endpoints to their
SLVT twins and times the design again. For the RTL we give estimates from
the paths above.

================================== ========= ======== ================================ ================================
paths                              endpoints short by layout: SLVT on the paths,        RTL change, estimated gain
                                   (flat)             worst slack before and after
================================== ========= ======== ================================ ================================
dispatch grant into the response   8         44 ps    44 cells, +20.4 to +85.0 ps      keep the slice number of each
credit counters (top)                                 (top alone)                      buffer entry in a register,
                                                                                       about 240 ps
SRAM read into the 4 KB bank state 216       10 ps    65 cells, +53.9 to +64.9 ps      register the hit way and touch
(slice)                                               (slice alone)                    the PLRU a cycle later, the
                                                                                       read of 240 ps
fill unit into the SRAMs, their    56        20 ps    8 cells, +44.5 to +75.7 ps       register the SRAM write
gates and the 2 MB bank state                         (slice alone, one endpoint)      controls, most of the 450 ps
(slice)                                                                                of decode
slice outputs into the response    6         22 ps    42 cells, +39.4 to +86.5 ps      none needed
units (top)                                           (top alone)
DMA response ready into the        81        37 ps    15 cells, +27.4 to +44.1 ps      a skid register on the ready,
response units (top alone, held                       (TX), 42 cells, +41.3 to         so the port drives one register,
budgets)                                              +49.6 ps (RX)                    the advance of about 370 ps
slice input budgets (slice alone)  189       49 ps    none                             none, new slice budgets from
                                                                                       the flat timing
================================== ========= ======== ================================ ================================

The same swap on the failing paths of all endpoints at once, flat with a
cell of one slice swapped in all eight since they share one layout, takes
142 cells in each slice and 133 at the top. With the registers left out
that is 1,015 cells, 0.44% of the placed cells, so the SLVT share of both
levels would go from 18.13% to about 18.6% against the 32% allowed.

===== ========================= ========== ========== ===========================
level cells swapped             WNS before WNS after  endpoints under 64 ps after
===== ========================= ========== ========== ===========================
top   121                       +20.4 ps   +44.1 ps   54, all in the response
                                                      units behind the DMA ready
flat  1,015 (142 in each slice) +20.4 ps   +60.5 ps   1
===== ========================= ========== ========== ===========================

The one endpoint left flat is the enable of the fill unit's held-entry
clock gate (``u_fill.u_held_gate.u_cell/ENA``) at +60.5 ps, since the swap
leaves clock gates alone. The gate is an ICGx1 in RVT with 78.4 ps of enable
setup. As an ICGx1 in SLVT it has +98.0 ps (top alone). The slice flow
already makes its gates with enables from an input pin SLVT for the same
reason.

So the layout alone, with a repair that is free to use SLVT on these paths
and on that gate, brings the flat design to 769 ps in this estimate. The
top's DMA ports then need either the skid register or budgets that scale
with the period, which give them 23 ps at 769 ps. We would still take the
hit way register in the slice, because the SRAM read paths end at +64.9 ps
with the swap, on views that are typical only.

The RTL gains are estimates. The slice hash of the head (6 cells after the
clock to output, 243 ps on the worst path) is computed from the stored
entry in every cycle. Keeping it in a register costs a cycle in the buffer,
or the hash moves into the DMA input paths, which have +55.9 ps now. The
SRAM read itself (239.8 ps) leaves the bank state paths if the hit way is
registered. The lookup response can still leave from the compare as now,
with only the touch waiting a cycle and a bypass for a lookup of the same
set in the next cycle. A skid register keeps the ready handshake of the
response ports as it is. Each register stage on the lookup path costs a
cycle of the lookup latency, which is 7 cycles against a limit of 9.

Moving the SRAM clock gates up to the leaf level would start the reads
about 30 ps earlier, but the fill unit's paths into the SRAMs would lose as
much, and they have +44.5 ps now. The top's clock skew (77.7 ps flat at SS)
is not what limits it now. After the pessimism is given back, the worst
paths lose 10 to 30 ps to skew.

What was not checked
--------------------

- None of the changes was built. The SLVT figures re-time the present
  wiring with the swapped cells. The repair of a real run would choose its
  own cells, and the leakage was not counted.
- Paths through the SRAMs rest on their typical-only views with a 10%
  derate, so their slacks are estimates.
- Hold, FF and the shift and capture modes were not looked at, nor the
  ``clk_fab`` domain, which runs at 500 MHz.
- The flat figures use the flow's parasitics of both levels, not those of
  the sign-off, which read 5 to 8 ps better on the paths compared.
