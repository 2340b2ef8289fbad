Top bench run time
==================

The top bench's twelve runs took 34.8 s at the last sign-off, against the
sign-off tool's 40 s for all of them. We measured where the time goes and
cut what the bench could cut without dropping a case, check or stimulus.
Only ``tb/top/vdtlb_top_tb.sv`` changed; the model package, the RTL and the
plusargs did not.

Where the time goes
-------------------

A profile of the bench binary (``perf record`` on ``+test=hold`` and
``+test=pages``, ``valgrind --tool=callgrind`` on ``+test=reset_fab``) puts
78 to 83% of the time in the eight slices' own code. Each slice is evaluated
once per core cycle, whatever it is doing. The bench's processes, scoreboard
and associative arrays take under 5%, and ``$display`` and tracing nothing
worth measuring. The fabric clock's edges add about 8% per core cycle. We
measured that with a build whose fabric clock ran ten times slower. So a
run's time is its number of core cycles, at about 130 us each.

We counted each test's cycles by task, using a temporary instrumented copy of
the bench. Cycles in which neither the core nor the AHB port had anything to
do add up to about 3,000 over all twelve runs. The rest is traffic limited by
the design:

- 75,000 cycles are register reads with the core otherwise idle. Each read is
  a four-phase clock-crossing handshake of about 20 core cycles, and
  ``check_registers`` reads all 33 registers and addresses after every reset
  and phase. That is 35,000 of the 40,000 cycles in ``reset_handshake``.
- The fill port takes one fill per 3 cycles. A slice takes one fill about
  every 7 cycles. The bank sweep in ``pages`` sends 12,288 fills, so it needs
  at least 37,000 of its 48,000 cycles.
- Walks take at least 256 cycles each, and up to 800 under full load. They
  are 13,400 cycles of ``hold`` and 18,000 of ``race``.

What we changed
---------------

- **Range edges (hold).** Each range's fills are now sent round-robin over
  the slices. Each slice's own fills keep their order. Before, edge_pages
  listed a slice's fills together, so they went at that slice's pace of about
  7 cycles a fill instead of the port's 3. The slice models still predict
  every response, since only the order between slices changed. hold went
  from 51,393 to 39,342 cycles.
- **Directed lookups that do not depend on one another.** These are
  ``post_hit``/``post_miss``, then one ``expect_settle``. Before, each lookup
  waited for its own round trip. This applies to race (refill hits, removed
  misses, far slice), fill beside and ahead of a walk, large pages, nested
  pages, permissions, other address spaces, mask routing and mask capacity.
  The expected values and messages are unchanged.
- **The end-of-test register check.** It is skipped when the test's own last
  check read the same quiet state, with no accepted lookup, fill,
  invalidation, completion, reset or register write since then. A counter,
  ``activity``, tracks these. This drops one repeat read of an unchanged
  state in workload, hold, pages, registers, reset_fab and reset_both.
- **Held response.** The window in which no completion may come is now 1,100
  cycles, down from 1,500. That is still longer than the 1,024-cycle bound
  for a walk at full load.
- **Watchdog.** Each test has its own limit, about twice its cycles, for
  example 25,000 for workload (was 60,000) and 80,000 for hold (was
  120,000). A run that hangs under a mutant now stops sooner. This does not
  change the time of a passing run.

Results
-------

Core cycles come from the ``SIGNOFF clock clk_core`` line of each run's log
and are exact. Seconds are Verilator's ``cpu`` figure. "so -j 4" is
``signoff run signoff/vdtlb_top.toml --only design,bench --out build/so_bench
-j 4``, before the change (kept as ``build/so_bench_before``) and after it.
"serial" is the least of three back-to-back serial runs of each binary on the
same machine, with the tool's command line, before and after in one session.

================================= ========= ========= ======== ======== ======== ========
run                               cycles    cycles    so -j 4  so -j 4  serial   serial
                                  before    after     before   after    before   after
================================= ========= ========= ======== ======== ======== ========
workload, seed 1                  11,155    10,491    1.84     1.12     1.19     1.15
race, seed 2                      33,230    30,913    5.28     3.42     3.49     3.61
hold, seed 3                      51,393    39,342    7.65     4.53     5.47     4.68
pages, seed 4                     52,952    51,393    8.88     7.50     5.83     6.35
registers, seed 5                 11,841    11,180    1.75     1.72     1.14     1.19
reset_handshake, seed 6           40,224    40,224    5.96     4.13     3.87     4.24
reset_core, seed 7                10,291    10,291    1.67     1.14     1.08     1.13
reset_fab, seed 8                 4,470     3,806     0.64     0.60     0.49     0.41
reset_both, seed 9                8,727     8,066     1.42     1.16     0.91     0.88
random, seed 10                   10,721    10,721    1.70     1.28     1.18     1.17
random, seed 11                   9,910     9,910     1.50     1.46     1.05     1.07
reset_core, seed 12               10,482    10,482    1.54     1.19     1.16     1.08
total                             255,396   236,819   39.82    29.24    26.86    26.96
================================= ========= ========= ======== ======== ======== ========

The seconds on this machine vary by more than the change. Runs whose cycles
did not change (reset_handshake, random, reset_core) are 10 to 30% faster in
the "after" sign-off run than in the "before" one. In the back-to-back serial
runs the totals are equal within that noise. The exact gain is the 7.3% cut
in core cycles. At the last sign-off's rate of 34.8 s for 255,396 cycles,
that is about 32 s, not the 25 s we aimed for. The final run
``signoff run signoff/vdtlb_top.toml --only design,bench,coverage,mutants
--out build/so_mut -j 4`` gave ``rtl_simulation_s`` 26.7 s, which is this
machine's rate rather than the sign-off machine's.

The same final run caught 30 of 30 mutants and 20 of 20 control mutants (1
set aside by rule), with 99.46% line and 98.85% branch coverage, as before.
The workload figures are unchanged: peak 2,000 and sustained 1,861 per
kcycle, latency 7 cycles and walk 806 cycles.

What is left
------------

The ways to 25 s drop something, and each is a decision for the project
rather than a bench setting:

- fewer full register checks in ``reset_handshake``, 660 cycles each;
- fewer fills in the bank sweep, 3 cycles each;
- a run with a faster fabric clock, which would change the crossing ratio
  that the clock check and the handshake tests use.

None of them was made here.

Release 1.3 bench
-----------------

Each run now ends with ``FIGURE cycles N``, the number of rising
``clk_core`` edges from time 0 to the end of its test. The sign-off takes
the workload run's line as ``bench_cycles``. In every run it is one more
than the sign-off's own ``SIGNOFF clock clk_core`` count, because the bench
also counts the edge at which it stops. ``checks/bench_budget.py`` adds up
the lines of the twelve run logs in a sign-off bench folder and fails above
290,000 core cycles, or when a run's log or count is missing or cannot be
read.

The first four cases added for the release 1.3 lock come at the end of
``pages``, after its bank sweep. Two more followed: the pseudo-LRU sweep at
the end of ``pages`` and the misaligned word accesses at the end of
``registers`` (the record Top bench mutants gives what each case is for).
Every other run is cycle for cycle as at 1.2. The "1.3, four cases" column
is from ``signoff run signoff/vdtlb_top.toml --only bench -j 1 --out
build/so_bench``, which passed all twelve runs. The "1.3" column is from
``signoff run signoff/vdtlb_top_eco.toml --only design,bench,coverage -j 2
--out build/so_dbc1``, which also passed all twelve runs, with its seconds
(Verilator's walltime) as ``checks/bench_budget.py build/so_dbc1/bench``
printed them, 32.4 s in all (``rtl_simulation_s``). Other runs shared
the machine in both, so the seconds are high. In the four-case run the
tool noted 41 s against its 40 s guide. The 1.2 column is the release run of 1.2 (e3), its ``SIGNOFF clock
clk_core`` count plus one.

================================= ========= ========= ========= =======
run                               cycles    cycles    cycles    seconds
                                  1.2 (e3)  1.3, four 1.3       1.3
                                            cases
================================= ========= ========= ========= =======
workload, seed 1                  10,288    10,288    10,288    1.50
race, seed 2                      30,726    30,726    30,726    3.43
hold, seed 3                      39,079    39,079    39,079    4.60
pages, seed 4                     51,195    76,141    96,278    12.11
registers, seed 5                 11,447    11,447    12,108    1.26
reset_handshake, seed 6           38,962    38,962    38,962    4.18
reset_core, seed 7                9,642     9,642     9,642     1.04
reset_fab, seed 8                 3,992     3,992     3,992     0.43
reset_both, seed 9                7,371     7,371     7,371     0.76
random, seed 10                   9,504     9,504     9,504     1.00
random, seed 11                   9,644     9,644     9,644     1.02
reset_core, seed 12               9,638     9,638     9,638     1.03
total                             231,488   256,434   277,232   32.36
================================= ========= ========= ========= =======

Of the 45,083 cycles added to ``pages``, the refill of every 2 MB set
after a walk takes 8,045, the set counts 13,510, the pseudo-LRU sweep
20,139, the range walks beside the victim bank about 2,900 and the lookups
right before a probe about 500. The misaligned word accesses and their
register check add 661 cycles to ``registers``. ``checks/bench_budget.py``
gives 277,232 of the 290,000 cycles, which leaves 12,768. At e3's rate of
26.0 s for 231,488 cycles the twelve runs would take about 31 s on an idle
machine, which was not measured.

The watchdog of ``pages`` stays at 100,000 cycles, so the run now ends
3,722 cycles below it, instead of about twice its length as for the other
runs. A further case in ``pages`` would need a higher limit there, or a
run with more room, such as ``hold`` or ``reset_handshake``.

DMA port hazards for the 1.3 GHz grade
--------------------------------------

The bench must also pass at ``+period_ns=0.769`` and still fit the 290,000
core cycles there. Before this change the twelve runs took 277,232 cycles
at 0.833 ns and 277,866 at 0.769 ns, which leaves 12,134 cycles at 0.769 ns
for everything that the faster grade adds. These cases were given 2,000 of
them.

Reach of the hazard cases
~~~~~~~~~~~~~~~~~~~~~~~~~

Monitors on the DMA ports count, in every run, how often each case below is
reached, and each run ends with one ``HAZARD`` line per case. They read the
ports only and draw no random numbers, so they changed no run's cycles. P is
``rx`` or ``tx``.

=========================== ==================================================
case                        reached at an edge where
=========================== ==================================================
``c_P_ready_low_N``         a response is taken after ``rsp_ready`` was low for
                            exactly N edges (1, 2 or 3) while it was valid
``c_P_ready_toggle``        ``rsp_ready`` has changed at four edges in a row
                            with a response valid throughout
``c_P_ready_drop_at_valid`` a new response is first valid and ``rsp_ready``,
                            high at the edge before, is low
``d_P_eight_slices``        the port has taken a request at each of the last
                            eight edges, for eight different slices
``d_both_eight_slices``     both ports end such a run at the same edge
``d_both_one_slice``        both ports take a request for the same slice
=========================== ==================================================

The runs as released reach them as follows at 0.833 ns. At 0.769 ns the
counts differ, but the same cases are reached, and again no run reaches
``d_both_eight_slices``.

======================== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
case                     wl 1  ra 2  hd 3  pg 4  rg 5  rh 6  rc 7  rf 8  rb 9  rn 10 rn 11 rc 12
======================== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
c_rx_ready_low_1         0     0     186   0     281   55    371   0     158   609   439   343
c_rx_ready_low_2         0     0     46    0     99    46    177   0     63    295   184   153
c_rx_ready_low_3         0     0     20    0     35    15    78    0     30    136   89    84
c_rx_ready_toggle        0     0     37    0     53    15    79    0     32    120   74    83
c_rx_ready_drop_at_valid 0     0     255   0     438   132   717   0     285   1167  764   708
c_tx_ready_low_1         0     0     184   0     152   57    259   0     219   463   340   467
c_tx_ready_low_2         0     0     43    0     31    38    143   0     87    213   157   154
c_tx_ready_low_3         0     0     15    0     3     16    71    0     45    104   71    64
c_tx_ready_toggle        0     0     25    0     10    13    51    0     48    95    60    94
c_tx_ready_drop_at_valid 0     0     250   0     180   139   514   0     388   912   618   716
d_rx_eight_slices        11    21    0     0     0     0     0     7     0     0     1     0
d_tx_eight_slices        4     12    0     0     0     0     0     3     0     0     0     0
d_both_eight_slices      0     0     0     0     0     0     0     0     0     0     0     0
d_both_one_slice         665   1123  4     30    84    7     162   317   67    156   217   180
======================== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The columns are the runs in the order of ``design.json``: workload, race,
hold, pages, registers, reset_handshake, reset_core (seed 7), reset_fab,
reset_both, random (seeds 10 and 11) and reset_core (seed 12).

Every case of ready against responses is reached on both ports in eight
runs. There the existing checks already judge what the case puts at risk.
``check_response`` compares each response taken with the translation table
and with the request at the head of that port's queue, so a lost, repeated
or reordered response fails on its tag, as the response order rule of the
interface requires. A response withdrawn or changed while it waits fails at
the next edge, an extra response fails as one with no request outstanding,
and a missing one fails when ``quiesce`` finds the port not drained. No case
was added for them.

Each port alone sweeps all eight slices in workload, race and reset_fab, and
the two ports meet on one slice at one edge in every run. Both ports never
swept the slices together, though. The only latency check was on RX alone
(alternating slices in ``pages``), and no check looked at which port waits
when the two meet.

New cases
~~~~~~~~~

Two cases follow the last register check of ``reset_fab``. A core reset
starts them, after which one 4 KB and one 2 MB page with random permissions
are installed in every slice. The slice models then predict every response,
and ``exact_check`` compares each one in full. About a third of the lookups
go to pages that are not installed and must miss. Neither case runs a fill
beside its lookups, so the order in which the ports reach a slice changes no
response.

- **Eight slices from both ports.** Each port sends 16 lookups, two rounds of
  the eight slices, with TX four slices ahead of RX. Both ports must take
  them on 16 consecutive edges, starting at the same edge, and every response
  must come 7 cycles after its request was taken. Each port's lookup count
  must grow by 16, and the monitor must have seen both ports end an
  eight-slice run at one edge.
- **One slice from both ports.** Every 3 cycles both ports send a lookup for
  the same slice, two rounds over the eight slices, so each meeting stands
  alone. Both lookups of a pair must be taken at one edge, one answered after
  7 cycles and the other after 8. At the second meeting on a slice, the port
  that waited at the first must not wait again. The monitor must count all
  16 pairs.

Each case fails when its traffic misses its pattern. We showed that in the
simulator, on copies of the bench and of the RTL. With each pair sent to two
slices and each port's lookups sent two to a slice, the cases failed on
"the ports never took all eight slices on the same edges" and "0 of 16
pairs were taken at one edge". With the grant left on RX after every
meeting, they failed on "port 1 waited at both meetings". With four response
credits in place of ten, they failed on latencies of 11 cycles and gaps of
five edges between acceptances.

The cases add 774 core cycles to ``reset_fab`` at 0.833 ns and 768 at
0.769 ns. In the simulator the core reset, the fills and their STATUS reads
take about 135 cycles and the two cases about 80. The rest is the register
check at the end of the test. That check was skipped before, because
nothing had changed since the test's last one.

Cycles
~~~~~~

Both columns come from the sign-off's Verilator binary. The 0.833 ns
column is ``signoff run signoff/vdtlb_top.toml --only design,bench -j 1
--out build/so_bench`` (all twelve runs passed). The 0.769 ns column is
``make bench-budget-fast BENCH_FOLDER=build/so_bench/bench``, which passed
too. Only ``reset_fab`` changed, at both periods.

================================= ========= ========= ========= =========
run                               0.833 ns  0.833 ns  0.769 ns  0.769 ns
                                  before    after     before    after
================================= ========= ========= ========= =========
workload, seed 1                  10,288    10,288    10,244    10,244
race, seed 2                      30,726    30,726    30,862    30,862
hold, seed 3                      39,079    39,079    38,531    38,531
pages, seed 4                     96,278    96,278    96,566    96,566
registers, seed 5                 12,108    12,108    12,145    12,145
reset_handshake, seed 6           38,962    38,962    38,974    38,974
reset_core, seed 7                9,642     9,642     9,596     9,596
reset_fab, seed 8                 3,992     4,766     4,033     4,801
reset_both, seed 9                7,371     7,371     7,355     7,355
random, seed 10                   9,504     9,504     10,007    10,007
random, seed 11                   9,644     9,644     9,932     9,932
reset_core, seed 12               9,638     9,638     9,621     9,621
total                             277,232   278,006   277,866   278,634
================================= ========= ========= ========= =========

After the change the counts of the table above are unchanged except in
``reset_fab``. At 0.833 ns that run now reaches ``d_rx_eight_slices`` 16
times, ``d_tx_eight_slices`` 12, ``d_both_eight_slices`` 9 and
``d_both_one_slice`` 333 times. This leaves 11,366 of the 12,134 cycles at
0.769 ns for the rest of the faster grade.

Checks that must be seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Message of exact_check.** We broke one bit of the victim bank's PA in a
copy of the RTL and ran ``+test=pages +seed=4``. The simulator printed the
message as written, for example ``sweep, evictions: slice 1 va eaa334b36
... the model gives hit 1 pa 9b5f163efd ...``. Verilator printed its format,
which was a concatenation of two literals, as one decimal number of about
300 digits. The ``where`` text and the bare field values followed it, with
nothing between them (``...517476sweep, evictions162985030454 975370``). The
message is now joined from two formatted strings, and ``where`` is passed as
``exact check, WHERE``. The text that ``checks/bench_messages.py`` looks for
is unchanged. Both simulators now print ``exact check, sweep, evictions:
slice 1 va eaa334b36 ...`` for the same broken bit, Verilator from a build
made as the sign-off makes it. The post-miss text of ``fill_ahead_of_walk`` is built from
concatenated literals in the same way and still prints as a number in
Verilator.

**Pseudo-LRU sweep.** ``+plru_fault``, which the sign-off never passes, makes
``plru_results`` count slice 0 set 0 from the pages of slice 4 set 0. The
models have not yet taken that set's evictions, so none of its pages is
gone. ``make plru-check-fault`` runs ``+test=pages +seed=4`` in the
simulator with and without the plusarg, in 8 s. It passes only if the plain
run passes and the faulted one fails on "pseudo-LRU sweep, slice 0 set 0: 0
pages evicted for good, expected 1" with no other error. It passed. It
failed with the bench as released, which has no plusarg ("the run passed
with the fault"). It also failed on the RTL copy with the broken victim
bit, whose plain run fails.

**Budget at 0.769 ns.** ``make bench-budget-fast`` runs the twelve command
lines of the sign-off's bench folder again with ``+period_ns=0.769``, in
``build/checks/bench_fast``. It then runs ``checks/bench_budget.py
--passed``, which also fails a run whose last verdict is not ``BENCH PASS``.
``make bench-budget-fast-fault`` gives the check a copy of those command
lines in which ``reset_fab`` asks for a test that does not exist. It passed,
because the check failed on "test=reset_fab,seed=8: does not end with BENCH
PASS". With the budget lowered to 278,633 by hand, ``checks/bench_budget.py``
failed on the clean 0.769 ns folder with "278,634 core cycles, over the
budget of 278,633".
