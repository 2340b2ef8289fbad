Slice mutant 106
================

In the slice's release run (s11), control mutant 106 survived:

::

    106,control,survived,,"rtl/vdtlb_slice_fill.sv:156: u_fill.valid_q inverted as the condition
    of 'end else if (valid_q) begin', in the logic of u_fill.write_set_2m"

The sign-off tool's proof gave up: ``dprove`` hit its conflict limit of 500
after 5 frames (``proofs/proof106.log`` of the run). Its ``spread`` check shows that the
register does change (``spread106.log``, frame 18). The tool inverts the
enable of ``write_set_2m`` alone (``mutated.v``: only the 6-bit
``write_set_2m`` mux takes mutant bit 106). ``write_set_4k``, in the same
``always_ff``, keeps ``valid_q``.

Outcome: no test at the slice ports can catch it. The mutant is equivalent
from the first reset on. The proof below is in two parts, each done by
machine, joined by a reading of three lines of ``vdtlb_slice.sv``. No test
was added and the bench is unchanged.

What the mutant changes
-----------------------

``entry`` loads only at ``accept``, which needs ``state_q == IDLE`` and
``valid_q == 0``. ``valid_q`` is 1 for the one cycle v after the fill's
cycle at the pins, and ``state_q`` stays IDLE in v. Write S(c) for
``set_index_2m`` in cycle c, a function of ``entry``. The original loads
S(v) at the end of v. The mutant loads S(c) at the end of every cycle with
``valid_q == 0`` and skips v. Both are 0 after a reset. So
``write_set_2m`` differs in these cycles only:

- from the second cycle out of reset up to v of the first fill after it:
  the original holds 0, and the mutant holds S of the ``entry`` left from
  before the reset (or from power-up, since ``entry`` has no reset);
- in cycle v+1 of every fill: the original holds S of the new fill, and the
  mutant holds S of the previous one. In v+1 the state is WAIT or PROBED, or
  IDLE for a dropped fill.

From v+2 until the next fill's v+1, both hold S of the held fill. A reset
puts both back to 0. The earlier note in ``tb/slice/README.rst`` said the
mutant's register is right one cycle after arrival. It is not: in v+1 it
holds the previous fill's set, and it is right from v+2, which is the
earliest write.

Why no output sees it
---------------------

- Inside the fill unit nothing reads ``write_set_2m`` (only
  ``write_set_4k`` is compared, at line 298).
- In ``vdtlb_slice.sv`` the port ``fill_write_set_2m`` goes only to
  ``u_state_2m.fill_set``. There it is read through ``fill_here`` alone:
  ``fill_clear`` is ``2'b00`` and ``fill_mark`` and ``fill_touch`` are 0 unless
  ``fill_write_2m`` is 1. The SRAM address is ``s0_set_2m``
  (``set_index_2m``), not the register.
- ``fill_write_2m = take_write & (size == SIZE_2M)`` and
  ``take_write = ~take_lookup & fill_want_write``. ``want_write`` is 1 only in
  READY. READY comes at v+2 at the earliest (v IDLE, v+1 PROBED, v+2 READY),
  and the state stays out of IDLE until the write. So ``entry`` does not
  change between v and the write, and in every READY cycle both registers
  hold S of the held fill.

So the changed value is never read while it differs. Every valid and
replacement flop of the 2 MB bank, and therefore every slice output, is the
same in every cycle. In a four-state simulation, the mutant's X after reset
(``entry`` unset) stays inside ``fill_here``. Both arms of ``valid_next`` are
then equal and ``fill_touch`` is 0, so no X gets out. Scan is outside the
argument. After layout the flops of ``write_set_2m`` are on a scan chain and
hold a different value in the cycles above. Scan shift is no functional
behaviour, and ``scan_out`` is not part of the RTL claim.

The formal checks
-----------------

The checks are in ``build/m106/formal/`` of this worktree, outside the
repository, and run with ``run_all.sh``. They use Yosys 0.69 with
``read_slang``, and sby with yices and abc. They read ``rtl/`` as it is. The
mutant is a scratch copy of ``vdtlb_slice_fill.sv``, renamed
``vdtlb_slice_fill_m106``, whose only change is the split ``if``: ``valid_q``
for ``write_set_4k`` and ``!valid_q`` for ``write_set_2m``.

1. ``m106_fill_check`` (``m106_fill.sby``). The original fill unit and the
   mutant take the same free inputs: every pin, ``take_write``,
   ``take_probe``, the probe rows and state, the walk inputs and ``scan_en``.
   They run under ``multiclock on``, and the clock gate is modelled by a
   latch with the function of ``ICGx1_ASAP7_75t_R`` (``icg_model.sv``). The
   first clock edge resets, after which ``reset`` is free. The registers
   power up alike in the two units, except ``write_set_2m``. The asserts
   hold from the first edge:

   - P1: each of the 22 outputs other than ``write_set_2m`` is equal in every
     cycle;
   - P2: ``want_write -> write_set_2m`` is equal.

   Task ``prove`` adds the following invariants, and k-induction passes at
   depth 8, which is 4 clock cycles (13 s):

   - all other registers are alike;
   - ``valid_q -> state_q == IDLE``;
   - ``state_q != IDLE ->`` the original's register equals S;
   - ``state_q == READY ->`` the mutant's register equals S.

   Task ``pdr`` proves P1 and P2 alone, with no invariants, by abc ``pdr``
   (about 2 minutes). Task ``cover`` reaches a difference of the two registers, one in
   WAIT, one in PROBED, and a 2 MB write, so the mutant is live. Task
   ``neg`` swaps in a control mutant that loads at ``accept``. BMC then fails
   P2 at step 7, a 2 MB write with the previous fill's set.

2. ``m106_state2m_check`` (``m106_state2m.sby``). Two copies of
   ``vdtlb_slice_bank_state #(64, 2)`` are wired as ``u_state_2m``. They take
   the same inputs, except that ``fill_set`` may differ in any cycle without
   ``write_2m``. Their ``s1_valid`` and ``s1_tree`` outputs and all 64 sets'
   valid and tree flops stay equal (k-induction, 2 s). ``cover`` reaches
   differing ``fill_set`` during a walk clear. ``neg``, with ``fill_set`` free
   in every cycle, fails at step 2.

Part 1 covers every input sequence of the fill unit, so it also covers every
sequence the slice can give it, reset and rule-breaking traffic included.

What was not proved by machine: the join. That is the three slice
assignments above, ``take_write -> want_write``, ``fill_write_2m`` from
``take_write`` and ``size``, and ``fill_write_set_2m`` going only to
``u_state_2m``. These were read in the source. No slice-level equivalence of
the original and the mutant was run (the sign-off tool's was tried in s11 and
gave up), nor one under the equivalence checker. The ICG model stands for the cell's UDP
model.

What was run
------------

- The bench, built by hand in Verilator on a scratch RTL copy with the
  mutant: all twelve runs of ``designs/vdtlb_slice.json`` give BENCH PASS, as
  they do on ``rtl/`` (about 3 s together).
- The formal checks above, with the results given.
- ``signoff run signoff/vdtlb_slice.toml --only design,bench,coverage,mutants
  --out build/so_mut -j 4`` on this worktree, with the bench unchanged. The
  four checks pass (SIGNOFF PARTIAL, as with ``--only``). Bench time is
  3.17 s against 40 s, and line and branch coverage are 100%. All-module
  mutants: 30 of 30 caught (and #1 proved equivalent). Control mutants: 19
  of 20 caught, with #106 surviving as before. The tool's proof of #106
  again stops at its conflict limit after 5 frames.
