Sizing the 1 GB entries
=======================

The slice was synthesized with the team's synthesis script at four values of
``GB_ENTRIES``, on the slice RTL of commit ec22e7b, with the flow SDC of the
slice (SS libraries, RVT, LVT and SLVT, registers kept). The planned slice is
about 22,000 cells.

=========== ======== ========== ===================== =====================
GB_ENTRIES  cells    registers  SLVT share            estimate at 833 ps
=========== ======== ========== ===================== =====================
4           19,051   3,406      1.6%                  missed by 19 ps
8           19,248   3,707      1.1%                  missed by 34 ps
12          21,079   4,008      0.9%                  missed by 23 ps
16          22,275   4,308      1.1%                  missed by 38 ps
=========== ======== ========== ===================== =====================

We set ``GB_ENTRIES`` to 16, which comes nearest the plan (275 cells over).
Each 1 GB entry adds 75 registers and its compare. The misses in the last
column are the synthesis tool's own estimate of the layout, counted against
output delays from an ideal clock; the placed slice at 8 entries met the
clock with 23.7 ps to spare, so none of them calls for an RTL change.

The runs used a copy of the synthesis script with the parameter set on the
command line; the counts were read from each run's results report. The
step from 4 to 8 entries (197 cells) is smaller than the 301 registers it
adds, and the step from 8 to 12 larger; we did not look into why, since
the choice does not depend on it.
