Layout tool's own words out of the flow
=======================================

The layout stages run on the layout tool, which reads OpenROAD's commands
and adds commands and options of its own. Those are kept in hooks in
``tools/layout_hooks.tcl`` (Tools, section Names that other files leave to
this one), so that the flow could move to another tool that takes OpenROAD's
scripts. At release 1.2 the stages still passed some of the tool's own
options directly. For release 1.3 we searched ``flow/``, ``constraints/``
and ``checks/`` for every word that plain OpenROAD lacks, and moved each
one into a hook. The commands that reach the layout tool are unchanged.

Search
------

The search is a script in the build folder and is not committed. It splits
every Tcl file of ``flow/common``, ``flow/eco``, ``flow/scan``,
``flow/slice``, ``flow/top``, ``constraints/`` and ``checks/`` (55 files,
``flow/trials/`` left out) into commands, including those in ``[ ]`` and in
the bodies of ``proc``, ``if``, ``foreach``, ``while`` and the other Tcl
control commands. It lists each command word, each literal option (``-name``)
given to it, also inside ``[list ...]``, and the method after each object
handle (``$inst getMaster``). Each is then tested in a session of plain
OpenROAD (``openroad -no_init``, version 26Q2, not the layout tool):

- A command is known when ``info commands`` finds it in any namespace after
  the modules load. The procedures that the project defines in these files
  and in ``tools/layout_hooks.tcl`` count as known, and so do
  ``at_mean_arrival`` and ``mean_clock_arrival``, which the sign-off's SDC
  procedures define for the constraints.
- An option is known when the usage that ``help CMD`` prints lists it. An
  option that is not listed is passed alone to the command in the empty
  session, and is a finding when the command answers with STA-0562 (not a
  known keyword or flag). Options of Tcl's own commands are not tested.
- A method is known when some class of OpenROAD's database or timer has a
  method of that name.
- Options given to a hook that passes its words on (``repair_reach``,
  ``repair_reach_at_effort``, ``place_globally``) are tested against the
  command that the hook runs.

The files hold 6,923 command words (303 distinct), 979 options (221
distinct command and option pairs) and 84 distinct methods. On the sources
of release 1.2 the script reported 15 findings and failed. After the change
it reports none:

.. code-block:: text

    OPTION  flow/slice/2_global_place.tcl:14  global_placement -random_seed  refused
    OPTION  flow/top/5_cts.tcl:23  clock_tree_synthesis -max_skew  refused
    COMMAND  flow/eco/2_route.tcl:50  odb::dbWireShapeItr
    findings: 15
    ...
    findings: 0

The layout tool's own session lists every one of these options in its usage
and knows ``odb::dbWireShapeItr``, so each finding is a word of that tool.

Beside the script we searched every file outside ``tools/`` (``Makefile``,
``.ci/``, ``flow/``, ``constraints/``, ``checks/``, ``doc/``, ``runs/``,
``README.md``, ``tests/``, ``tb/``, ``signoff/``, ``designs/``, ``model/``
and ``eco/``) with ``grep``:

- for the names of the synthesis tool, the layout tool, the simulator and
  the equivalence checker, in any case;
- for the 122 commands of the global namespace that the layout tool has and
  OpenROAD lacks, as whole words;
- for the long options in the ``--help`` of those four tools, without common
  ones such as ``--help``, ``--top`` and ``--threads`` (210 words);
- for message numbers (three or four capitals, a dash and digits), each of
  which we then placed by hand.

Findings
--------

Line numbers are those of the release 1.2 sources.

================================= ========== ====================================================== =============================
file                              line       command or option                                      moved to
================================= ========== ====================================================== =============================
``flow/slice/2_global_place.tcl`` 14, 20     ``global_placement -random_seed``                      ``place_globally``
``flow/slice/4_cts.tcl``          65         ``clock_tree_synthesis -max_skew -max_slew``           ``build_clock_trees``
``flow/slice/5_route.tcl``        68, 73     ``extract_parasitics -for_timing``                     ``extract_for_timing``
``flow/top/3_place.tcl``          97         ``-effort`` of ``set_opt_config``                      ``repair_reach_at_effort``
``flow/top/5_cts.tcl``            23         ``clock_tree_synthesis -max_skew -max_slew``           ``build_clock_trees``
``flow/top/6_route.tcl``          118, 124   ``extract_parasitics -for_timing``                     ``extract_for_timing``
``flow/top/7_finish.tcl``         34         ``extract_parasitics -allow_connection_faults``        ``extract_despite_shorts``
``flow/top/8_eco.tcl``            215        ``extract_parasitics -allow_connection_faults``        ``extract_despite_shorts``
``flow/eco/3_finish.tcl``         30         ``extract_parasitics -allow_connection_faults``        ``extract_despite_shorts``
``flow/eco/2_route.tcl``          50, 60, 61 ``odb::dbWireShapeItr`` and its ``begin`` and ``next`` ``wire_shape_walker``,
                                                                                                    ``walk_wire_shapes``
``flow/top/README.rst``           512        message number of the model writer's warning           Tools, section Names that
                                                                                                    other files leave to this one
================================= ========== ====================================================== =============================

In the five top stages each finding is one line, and only that line
changed. ``flow/eco/2_route.tcl`` did not source the hooks and now does.
``-random_seed``, ``-effort``, ``-allow_connection_faults`` and the shape
iterator were not on the list of the tool's own words before this search.

Outside the files that this change may touch, three places remain:

- ``tb/slice/README.rst`` (line 153) gives the simulator's command line, with
  its name and its options ``--build-threads`` and ``--top-module``. The
  testbench folder is locked for release 1.3.
- The record Full adder arc in the top's timing view quoted an error
  message whose text is in the layout tool's program and not in OpenROAD's.
  With release 1.3 the quote moved to Tools, section Log excerpts, and so
  did the slice record's excerpts of the repair log.
- ``README.md``, section What is closed and what is open, still names
  ``-max_skew``, ``-max_slew`` and ``-for_timing`` as open, which this change
  closes.

The grep found no other name of those tools, none of the layout tool's
own commands and none of the tools' own options outside ``tools/``. The
pattern of message numbers matched nothing else but the word SHA-256.

Same commands, same layout
--------------------------

Each hook builds the words of the command that the stage used to run, in
the same order. A test in the layout tool (kept in the build folder, not
committed) replaces the tool's commands by recorders and runs each old line
of the stages and its new line on the hooks. All nine pairs give the same words, down to the calls on the shape
iterator. With a copy of the hooks in which ``build_clock_trees`` swaps its
skew and slew and ``place_globally`` puts the seed first, four pairs differ
and the test fails.

The slice flow ran from floorplan to finish at 2 threads before and after
the change, from the synthesized netlist of the release 1.2 acceptance run
(commit 4cdc737), in copies of the sources in the build folder whose setup
sets 2 threads in place of 4:

======================================= ============ ============
file                                    before       after
======================================= ============ ============
``1_floorplan.def`` to ``6_finish.def`` reference    same (cmp)
``final.def``, SHA-256 first 12         27023cacb685 27023cacb685
``vdtlb_slice.spef``, ``vdtlb_slice.v`` reference    same (cmp)
every file in ``reports/``              reference    same (cmp)
======================================= ============ ============

Both final DEFs also equal the released slice (s21) byte for byte, so the
thread count does not move the slice.

The top and the ECO were run the same way at 2 threads, before and after,
each in its source copy: the top from floorplan to its ECO round, on the
synthesized netlist and the slice views of the acceptance run, and then the
release 1.2 ECO (edit, routing of the edited nets, splice and finish) on that
top. Every stage DEF, SPEF and netlist and every report came out the same
(63 reports of the top and 9 of the ECO), and the final DEFs equal the
released ones:

============================ ================ ================ ==========
final DEF                    before           after            released
============================ ================ ================ ==========
``build/slice/final.def``    27023cacb68554c9 27023cacb68554c9 s21
``build/top/final.def``      71d399c3767146a0 71d399c3767146a0 1.1 top
``build/eco/final.def``      032065528dd19781 032065528dd19781 e6
============================ ================ ================ ==========

After the search, release 1.3 removed the ECO stage of release 1.2 with
``flow/eco/``, and the two hooks of the shape iterator went with it. The
ECO's result above is therefore that of commit a49976b's sources. The
top's stages were then rebuilt for 1.3 through the hooks.

What was not searched or run
----------------------------

- ``flow/trials/`` holds trial records and was not searched by the script.
  ``tools/`` was not searched, since the hooks are meant to hold the words.
- No Python under ``checks/`` writes Tcl, so none was read as Tcl. Tcl that
  a script builds as a string at run time, options passed through a variable
  (``{*}$corner_option``) and commands inside braced data are not seen by the
  script.
- Methods are matched by name against every class, not against the class of
  the handle, so a method that the layout tool adds to a class would pass if
  another class has a method of that name.
- The builds ran the stages directly, not through make, and stopped at the
  final DEFs. The GDS, the abstracts, the timing views, the hand-off folders
  and the sign-off were not run, and their scripts did not change.
