Slice sign-off
==============

Run s9 is the first whole sign-off run of the slice on the frozen RTL
(commit 42b0458), on the layout that ``make slice-handoff`` gives at commit
53fd4c8 (it found every stage up to date), with ``--record``:

::

    SIGNOFF PASS vdtlb_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The run before it (s8's layout with the slot rule of commit 231eaab) had
three failures, which this one no longer has:

- structure: ``test_mode`` is a slice port that no slice logic reads. It is
  listed as an unread input with its reason.
- electrical: ten ``iv_`` ports met logic with no buffer, because repair had
  folded their port buffers into the enable logic of the walk descriptor.
  The port buffers are now kept by dont_touch.
- record: no figures were recorded yet.

Figures of s9 (setup at SS, hold at FF, paths through the SRAMs estimated on
their typical-only views; power and IR drop on the testbench's first run):

=========================== ===========
figure                      value
=========================== ===========
setup slack                 +7.9 ps
hold slack                  +7.9 ps
clock insertion, skew       180 ps, 24 ps
IR drop                     0.36% (limit 1%)
power                       49.1 mW (40.6 mW of it the SRAMs' stated power)
cells synthesized, placed   21,924, 25,700
utilization                 55.4%
DRC, LVS                    clean
mutants                     30 of 30, 19 of 20 in control logic
coverage                    100% of lines and branches
=========================== ===========

The setup slack fell from +37.0 ps in s8 to +7.9 ps with the port buffers
held at BUFx2; it was not pursued further. The surviving mutant (#106, the
condition of ``write_set_2m``'s load) changes nothing that a test can see,
since the register already holds the right set when the fill writes, but the
tool's proof gave up after a minute.
