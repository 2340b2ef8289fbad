Slice back end, first routes
============================

Runs s2 to s5 took the slice with ``GB_ENTRIES`` at 8 from placement to a
routed layout. Each stopped on one cause, which the next run removed.

- s2 stopped at the clock tree with setup at -64.1 ps. An SRAM clock pin hung
  on a leaf net 35 um away, with a slew of 154 ps. Each SRAM now gets a
  leaf-depth buffer beside its clock pin, fed from the net of the nearest
  ungated leaf buffer.
- s3 was stopped at global route with 574 gcell edges over their adjusted
  capacity. The stock adjustment was heaviest on M6, the only horizontal
  layer over the SRAMs. The adjustments became 0.4 on M2, 0.2 on M3 and M4,
  and 0.05 on M5 and M6.
- s4 routed with 14 router markers: M5 pins too close to the supply straps,
  and a pin at the corner where the two 64x256 macros touched. Pins now keep
  0.06 um from the straps, and the macros stand apart.
- s5 stopped in detailed routing on the router's error that a pin has no
  access point (the message is in `tools/README.rst <../tools/README.rst>`_),
  because a 1.08 um gap put 483 pins of the upper 64x256 off the M4 tracks.
  The gap is now 2.16 um, a whole number of rows and of M4 tracks.

===== ================ ========= ========= ======== ================
run   stage            WNS (ps)  TNS (ps)  hold     overflow
===== ================ ========= ========= ======== ================
s2    clock tree       -64.1     -74.9     +8.0
s3    global route     -51.7     -77.5     +4.9     574 edges
s4    routed           -40.3     -40.3     +7.2     2 edges
s5    detailed route   stopped
===== ================ ========= ========= ======== ================

All figures are the flow's own. None of these runs was signed off.
