DRC window draws at release 1.2
===============================

The sign-off's DRC check runs the kit's deck on a sample of windows of each
level's GDS: 48 of the slice's 238 windows and 442 of the top's 2,208. Its
own draw (seed 1) is the one of every release run. We drew the windows twice
more at each level on the release 1.2 layouts, with the GDS of the reference
run of commit 7fc91dd, whose final DEFs equal those of the release run of
commit dbd20b5 byte for byte::

    signoff run signoff/vdtlb_slice.toml --only drc --seed N -j 2 --out DRAW
    signoff run signoff/vdtlb_top_eco.toml --only drc --seed N -j 4 --out DRAW

Every draw passed: no marker in a judged rule, the GDS equal to the
database in wires and cells, and 258 rules run. The markers that the check
does not judge lie in rules that stock blocks of the kit break too, mostly
the auxiliary via enclosure rules of the power grid (``V7.M8.AUX.2`` alone
holds half of the top's).

Windows
-------

We identified each window by the centre of its cut of the ASAP7 layer 25
and counted the windows that the three draws of a level cover together.
This count is our own and not the sign-off's. At the top five windows of a
draw share a centre with another, so a draw counts 432 to 437 there.

===== ======= ================ ==================== ======================
level seed    windows drawn    judged violations    markers, not judged
===== ======= ================ ==================== ======================
slice 1       48               0                    21,901 in 12 rules
slice 2       48               0                    19,601 in 12 rules
slice 3       48               0                    20,789 in 13 rules
top   1       442              0                    505,621 in 15 rules
top   2       442              0                    502,061 in 15 rules
top   3       442              0                    501,639 in 14 rules
===== ======= ================ ==================== ======================

Over the three draws the slice's deck saw 87 distinct windows of 238 (37%)
and the top's about 880 of 2,208 (40%). Any two draws of the slice share 24
windows, and any two of the top 178 to 187.

Rules with markers
------------------

================ ======= ======= ======= ======= ======= =======
rule             slice 1 slice 2 slice 3 top 1   top 2   top 3
================ ======= ======= ======= ======= ======= =======
GATE.S.1         0       0       11      11      22      0
LIG.LISD.S.7     192     248     264     710     588     846
LIG.S.4-5        2,386   2,025   2,137   8,700   8,030   8,169
M1.S.2           2,450   2,095   2,203   8,970   8,257   8,289
M4.S.3           17      12      15      94      84      69
M4.S.4           11      10      9       72      60      55
M4.S.5           1,347   1,012   1,065   4,990   4,709   4,919
M5.S.5           353     289     306     1,731   1,751   1,590
V0.S.1           52      75      76      229     222     265
V1.S.4           5       9       9       39      33      36
V2.M3.AUX.2      2,753   2,508   2,538   36,161  35,382  35,004
V4.M5.AUX.2      5,784   5,372   5,778   82,537  80,762  81,447
V5.M6.AUX.2      6,551   5,946   6,378   41,052  40,050  38,995
V6.M7.AUX.2      0       0       0       66,561  66,484  66,330
V7.M8.AUX.2      0       0       0       253,764 255,627 255,625
================ ======= ======= ======= ======= ======= =======

The same rules appear in every draw. ``GATE.S.1`` appears in three of
the six draws, and it is also on the check's list of rules that stock
blocks break.

Not checked
-----------

About 60% of each level's windows have never been through the deck. The
slice's SRAMs are black boxes taken as their LEF pins. The draws took 15 minutes each at the slice and 49 to 51 minutes at the
top, beside other runs.
