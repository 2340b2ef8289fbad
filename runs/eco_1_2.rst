Release 1.2 ECO
===============

Release 1.2 answers a write to a read-only or unmapped word and a read of an
unmapped word with ERROR, as a metal-only change of the 1.1 top
(``flow/eco/README.rst``). The runs below are of the ECO stage on the 1.1 top
of this checkout, whose final DEF matches the fingerprint of the 1.1 release
run (94,722 components).

Edit and routing
----------------

The first edit put the decode on 12 spare cells of groups 18 and 19, with
the true address bits taken from the inverters beside the phase registers.
The finish stage found two faults in it:

- The inverter that gives address bit 1 (``_14721_``, INVx1) drove three
  loads in group 18, 70 um away, and the slew at those pins was 326 ps at SS
  against the 320 ps limit. Bits 1 and 0 are now inverted again in group 18
  from the flops' ``QN``, by that group's two spare inverters, and the worst
  slew of an edited net is 290 ps (``_08885_``, bit 3, two loads in group
  18).
- The check of the routed layout warned of metal inside the non-default
  rule's spacing of ``clknet_1_0__f_clk_fab`` at one place. The routing
  session holds the clock nets as special wiring, which carries no rule, so
  the router kept only the layer's own spacing from them. The held shapes of
  the 106 nets with the rule are now widened by what the rule adds, and the
  warning is gone.

The mode timing first took every net named ``eco_*`` as the decode, which
also matched the port buffer nets of the 1.1 ECO round and gave a port path
of +54.8 ps as the decode's. The decode's nets are now named ``map_*``.

The edit then used 14 cells and routed 30 nets, 876 um of wire, in about 3
seconds, with no router marker. The router's own count in the scratch
session, 5,849, is of the widened shapes against their neighbours and is not
a fault of the layout. The check of the spliced layout found 0 markers and
0 wiring faults.

=========================== ================= ================
figure                      1.1 top (r23)     ECO (e1)
=========================== ================= ================
cells (placed, no fill)     17,562            17,562
spare cells used            0                 14
nets rerouted               none              30
wire length                 520,558 um        521,340 um
setup, func, SS             +26.7 ps          +26.7 ps
hold, func, FF              +16.6 ps          +16.6 ps
decode paths, func, SS/FF   none              +1,045.6 / +107.0 ps
clk_core port register mean 364.06 ps         364.12 ps
clk_fab port register mean  112.95 ps         113.15 ps
port registers from mean    30.4 ps           30.4 ps
=========================== ================= ================

The decode's paths run from the phase registers on ``clk_fab`` to the
request and response flops. Their worst slack is +1,045.6 ps for setup at SS
and +107.0 ps for hold at FF in the func mode, and +9,045.6 and +107.0 ps in
shift and capture (``reports/9_eco_mode_paths.txt``).

Sign-off runs
-------------

e1 is two partial runs of ``signoff/vdtlb_top_eco.toml`` on that layout,
before the testbench patch: the logic group with the goals, and then every
logic, layout, decks and timing check. Every check that ran passed: frozen
(no cell added, removed, moved or resized, 30 nets rerouted), equiv against
the synthesized patched RTL (9,291 cells), rtl, structure, crossings,
placement, grid, routing, LVS, DRC on 442 of 2,208 windows, every timing
check and levels. The goals failed only where the partial run measured no
figure.

e2 is the first whole run, with the patched testbench, recorded in
``runs/signoff.csv``.

Own checks
----------

On the ECO's top, flat timing read +16.9 ps setup at SS and +9.4 ps hold at
FF in every mode, the clock tree check 414.1 ps of insertion and 77.7 ps of
skew at SS, the SLVT count 18.13%, and the scan flush of the 16 chains, the
four-state reset check on the RTL and on the routed netlists and the
hand-off timing check passed. All of these equal the 1.1 figures.
