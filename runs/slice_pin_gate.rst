Slice inputs behind clock gates
===============================

Run s6 was the first complete slice (``GB_ENTRIES`` 8) and the first one that
the sign-off tool timed. It missed setup at SS:

::

    setup/func/SS   -52.7 ps   iv_start -> u_walk.u_gate.u_cell/ENA
                    -24 ps     fl_valid -> u_fill.u_pin_gate.u_cell/ENA

Both endpoints were clock-gate enables fed straight from an input pin. The
tree hangs a gate more than 100 ps above the registers it clocks, so its
enable must arrive that much earlier, and the ICGx1 enable setup of 68 ps
comes on top. The pin budget leaves 233 ps from the pin to the first
register, which a gate enable cannot meet.

Run s7 (``GB_ENTRIES`` 16) closed it in the layout: the clock-tree stage found
every gate fed from a pin and swapped it for ICGx4 in SLVT, and the tree used
SLVT buffers. That met with +17.7 ps, but on a cell choice.

For run s8 the RTL was changed instead: the fill and walk pin registers load
by a plain enable, and no clock gate takes its enable from a pin. The
specification says so under Timing budgets. The change keeps every cycle of
the slice's behaviour, so the testbench and the model were not touched.

====================== ======== ======== ========
figure (sign-off)      s6       s7       s8
====================== ======== ======== ========
setup at SS (ps)       -52.7    +17.7    +37.0
hold at FF (ps)                 +7.3     +7.6
clock insertion (ps)            187      169
clock skew (ps)                 37       31
IR drop                                  0.35%
DRC, LVS                        pass     pass
====================== ======== ======== ========

s8's figures are from ``signoff run --only timing,layout,decks`` on commit
332a5ff. Power (48.7 mW, of which 40.6 mW is the SRAMs' stated power) and the
IR drop come from the testbench's first run as workload and rest on the
SRAMs' typical-only views, so they are estimates.
