Valley-DTLB design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Every finding came with a case
that fails, worked step by step. A second review of the plan,
also made from the requirements and the plan alone, gave findings DR-14 to
DR-18. Each finding below has been
fixed in the specification, or narrowed where the row says so. The plan of
release 1.2, a change of function in metal only, was reviewed the same way
with the requirements and the released design, and gave DR-19 to DR-23.
The plan that folds the 1.2 patches into the sources, strengthens both
benches and looks for the causes that release 1.3 will fix was reviewed in
the same way and gave DR-24 to DR-28. With it the fix of DR-22 changed: the
patches are now applied to ``rtl/`` and ``tb/``, the bench lock is lifted
while ``tb/`` changes, and ``tb/`` as it lands is locked for release 1.3.
The plan of release 1.3, a full-layer respin of both levels for area and
power with ``rtl/`` unchanged and ``tb/`` locked, was reviewed with the
requirements, the project and its cause records, and gave DR-29 to DR-32.
The plan for the bench of the faster grade and for release 1.4, a 1.3 GHz
grade (769 ps) from the same sources, was reviewed with the requirements,
the draft limits of the grade and the project as released at 1.3, and gave
DR-33 to DR-37. DR-33 and DR-34 are covered by the bench as it lands for
release 1.4, and DR-35 to DR-37 will be covered at release 1.4.

Tests are named as they are run. Slice bench cases run as ``tb/slice
+test=NAME`` and top bench cases as ``+test=NAME``. Model runs are the
names in ``model/model.mk`` and are run by ``make model``. The layout runs
are the top placement timing and the flat timing at FF.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-01
     - high
     - A walk for function 3 has passed victim set 8. A fill in 4 KB set 200
       with mask 4'b0010 evicts the function's entry Z, which moves into
       victim set 8. The walk finds set 200 without Z, the invalidation
       completes, and a later lookup hits Z with the old PA. The same
       happens if the walk clears Z between the fill's probe and its write
       and the write trusts the valid bit read at the probe.
     - At the write, an evicted entry moves to the victim bank only if its
       valid bit is still set and it does not match the descriptor of a
       walk in progress. The pipeline model also showed that the S0 order
       (walk steps before fill probes) and the rule that no fill is in a
       slice when its walk starts keep every fill write out of a walk, so
       the two conditions are a second guard.
     - ``tb/slice +test=evict_during_walk``, model runs
       ``pipeline_move_no_walk_check``, ``pipeline_move_no_valid_check``
       and ``pipeline_unguarded_move``
   * - DR-02
     - high
     - A fill is accepted one cycle before an invalidation that covers it.
       It is probed before the walk starts in its slice and written after
       the walk has passed its set, or it waits in the fill unit until the
       walk has finished. It survives the invalidation.
     - The fill unit compares every fill with the active descriptor, the one
       it already holds included, from the cycle the invalidation is
       accepted until completion, and drops those that match. The
       descriptor is sent to the slices only once every fill already sent
       has been reported done.
     - ``+test=race`` (every cycle offset of fill against
       invalidation, under full lookup load, a fill beside a walk
       start in every slice, and a covered fill sent to each slice just
       before the invalidation while lookups hold it back), model runs
       ``messages_held_fill`` and ``messages_early_start``
   * - DR-03
     - high
     - Every lookup goes to one slice, which then has 341 idle cycles in
       1,024. The walk needs 256 of them and fills at 10% misses about 136
       more. With fills served first the walk has no bound.
     - Walk steps take the idle cycles before new fill probes. A fill that
       has already been probed still writes first.
     - ``+test=workload`` one-slice phase (``FIGURE walk_cycles`` at most
       1,024), ``tb/slice +test=walk_pace_full_load``, model runs
       ``pipeline_bounds`` and ``pipeline_probe_first``
   * - DR-04
     - high
     - ``tx_rsp_ready`` is low and a response that carries page P waits in
       the TX response FIFO. P is invalidated, the walks finish and the
       completion is given. The DMA engine then takes the old PA of P.
     - When the last slice has reported its walk done, each port's FIFO
       write count is noted, and the completion waits until each read count
       has passed it.
     - ``+test=hold``, model run ``messages_no_count``
   * - DR-05
     - medium
     - A function with mask 4'b1100 gets a 2 MB fill. The plan did not say
       which 2 MB ways or 1 GB entries a 4-bit mask allows, so the fill could
       be dropped every time.
     - The way mask governs the four 4 KB ways alone. The 2 MB bank, the
       victim bank and the 1 GB entries are shared by every function.
     - ``tb/slice +test=sizes_and_masks`` (each page size under all 16
       masks, then a lookup of each)
   * - DR-06
     - high
     - The crossings from the dispatch register to ``u_slice3`` and
       ``u_slice7``, and from the fill unit to ``u_slice0`` and
       ``u_slice4``, are about 480 um. With 0.50 ns left to the top and
       repeaters on M7 they have little or no margin.
     - The slice budgets are 0.60 ns of input and 0.60 ns of output delay,
       counted from the mean register clock of the slice, at which the
       top's flops are clocked too. The two spare latency cycles allow a
       mid-spine register where placed timing needs one. A claimed loss of
       0.2 ns from clocking top flops at the slice mean was checked and does
       not exist, because the budgets count from the same point.
     - top placement timing on those paths
   * - DR-07
     - medium
     - A cut through a 20 um spine between slice columns 0 and 1 crosses
       about 670 nets, against 728 horizontal tracks on M4 and M6, since M7
       is the only layer over the slices and runs north to south.
     - Responses are merged into two port buses as they pass each slice
       column, which leaves about 460 nets at the worst cut. The spine is
       30 um tall.
     - top placement timing (global route overflow and M4 and M6 use at the
       worst cut)
   * - DR-08
     - medium
     - Under spread full load a walk makes every slice raise ``slot_req``
       for about 330 cycles. The forced idle cycles cost about 0.064
       lookups per cycle on each port, which leaves about 1.75, and
       back-to-back invalidations keep it there.
     - A slice asks for idle cycles only while its walk is behind a pace of
       one step in three cycles. Under spread load a slice is idle in about
       77% of cycles, so the rule does not fire.
     - ``+test=workload`` with back-to-back invalidations
       (``FIGURE sustained_per_kcycle`` at least 1,750)
   * - DR-09
     - medium
     - At FF, dispatch into the input flops of ``u_slice0`` about 20 um
       away, and ``rs_`` out of the near slices. With a slice port flop 30
       ps after the slice mean, hold needs about 70 ps against about 30 ps
       of clock-to-output and wire, over about 760 bits.
     - The skew limit is split as 50 ps inside a slice and 50 ps at the top.
       The slice budgets have minimum values, and room for hold buffers is
       kept at the spine ends. The estimate of about 1,500 hold cells is
       replaced by the first placed run.
     - flat timing at FF, with a skew report for each level
   * - DR-10
     - high
     - The fabric raises its request for a mask write and ``rst_core_n``
       asserts before the acknowledge. The fabric answers ERROR but keeps
       its request, and the core performs the write after its reset. A
       fabric-only reset clears the held address and data while the core
       still sees the request.
     - The fabric side drops its request when it answers ERROR. After its
       own reset the core acts on a request only once it has seen it low.
       The held address, data and read-data registers have no reset and
       load only under the handshake.
     - ``+test=reset_handshake`` (each reset at its minimum length in
       every cycle of a handshake, then a read-back of every register)
   * - DR-11
     - high
     - At power-up, or in the first reset after scan shift, every clock gate
       enable is 0, so the synchronous reset never reaches the gated flops.
       The way masks keep random values, and a mask of 0 drops all fills of
       a function.
     - Every clock gate's enable includes the reset.
     - ``+test=reset_both`` (random start state, reset, read
       of all 128 masks), ``+test=reset_both`` on the netlist
   * - DR-12
     - high
     - ``rst_core_n`` is shorter than the slice reset pipeline, in
       mid-traffic. The slices still run when the top leaves reset, and a
       response from before the reset is pushed with no credit and a reset
       tag.
     - Each reset has a minimum length of 16 cycles of its own clock, which
       covers every pipeline it clears. The top ignores every slice output
       while a twice-registered copy of its own reset is asserted.
     - ``+test=reset_core`` (reset at the minimum length with S1
       full and ``rsp_ready`` low)
   * - DR-13
     - medium
     - ``rst_fab_n`` asserts while the AHB-Lite master keeps running. Logic
       in reset cannot give the two cycles of an ERROR response, so a write
       ends OKAY and is dropped.
     - ``rst_fab_n`` is the AHB-Lite bus reset and is asserted together with
       the master's, as the integration notes say. A write in flight when it
       asserts may or may not land.
     - ``+test=reset_fab`` (core and DMA traffic unaffected)
   * - DR-14
     - high
     - A fill waits at a slice that gets a lookup in every cycle and has no
       walk to run. The slice never has an idle cycle for the probe, its
       fill credit never returns, and the next invalidation waits for that
       fill without limit.
     - A slice raises ``st_slot_req`` while a fill has waited 16 cycles or
       more since it arrived and no walk steps remain, and the dispatcher
       then leaves it one cycle in three free of lookups. The first form of
       the rule also fired for fills waiting behind walk steps, and the top
       workload measured 1,731 lookups per 1000 cycles against 1,750; a fill
       behind a walk now waits on the walk's own pace.
     - ``tb/slice +test=fill_wait_full_load``, ``+test=workload``
       (``FIGURE sustained_per_kcycle``), model runs ``pipeline_bounds``
       and ``pipeline_fill_tight``
   * - DR-15
     - high
     - A lookup reads an entry in the cycle before the walk clears it. The
       last walk done reaches the invalidation unit before that response
       has reached the response FIFO from the far end of the spine, so the
       noted write count leaves it out and the completion is given while
       the removed translation is still on its way to the DMA port.
     - The invalidation unit waits 4 cycles after the last walk done before
       it asks for the write counts, and the counts are compared at the
       west end, next to the FIFOs.
     - ``+test=race``, model runs ``messages_no_wait``,
       ``messages_wait_one``, ``messages_wait_two`` and ``pipeline_no_wait``
   * - DR-16
     - high
     - ``rst_core_n`` asserts asynchronously a few picoseconds before a
       clock edge. Some flops of a response or of the completion pulse take
       their reset value and others take their new value, so a valid
       response or completion leaves with corrupt fields.
     - The reset synchronizer of each domain has no asynchronous clear, so
       the reset asserts and releases on the domain's own clock edge, and
       every flop resets synchronously.
     - ``+test=reset_core`` (reset asserted in every cycle of
       a response and of a completion)
   * - DR-17
     - high
     - A lookup hits a 2 MB or a 1 GB entry. The plan did not say what
       ``pa`` carries below the page size, so a DMA engine could receive an
       undefined page number.
     - The response always carries the translated 4 KB page. The low bits
       of ``pa`` are taken from the request's ``va``.
     - ``tb/slice +test=response_fields``
   * - DR-18
     - high
     - The first AHB-Lite transfer after ``rst_fab_n`` rises arrives while
       the front end is still in reset behind its synchronizer. It is not
       captured, and the master sees OKAY for a write that was lost.
     - The address-phase capture takes its reset straight from
       ``rst_fab_n``, so it is ready in the first cycle after release, and
       it holds ``hreadyout`` low over a transfer until the rest of the
       front end has left reset.
     - ``+test=reset_handshake``
   * - DR-19
     - high
     - The 1.2 patch is derived by comparing the 1.1 netlist with a
       synthesis of the patched RTL. Gate and net names differ between the
       two syntheses, the routed flops are scan flops with ``QN`` only, and
       copying the changed registers' fan-in cones adds and removes cells of
       kinds that no spare group holds, so the base layers change.
     - The edit is written by hand: the decode on 14 spare cells of groups
       18 and 19 in the centre channel, and one cut that moves the loads of
       ``phase_word`` onto ``phase_word & address_ok``. The RTL patch adds
       no register.
     - Sign-off of ``signoff/vdtlb_top_eco.toml``: ``equiv`` against the
       synthesized patched RTL, ``rtl``, and ``frozen`` with no cell added,
       removed, moved or resized
   * - DR-20
     - high
     - The ECO's start is rebuilt by make, whose ECO round reads an optional
       hold margin and parasitics folder. With either set, or with another
       tool version, the rebuilt 1.1 top holds cells that the 1.1 base
       layers lack, and ``[frozen]`` compares against that rebuild and
       passes.
     - A committed fingerprint of the 1.1 release run's final DEF
       (components, masters, places). The ECO stage refuses any other start
       and any start built with an override.
     - ``make eco-fingerprint-check`` and its fault case
       ``eco-fingerprint-fault`` (one cell moved by a site)
   * - DR-21
     - medium
     - The spares beside the front end lie next to the ``clk_core`` and
       ``clk_fab`` trunks of the centre channel. The router moves neighbours
       and clock trunks when it routes, so every sink's arrival and the port
       registers' mean (364.1 ps at SS at 1.1) move while the
       ``clock_tree`` item, which compares cells, places and sinks, still
       passes. The M8 and M9 grid has no ``layers`` entry.
     - Only the edited nets are routed, with every other net held as special
       wiring and widened by its non-default rule, and their wiring is
       spliced back. ``layers`` keeps M8, M9, V7 and V8. Goals bound the
       rerouted nets to 30 and the port registers' mean arrival to 1 ps
       from 1.1 for each clock.
     - ``signoff/vdtlb_top_eco.toml`` goals, and the clock tree, flat timing
       and hand-off checks on the ECO's top
   * - DR-22
     - high
     - The locked 1.1 testbench reads unmapped words and writes read-only
       ones, and fails on ERROR. A later full-layer respin that builds
       ``rtl/`` as it stands drops the 1.2 function while that testbench
       still passes.
     - ``rtl/`` and ``tb/`` stay as released in 1.1, and the 1.2 function
       and its tests are patches in ``eco/``. A full-layer respin first
       folds the patches into ``rtl/`` and ``tb/``.
     - ``signoff lock``, and the patched testbench's runs in the function
       checks of ``signoff/vdtlb_top_eco.toml``
   * - DR-23
     - medium
     - The interface specification says that an unmapped read returns 0
       with OKAY and the integration notes say that the spares take no
       signal, while the 1.2 views answer ERROR. A register dump from 0x000
       to 0x02C takes a bus error at 0x008 against the document.
     - The interface specification gives the 1.2 rule and notes the 1.1
       one, and the integration notes list the spare cells used and the
       views replaced.
     - ``+test=registers`` of the patched testbench, over every word class
       in both directions
   * - DR-24
     - high
     - The 1.1 start is built from a copy with both patches reversed. Once
       the bench job edits ``tb/top/vdtlb_top_tb.sv`` or ``tb/slice/``, the
       bench patch no longer reverses, or leaves the new tests in, so the
       copy is no longer 1.1 and ``make signoff`` stops before the ECO.
     - Only the RTL patch is reversed, since the start's synthesis reads
       ``rtl/`` alone, and the copy is checked against committed digests of
       the 1.1 RTL files. The 1.1 top's configuration becomes the start's
       only. Once 1.3 changes ``rtl/``, 1.2 builds from the last commit
       before it.
     - ``make start-rtl-check`` and ``start-rtl-check-fault``; the
       clean-checkout release run after the fold
   * - DR-25
     - high
     - "The same release 1.2" has no reference. No digest of the 1.2
       release run's DEFs is committed, and the 1.1 fingerprint covers the
       start's components but not its wiring, so a start rebuilt at another
       thread count passes the fingerprint and ``[frozen]``.
     - A clean-checkout ``make signoff THREADS=8 SIGNOFF_JOBS=8`` of the
       head before the fold gives the digests of the slice's, the start's
       and the ECO's final DEFs, which are committed. The same run after
       the fold must give the same digests.
     - ``make release-digests`` and ``release-digests-fault``; both
       clean-checkout runs
   * - DR-26
     - high
     - A bench check for slice mutant 9 (a clock gate's test enable stuck
       at 1) can only sit in the SRAM model, as "a clock edge with the chip
       enable low is an error". The scan flushes and the four-state checks
       compile the same models with ``scan_en`` high, where every gate is
       open, so they fail, and the release run with them.
     - The model's check is enabled by a define that only the functional
       benches set.
     - Scan flushes, both four-state checks, and the SRAM gate check and
       its fault cases, in the release run after the fold
   * - DR-27
     - medium
     - A 25 s bound on the top's twelve runs is within noise (24.9 s in e2,
       26.0 s in e3 for the same bench), and every way left to meet it
       drops something. After the fold the top's configuration and the
       ECO's read the same sources, and CI repeats a 15-minute function
       run.
     - The budget is the twelve runs' total core cycles, at most 290,000,
       with seconds kept for information. No test is dropped: the seed-1
       draw still catches every mutant that it caught, the 1.2 bench's
       fault cases still fail, and every check message of the 1.2 bench is
       still present. CI runs the top's function checks once, in the ECO's
       configuration.
     - ``make bench-budget`` and ``bench-messages`` with their fault cases;
       the seed-1 mutant run; CI's run time
   * - DR-28
     - medium
     - Trials judged at placement or clock-tree synthesis can't give the
       figures that the respin needs. The flat skew is measured on routed,
       extracted netlists (a spine leaf's estimated wire differs from the
       routed one by about 35 ps), the hand-off timing check reads final
       views, and hold and port buffers are added after routing.
     - Trials for the skew, the full adder arc and the top's cell count
       are routed and extracted in their own build folders, and a figure
       from placement or the clock tree is marked as an estimate.
     - Each cause record in ``runs/`` names its trial run and stage
   * - DR-29
     - high
     - The top's aims came from trials on the 1.1 netlist (e1, ae5). The
       1.3 netlist laid out by the released flow (fa2) has 18,443 placed
       cells, 1,073 hold cells and -2.0 ps of setup at SS in sign-off at
       ``tx_rsp_ready``, where the flow reads +13.9 ps, because every top
       stage reads the constraints before extraction and picks the port
       budgets' reference register without the clock tree's wires.
     - The route, finish and final rounds read the constraints again after
       extraction and repair on that timing. The aims follow fa2 less e1's
       savings (16,500 placed cells, 650 hold buffers, setup at least +15
       ps), and the first routed build of the whole combination runs
       sign-off's slack group before any further change.
     - Flow against sign-off slack on the first 1.3 build and on the
       release run; the aims table of the 1.3 release record
   * - DR-30
     - high
     - Removing only the ECO's stage and configuration leaves the top
       synthesized from the reversed copy with the 1.1 function, so the top's
       configuration fails equivalence and the 1.2 bench, and the hand-off,
       flat timing, clock-tree, SLVT, scan flush, four-state checks and the
       top picture still read ``build/eco``.
     - The top is synthesized from ``rtl/``, every step reads
       ``build/top``, and the start, digest, fingerprint and ECO checks
       leave the own checks with the stage. Release 1.2 builds from commit
       a49976b.
     - The clean-checkout release run of 1.3 with every own check on the
       1.3 top; the own check list in the release record
   * - DR-31
     - medium
     - The ``vdtlb_top`` rows of ``runs/signoff.csv`` are the 1.1 start's
       (9,264 cells, no ``bench_cycles``). At 1.3 the top's configuration
       runs the bench and has about 2,000 fewer buffers, so the record
       check fails and the clean-checkout release run ends in SIGNOFF FAIL.
     - The first complete 1.3 build is recorded at both levels and
       committed, and the ``vdtlb_top_eco`` rows are removed, before the
       release run.
     - The release run's record check
   * - DR-32
     - medium
     - The rail-end straps' routed trial (T4) rebuilt the slice at +8.3 ps
       of hold at FF, under the +9 ps aim, because the slice's hold repair
       kept only 8 ps, and the flat hold rests on the slice's worst path.
       T4's SLVT share also fell from 18.3% to 6.9% for no known cause.
     - The slice's hold repair keeps at least 10 ps, the SLVT change is
       explained before release, and the first whole 1.3 build uses the
       respun slice.
     - Slice sign-off hold at FF and flat hold at FF in the release run;
       the SLVT cause in the 1.3 slice record
   * - DR-33
     - high
     - With the pseudo-LRU touch a cycle late, a lookup of way 2 at t in a
       full 4 KB set (tree 000) and the write at t+1 of a fill probed at
       t-1 into way 0 land in the wrong order. The specification gives 001
       then 111 and the next victim D, the late touch 110 then 011 and the
       victim B, so a later overflow keeps the wrong page. A probe at t+2
       reads the tree at the edge where the late touch lands and evicts the
       page just used.
     - Every reader of the tree sees the touch as if it had landed at the
       lookup's S1 edge, the probe two cycles later included, and a fill
       write between the lookup and its touch takes effect after it, so
       the order of S0 cycles holds.
     - ``tb/slice +test=set_sweep``: the order cases at its end, in the 4
       KB, 2 MB and victim banks and the 1 GB entries, with the counts of
       each run's ``HAZARD`` lines. The slice holds one fill at a time, so
       the next probe comes two cycles after the write at the earliest;
       the cases probe then, after a lookup in the cycle before.
   * - DR-34
     - high
     - The top bench has 12,768 core cycles left of its 290,000. A further
       touch order or second eviction in every 4 KB set costs one fill per
       set (2,048 fills, about 6,100 cycles at the fill port), and at 769
       ps the fabric-clock register accesses were expected to take about
       8% more core cycles, so the bench job could not land without
       dropping a test.
     - The allowance is measured at both periods first, survivors are
       answered cheapest first, a survivor whose test does not fit is
       listed with its cost, slice-level cases go in the slice bench, and
       the budget rises only with a measured speed-up of the simulation.
     - ``make bench-budget`` and ``make bench-budget-fast`` (0.833 and
       0.769 ns); the tallies of every draw in the record Top bench
       mutants
   * - DR-35
     - high
     - The grade's draft limits scaled the port budgets with the period
       (277 and 305 ps, 416 and 388 ps). An input delay is the sender's
       clock-to-pin time, and the senders keep the insertion that the 590
       ps cap matches. The 1.3 views' port slacks become -33 to -23 ps at
       769 ps, and the scaled budgets would hide 23 to 34 ps of that.
     - The grade keeps the budgets in ps: 300 and 330 ps at the DMA
       ports, 450 and 420 ps at the fill and invalidation ports, 1.0 ns at
       AHB-Lite.
     - Release 1.4: ``signoff validate`` on the grade's limits and the
       port budgets in the grade's sign-off
   * - DR-36
     - high
     - The held address, write bit and data from the fabric to the core
       are bounded at 1.6 ns because the access copy takes them two core
       cycles (1,666 ps) after the request. At 769 ps two cycles are 1,538
       ps, so a way mask or CTRL write could take an index or data that
       has not settled while sign-off passes on the bound.
     - Every constraint whose reason rests on the core period is set from
       the grade's period, and this bound falls under two cycles at 1.3
       GHz (1.45 ns, for example).
     - Release 1.4: the crossing bound in the grade's constraints with its
       reason, and the register tests of the bench at 769 ps
   * - DR-37
     - medium
     - A fallback for the dispatch path kept the slice number of each
       request buffer entry in a register written with the entry. A
       request into an empty buffer is dispatched in the next cycle, so the
       hash would sit behind the input budget (the DMA inputs have +55.9 ps
       at 833 ps and -8 ps at 769 ps before the hash), and a hash a cycle
       later makes every uncontended response 8 cycles late.
     - The fallback computes the next values of each response credit
       counter ahead, so the grant only selects one. The slice number
       register is dropped from the plan.
     - Release 1.4: a routed trial of the dispatch group at 769 ps, and
       the bench's latency checks
