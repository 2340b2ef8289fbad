Release 1.2 ECO
===============

Release 1.2 changes one rule of the AHB-Lite front end in metal only: a write
to a read-only or unmapped word and a read of an unmapped word end with ERROR.
The base layers of the 1.1 top stay as they are. The 1.2 changes are the
patches in ``eco/``, which have since been applied to ``rtl/`` and ``tb/``.
The 1.1 top is synthesized from a copy of ``rtl/`` with the RTL patch
reversed (``build/start/rtl``), and ``rtl/`` itself is synthesized into
``build/eco/`` as the reference that sign-off proves the edited layout
against, and is never placed.

Stages
------

The stages start from the 1.1 top that ``flow/top`` builds in ``build/top/``
with the 1.1 settings, and write into ``build/eco/``.

======================== ============================ =====================================
step                     script                       result in ``build/eco/``
======================== ============================ =====================================
start check              ``fingerprint.py``           the start's components against
                                                      ``eco/vdtlb_top_1_1.fingerprint``
netlist edit             ``1_edit.tcl``               ``1_edit.odb``, ``1_edit.def``,
                                                      ``touched_nets.txt``,
                                                      ``reports/spare_cells.txt``
routing of edited nets   ``2_route.tcl``              ``2_route.def`` (scratch)
splice                   ``splice_def.py``            ``final.def``
checks, extraction       ``3_finish.tcl``             ``9_eco.odb``, ``vdtlb_top.v``,
                                                      ``vdtlb_top.spef``, reports
paths in every mode      ``mode_paths.tcl``           ``reports/9_eco_mode_paths.txt``
GDS                      ``flow/top/stream_gds.py``   ``final.gds``
======================== ============================ =====================================

The start must be the 1.1 release's. The fingerprint holds the count and a
SHA-256 digest of every component's name, master, status, place and
orientation in the final DEF of the 1.1 release run, and it is compared
twice: by make on ``build/top/final.def`` and by the edit stage on a DEF that
it writes from the database it has loaded. A start with an ECO margin or
parasitics override is refused, since the 1.1 release had neither.

The edit
--------

No tool computes a functional patch here. The routed flops are scan flops
with ``QN`` only, and a new synthesis names its gates and nets anew, so the
edit is written by hand in ``1_edit.tcl`` as a table of pin connections. The
decode needs the complement of every phase register, which ``QN`` gives, and
the true value of some bits, which the inverters in front of the held address
give.

The decode uses 14 cells of the two spare groups in the centre channel below
the front end. Group 19 lies 13 um from the phase registers and takes the
upper address bits and the last gate. Group 18 lies 70 um further south and
takes the low word decode. Address bits 0 and 1 have three loads in group 18,
and the inverters at the flops could drive them there only with a slew of
326 ps at SS against the 320 ps limit, so group 18 inverts them from the
flops itself.

========== ============= ==================================================
group      cell          use
========== ============= ==================================================
18         ``inv_0``     address bit 1
18         ``inv_1``     address bit 0
18         ``nor2_0``    bits 3 and 2 clear
18         ``nor2_1``    bits 1 and 0 clear
18         ``nand2_0``   a mapped word among words 0 to 7
18         ``aoi21_0``   words 8 to 10 of the low group
18         ``mux_0``     a mapped word of the low group (AO22)
18         ``aoi22_0``   the low group refuses the access
19         ``nand2_0``   bit 9 or 8 set
19         ``nand2_1``   bit 7 or 5 set
19         ``nor2_0``    bits 9, 8, 7 and 5 clear
19         ``nor2_1``    a word access with bit 4 clear
19         ``oai21_0``   outside the map, as a NAND2 with A2 on its tie
19         ``mux_0``     the word is refused (AO22, both B inputs on one net)
========== ============= ==================================================

The cut moves the input of the inverter that gives ``phase_word`` to the issue
and error logic onto the decoded word, so that both follow the map. The
register's own hold path and its scan path stay on ``phase_word``. Group 18
keeps its two buffers, one NAND2, the OAI21, the OAI22 and the flop. Group 19
keeps both inverters, both buffers, the AOI21, the AOI22, the OAI22 and the
flop. The other 18 groups are untouched. ``reports/spare_cells.txt`` lists the
cells used and left.

Routing
-------

The router moves neighbours and clock trunks when it routes even a few nets,
so only the 30 edited nets are routed, in a session that is thrown away.
That session reads the edited DEF and turns every other net into special
wiring, one shape for each of its wire's shapes, which the router cannot
move. Special wiring carries no non-default rule, so the shapes of the 106
nets with the clock rule are widened on each side by what the rule adds to the
layer's spacing. The first trial without that put one new wire inside the
rule's spacing of the ``clk_fab`` trunk. The edited nets' wiring is then
spliced into the edited DEF, which still holds every other net's 1.1 wiring,
with any via that the router made. The finish stage reads that DEF and
checks, extracts and times it. A DEF holds no core area, so the edit stage
keeps the 1.1 core in ``core_area.txt`` for it.

Make targets
------------

``make eco`` builds the stages and the GDS. ``eco-fingerprint-check`` and
``eco-fingerprint-fault`` compare the start and a copy with one cell moved by
a site. ``eco-lef-compare`` compares the hand-off abstract with the one that
the same script writes from the 1.1 database, and ``eco-lef-compare-fault``
removes a pin from a copy. ``signoff-eco`` runs sign-off on
``signoff/vdtlb_top_eco.toml``, whose ``[frozen]`` table compares the final
DEF with the 1.1 start.
