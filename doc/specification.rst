Valley-DTLB specification
=========================

Valley-DTLB is the shared device TLB of an 800G SR-IOV SmartNIC. It translates
the virtual pages of the receive and transmit DMA engines into physical pages,
two lookups per cycle at 1.2 GHz. Eight identical slices hold the translations,
each a hardened partition with four 256x128 SRAMs and two 64x256 SRAMs. A top
level takes lookups from the two DMA ports, fills and invalidations from the
host interface unit, and configuration over AHB-Lite, and steers each to one
slice. The ports and registers are listed in the interface specification; this
note describes how the block works inside.

Names
-----

=========== ================= ============================== ====================
level       module            instances                      planned cells
=========== ================= ============================== ====================
slice       ``vdtlb_slice``   ``u_slice0`` to ``u_slice7``   22,000 and 6 SRAMs
top         ``vdtlb_top``     one                            9,300 of its own
=========== ================= ============================== ====================

``GB_ENTRIES`` is the number of fully associative 1 GB entries in each slice.
It may be set from 4 to 16. Its value and the cell counts behind it are kept
in the run records.

The top was planned at 15,000 cells of its own and synthesizes to 9,282 (top
sign-off, r14), so the plan now gives the measured size. The count below
takes every flop and clock gate by its instance name and every logic cell
by the unit of the flops it feeds. Cells that feed only top output ports,
or only slice inputs, are counted apart.

=================== ======== ================= ===================================
unit                cells    flops and gates   contents
=================== ======== ================= ===================================
``u_fill``          2,216    831               fill unit and way-mask table
``u_rx_responses``  1,423    665               RX response FIFO, 10 slots
``u_tx_responses``  1,414    665               TX response FIFO, 10 slots
``u_registers``     1,304    358               configuration registers, counters
``u_dispatch``      835      172               slice hash, grant, credits
``u_rx_buffer``     395      166               RX skid buffer
``u_tx_buffer``     396      166               TX skid buffer
``u_inv``           255      108               invalidation unit
``u_ahb``           188      97                AHB-Lite front end
``u_rx_tags``       161      80                RX tag delay line
``u_tx_tags``       160      80                TX tag delay line
``u_drain_check``   141      35                invalidation drain check
reset               15       6                 both synchronizers, slice reset copy
output ports        353      0                 logic that drives top ports only
slice inputs        26       0                 logic that drives slice pins only
total               9,282    3,429             3,388 flops and 41 clock gates
=================== ======== ================= ===================================

The plan's figure has no breakdown on record, so where it was high cannot be
traced unit by unit. The count shows a top made of storage with shallow
control: flops are 36% of the cells, and the two response FIFOs, the fill
unit and the registers hold 6,357 of the 9,282. Layout adds 11,238 cells to
the synthesized top (20,520 placed in r16) as buffers, hold cells and the
clock tree. These are not part of the planned or corrected figure.

Translations
------------

A translation maps a page of one address space, named by the 20-bit PASID and
the 7-bit PCIe function number, to a physical page. Addresses are carried as
page numbers: ``va[35:0]`` is VA[47:12] and ``pa[39:0]`` is PA[51:12].

Page sizes are coded in two bits:

====== =========== ======================== ==========================
size   page        VA bits that name it     PA bits taken from the VA
====== =========== ======================== ==========================
0      4 KB        ``va[35:0]``             none
1      2 MB        ``va[35:9]``             ``pa[8:0]``
2      1 GB        ``va[35:18]``            ``pa[17:0]``
3      invalid     none, the fill is        none
                   dropped
====== =========== ======================== ==========================

The response always carries the translated 4 KB page. For a 2 MB or 1 GB hit
the low bits of ``pa`` are taken from the request's ``va``, so a DMA engine
appends VA[11:0] and needs no knowledge of the page size.

The six permission bits are ``perm[0]`` read, ``perm[1]`` write, ``perm[2]``
execute, and ``perm[5:3]``, attribute bits that are stored and returned
unchanged. The access type ``acc`` of a lookup needs these bits:

===== ========== ============================
acc   access     needs
===== ========== ============================
0     read       ``perm[0]``
1     write      ``perm[1]``
2     execute    ``perm[2]``
3     atomic     ``perm[0]`` and ``perm[1]``
===== ========== ============================

An entry matches a lookup when it is valid and its PASID, function and the VA
bits of its page size are equal to the request's. A lookup is a hit when the
chosen matching entry allows the access. A matching entry that forbids the
access gives ``hit`` at 0 with that entry's ``perm`` and ``size``, and ``pa``
at 0. With no matching entry the response has ``hit``, ``perm``, ``size`` and
``pa`` all at 0.

Slice selection and indexing
----------------------------

The top sends each lookup and fill to one slice, chosen by a hash of the bits
that every page size shares, so that all sizes of one address meet in the same
slice. The 45-bit vector ``{va[35:18], pasid[19:0], fn[6:0]}`` is cut into
fifteen 3-bit groups, and the slice number is their exclusive OR.

Inside a slice, the set of each bank is chosen from the VA bits just above the
page offset, folded with the address space so that equal addresses of
different functions spread over the sets:

- ``fold8 = pasid[7:0] ^ pasid[15:8] ^ {4'b0, pasid[19:16]} ^ {1'b0, fn}``
- ``fold6 = fold8[5:0] ^ {4'b0, fold8[7:6]}``
- 4 KB set: ``va[7:0] ^ fold8``
- victim set: the low 6 bits of the 4 KB set
- 2 MB set: ``va[14:9] ^ fold6``

This is the usual set-associative indexing of the reference document,
*What every programmer should know about memory*, section 3.3.1.

Slice storage
-------------

============ ============================ ======== ====== ======================
bank         storage                      sets     ways   replacement state
============ ============================ ======== ====== ======================
4 KB         four ``fakeram_256x128``     256      4      3-bit tree, flops
victim       one ``fakeram7_64x256``      64       2      1 bit, flops
2 MB         one ``fakeram7_64x256``      64       2      1 bit, flops
1 GB         flops                        1        8      tree of 7 bits
============ ============================ ======== ====== ======================

Valid bits are flops. An SRAM row, or each 128-bit half of a 64x256 row, holds
one entry without its valid bit:

=========== ========== ===================================
bits        field      note
=========== ========== ===================================
35:0        va         the full page number as filled
55:36       pasid
62:56       fn
102:63      pa         the full page number as filled
108:103     perm
127:109     zero
=========== ========== ===================================

Because rows hold full page numbers, a walk step compares the row with the
descriptor directly and needs no index arithmetic. A 1 GB entry keeps
``va[35:18]``, ``pasid``, ``fn``, ``pa[39:18]``, ``perm`` and its valid bit.

SRAM clocks
-----------

Each SRAM has a clock gate of its own, placed beside its clock pin, with
``scan_en`` on its test enable. The gate's enable also drives the SRAM's chip
enable. It is computed in S0 and is high only when the SRAM is written, or
read for a row that holds a valid entry:

=========== ========================================== =========================
SRAM        read, when the S0 op is                     written, when the S0 op is
=========== ========================================== =========================
4 KB way w  a lookup, a walk step or a 4 KB probe, and  a fill write to way w
            valid bit w of the set is set
victim      a lookup, a walk step of the wide side or   a move into the victim
            a 4 KB probe, and either valid bit of the   bank
            row is set
2 MB        a lookup, a walk step of the wide side or   a 2 MB fill write
            a 2 MB probe, and either valid bit of the
            row is set
=========== ========================================== =========================

The valid bits are the ones that S1 will compare: the bank state's flops for
the S0 set, with the clears of the op in S1 applied when it is in the same
set. A fill write never shares S0 with a read, and it sets its valid bit at
the end of that cycle, so the next read of the set sees it. In S1 every use of
a row is qualified by the same valid bits. A match and a walk clear need the
way's valid bit, a fill evicts a 4 KB way only when all four are valid, and
the half of a wide row that a fill keeps is written back as read. When that
half is not valid, it gets whatever the SRAM's output last held, and it stays
invalid. A row that was not read therefore never reaches a response or a
state bit.

In the workload of the power check (``+test=random_mixed``) the 4 KB ways are
clocked in 18% to 24% of the cycles, the victim bank in 21% and the 2 MB bank
in 12%. Without the valid bits in the enable, the 4 KB ways would be clocked
in 92% of the cycles, because invalidation walks and lookups keep them busy.

Tree pseudo-LRU
---------------

The 4 KB bank and the 1 GB entries use the tree pseudo-LRU of the reference
document, section 3.3.2 on replacement. Each node bit points at the half that
holds the next victim, 0 for the lower ways. An access of a way sets every
node on its path to point away from it. Victim choice walks from the root and
follows each node bit, except that it goes to the other half when the half it
points at holds no way that may be chosen.

- For the 4 KB bank, the ways that may be chosen are those of the function's
  way mask. With node bits ``b0`` (root), ``b1`` (ways 0 and 1) and ``b2``
  (ways 2 and 3): go right when a right way is allowed and either ``b0`` is 1
  or no left way is allowed; within the pair, take the upper way when it is
  allowed and either its pair bit is 1 or the lower way is not allowed.
- For the 1 GB entries the tree is built for the next power of two above
  ``GB_ENTRIES``, in heap order (node 1 is the root, node n has children 2n and
  2n+1), and a leaf whose index is ``GB_ENTRIES`` or more is never chosen.
- The 2 MB and victim banks keep one bit per set, the way to replace next.

A lookup updates the replacement state of every bank in which it matches,
whether or not the access is allowed. A fill write updates the state of the
bank it writes. Reset clears every valid bit and every replacement bit.

Slice pipeline
--------------

Every slice input is registered at the pin. A lookup that reaches the slice
pins in cycle t is in S0 in cycle t+1 and leaves the slice from the response
register in cycle t+4.

- S0: the op register holds the op. S0 computes the set indices and drives
  the SRAM addresses, enables and write data.
- S1: the SRAM outputs are compared in every way, together with the 1 GB
  entries and the valid bits. The matching way of each bank and its data are
  registered. Replacement state, and the valid bits that a walk step clears,
  are written at the end of S1.
- S2: the first bank in the order 4 KB, victim, 2 MB, 1 GB that matched gives
  the result. The access check and the PA bits from the VA are applied, and
  the response register is loaded.

Only lookups produce responses. The slice never stalls a lookup: in each
cycle S0 takes, in this order, the first that applies:

1. the lookup in the input register (RX on ``lka_`` or TX on ``lkb_``);
2. the write of a fill that has been probed;
3. the next walk step, while a walk is active;
4. the probe of a fill that is waiting;
5. nothing, with every SRAM clock stopped.

The top never sends two lookups to one slice in the same cycle. If it did,
the slice would take the ``lka_`` lookup and drop the ``lkb_`` one.

State is updated at fixed points, so the order of every pair of ops on one
set is the order of their S0 cycles. An SRAM write and the valid and
replacement bits of a fill take effect at the end of its S0 cycle; the valid
bits that a walk step clears, and the replacement state of a lookup, at the
end of its S1 cycle. A lookup reads SRAMs at the end of S0 and the valid and
1 GB flops in S1. When a fill write and the S1 of an earlier op update the
same flop at one edge, the fill write is applied last.

Fills
-----

A fill arrives on ``fl_`` with the way mask of its function, read by the top
from the quota table. A slice holds one fill at a time and reports each fill
once on ``st_fill_done``, with ``st_fill_drop`` set when the fill installed
nothing.

- A fill of size 3, or of size 0 with a mask of zero, is dropped in the cycle
  after it arrives, with no probe.
- The probe is an S0 op that reads the sets of the fill like a lookup. In its
  S1 the target way is chosen from the probe's rows and the valid and
  replacement flops of that cycle, and the row that will be written back is
  held in the fill register.
- The write takes the first S0 cycle without a lookup from two cycles after
  the probe. Its ``st_fill_done`` pulse leaves the slice in the next cycle.

Target of the write:

- 4 KB: a valid way that matches the fill; else the lowest invalid way that
  the mask allows; else the pseudo-LRU victim among the allowed ways. A valid
  copy of the same page in the victim bank is cleared by the write.
- 2 MB: a valid matching way; else the lower invalid way; else the way that
  the replacement bit names.
- 1 GB: a valid matching entry; else the lowest invalid entry; else the
  pseudo-LRU victim.

When a 4 KB fill replaces a valid entry chosen by pseudo-LRU, the old entry
moves to the victim bank in the same write cycle, into the way that holds the
fill's own copy, else the lower invalid way, else the way that the
replacement bit names. The victim way is chosen in the probe's S1 too, and
the move updates the victim bank's replacement bit. It moves only if its
valid bit is still set at the write and it does not match the descriptor of a
walk in progress. The 64x256
macros have no write mask, so their rows are written back whole from the
probe's read, and a slice holds one fill between probe and write so that no
other write can come between.

The way mask governs the four 4 KB ways alone. The 2 MB bank, the victim bank
and the 1 GB entries are shared by every function.

Walks
-----

An invalidation or a function-level reset is carried out by a walk in every
slice at once. The descriptor has an op, a VA, a range, a PASID and a
function. An entry matches the descriptor as follows:

======= ========= ====================================================
op      name      entries removed
======= ========= ====================================================
0       all       every entry
1       function  every entry of the function (function-level reset)
2       PASID     every entry of the function and PASID
3       range     entries of the function and PASID whose page overlaps
                  the 2^range pages that hold ``va``
4 to 7  reserved  treated as op 0, since a wider invalidation is safe
======= ========= ====================================================

For the range op, let k be the larger of ``range`` and the page size's own
width (0, 9 or 18). The entry overlaps when its ``va`` and the descriptor's
agree on every bit from k to 35; when k is 36 or more every entry of the
PASID overlaps.

A walk has 256 steps. Step i reads 4 KB set i, and in steps 0 to 63 also 2 MB
set i and victim set i. Step 0 also compares the 1 GB entries. Each step
clears the valid bits of the entries that match at the end of its S1. The
slice reports ``st_walk_done`` in the cycle after the S1 of step 255.

Walk steps take the idle cycles before new fill probes, and a fill that has
already been probed writes first. A slice raises ``st_slot_req`` while a walk
is behind a pace of one step in three cycles (while three times the steps
issued is no more than the cycles since the walk began), and also while a
fill has waited 16 cycles or more since it arrived and no walk steps remain
to be issued. The cycles since the walk began are 0 in the cycle after
``iv_start`` is at the pins, and the steps issued are those before the cycle.
A fill's wait is 1 in the cycle after it is at the pins. ``st_slot_req`` is at
the pin in the cycle after its condition holds. A fill that waits behind walk
steps asks for nothing of its own, because under spread load every slice
holds such a fill during a walk and the idle cycles it would claim cost
sustained throughput. While ``st_slot_req`` is seen, the dispatcher leaves
that slice one cycle in three free of lookups.

The dispatcher registers ``st_slot_req``, frees the slice in one of its next
three decisions, and a freed decision reaches S0 two cycles later. A request
whose condition holds from cycle c on therefore gets a free S0 cycle by c+6
and one in every third cycle after it, and each goes to the walk or fill that
asked. These bounds hold at any lookup load:

- Walk. Let c be the last cycle in which the cycles since the walk began are
  exactly three times the s steps issued. From c the walk stays behind its
  pace, so steps s to 255 take S0 by c+6, c+9 and so on. Step 255 then takes
  S0 at most 6 + 765 cycles after the walk's first cycle, and a walk that
  ends ahead of its pace is faster. ``st_walk_done`` follows at the pin two
  cycles after that S0, so it comes at most 774 cycles after ``iv_start`` at
  the slice pins.
- Fill. A fill at the pins in cycle u asks from u+16, so it is probed by
  u+22, written by u+25, and its ``st_fill_done`` is at the pin by u+26.
  During a walk it asks only from the cycle after the last step is issued,
  so its ``st_fill_done`` comes by the later of u+26 and 783 cycles after
  the walk's ``iv_start`` at the pins.

Top pipeline
------------

=========== ========================================================== ==========
cycle       step                                                        place
=========== ========================================================== ==========
0           request accepted into a two-entry skid buffer               west end
1           slice hash, grant between RX and TX, slot and credit rules  west end
2           dispatch register to the slice input registers              spine
3 to 5      S0, S1, S2                                                  slice
6           slice response register to the response FIFO                spine
7           response valid at the port, from the FIFO's output flops    west end
=========== ========================================================== ==========

Cycle 0 ends with the edge that takes the request, so the response is valid
from the sixth edge after it. The latency from acceptance to response is 7
cycles without contention, against the limit of 9. The two spare cycles are
kept for a mid-spine register if layout needs one.

- Each port dispatches at most one lookup a cycle. Every slice has the same
  latency, so each port gets at most one response a cycle and in dispatch
  order. The tag of each request waits in a delay line of the port and joins
  its response at the FIFO.
- When RX and TX want the same slice in one cycle, a round-robin grant with
  a turn for each slice serves one and the other waits. With uniformly spread
  slices this gives 1.875 lookups a cycle.
- A port dispatches only while it holds a credit for a slot in its response
  FIFO. The FIFO has 10 slots, which cover the round trip from dispatch to the
  credit's return with ``rsp_ready`` held high.
- Slice responses of each port are merged into one bus as they pass each
  column of slices, so the spine carries two response buses.

Fill unit
---------

The fill unit at the east end of the spine takes one fill from the fill port
into its input register, hashes it to its slice, reads the function's way
mask as the fill enters its holding register, and sends it when it holds
that slice's credit. A slice's credit comes back with its ``st_fill_done``.
A held fill is dropped in the fill unit, and counted as dropped, instead of
being sent, when ``CTRL.fill_enable`` is 0 or when it matches the descriptor
of the invalidation in progress.

Invalidation unit and completion
--------------------------------

The invalidation unit takes one invalidation at a time, in these steps:

1. From the cycle it accepts one, the fill unit drops every fill that matches
   the descriptor and sends no new fill to any slice.
2. Once every fill already sent has been reported done, the descriptor and
   ``iv_start`` go to all slices in one cycle. From then on the fill unit
   sends fills again, still dropping those that match.
3. When every slice has reported its walk done, the unit waits 4 cycles and
   then asks the west end for each port's response FIFO write count. The wait
   covers the last valid-bit clear and a response that read the entry before
   it, on its way to the FIFO from the farthest slice.
4. Once each port's FIFO read count has passed the count it noted, the
   completion ``inv_done_valid`` is given with the invalidation's tag.

So no response that a completed invalidation removed reaches a DMA port after
its completion. An invalidation while ``rsp_ready`` is held low completes only
once the queued responses have been taken.

At full load, with every lookup on one slice, the walk takes at most 774
cycles from ``iv_start`` to ``st_walk_done`` at the slice pins. A fill in that
slice must first be written, within 26 cycles of its arrival by the
fill-wait rule, and the completion adds about 30, so completion comes within
the limit of 1,024 cycles.

A fill is installed or dropped within three such waits of a slice. When the
fill port takes a fill, the fill unit holds at most one earlier fill, and
every fill in a slice arrived there at least 2 cycles before the take. No
walk starts while a slice holds a fill, so a fill arrives at least 2 cycles
after the ``iv_start`` of any walk in progress in its slice and, by the
bounds in Walks, reports done within 781 cycles of its arrival. A fill that
waits for its slice's credit is at the pins 3 cycles after the
``st_fill_done`` of the fill before it. While an invalidation is in step 1,
the walk starts 3 cycles after the last ``st_fill_done`` and the waiting fill
arrives 2 cycles later, behind the new walk, so it reports done at most 786
cycles after that ``st_fill_done``. Every fill in a slice at the take is
therefore done within 779 cycles of it, the earlier held fill within 786
cycles more, and the new fill within another 786, which is 2,351 cycles after
the edge that takes it. Its count follows 2 cycles later. The interface
gives 2,400 cycles.

Clocks
------

=========== ========== =========================== ================================
clock       port       period                      domain
=========== ========== =========================== ================================
clk_core    clk_core   0.833 ns                    everything but the AHB front end
clk_fab     clk_fab    2.0 ns, asynchronous        AHB-Lite front end
=========== ========== =========================== ================================

In scan shift both clocks run at 10 ns. The only crossings are the AHB request
and acknowledge, the core reset state seen by the fabric side, and the held
address, data and read-data registers that these qualify.

Resets
------

Each domain has its own active-low reset. The reset of each domain is taken
through a two-stage synchronizer with no asynchronous clear, so it asserts and
releases on the domain's own clock edges, and every flop resets
synchronously. ``test_mode`` bypasses the synchronizers. Every clock gate's
enable includes the reset, so gated banks take their reset values. The held
AHB address, data and read-data registers and the core's copy of them are
the exception: they have no reset and load only under the handshake, so that
a reset of one side cannot change what the other side is reading.

The core reset reaches the slices as the slice input ``rst_n``, which the top
registers once more, so a slice leaves reset two cycles after the top. The top
ignores every slice output while a twice-registered copy of its reset is
asserted.

============ ============== =========================================================
reset        minimum        what it clears
============ ============== =========================================================
rst_core_n   16 clk_core    every core flop in the top and the slices; DMA, fill and
                            invalidation ports deassert ready; AHB accesses end with
                            ERROR
rst_fab_n    16 clk_fab     the AHB front end; the core domain and its ports run on
============ ============== =========================================================

The minimum of 16 cycles covers the synchronizer, the two slice reset stages,
the three slice pipeline stages and the fabric side's sight of the core reset
(three fabric cycles).

- ``rst_fab_n`` is the AHB-Lite bus reset and is asserted together with the
  master's. It is released on a rising edge of ``clk_fab``, as the bus
  requires, so the address-phase register of the AHB front end takes its reset
  straight from the port and is ready in the first cycle after release. It
  holds ``hreadyout`` low over a transfer that arrives before the rest of the
  front end has left reset, and then serves it.
- A reset of the core alone ends any AHB access in progress with ERROR, and
  the fabric side then drops its request. After its own reset the core acts
  on a request only once it has seen the request low.
- A reset of the fabric side alone leaves the core and the DMA, fill and
  invalidation ports working. A register write in flight when it asserts may
  or may not land.
- A translation cached before a core reset is gone after it.

Register access across the clocks
---------------------------------

Registers live in the core domain. The fabric side holds the address, the
write flag and the write data in registers that load only under the handshake
and have no reset, raises a request, and waits. The core side sees the request
through a two-stage synchronizer, carries out the access, loads the read data
into a held register, and raises an acknowledge, which the fabric side sees
through its own synchronizer. The request then falls, and the acknowledge
follows it. A register access takes about 9 fabric cycles of wait states.

The fabric side checks the word before it raises the request. The address
phase registers ``haddr[11:2]``, ``hwrite`` and the size check with the
transfer, and the next cycle decides from those registers alone:

========================= ====== ======
word (``haddr[11:2]``)    read   write
========================= ====== ======
0x000 ``CTRL``            served served
0x001 ``STATUS``          served ERROR
0x004 to 0x00A counters   served ERROR
0x040 to 0x04F masks      served served
any other word            ERROR  ERROR
========================= ====== ======

A refused access, like one of the wrong size, ends with the two-cycle ERROR
response and raises no request, so the core side never sees it and the
handshake is the same for every access that is served. In the RTL the decode
gives ``address_ok``, and the request and the ERROR take ``phase_word &
address_ok`` where release 1.1 took ``phase_word``. No register is added.
Release 1.1 served every word access, ignored writes to read-only and unmapped
words, and read unmapped words as 0.

Scan and test
-------------

Both clocks are scanned in ``shift`` mode with ``scan_en`` and ``test_mode``
at 1. Each slice has two chains, and each of the 16 top chains is a share of
the top's flops followed by one slice chain. A lockup latch separates the
fabric and core flops of a chain, and no chain ends on a synchronizer's first
stage. Clock gates take ``scan_en`` on their test enable.

In ``capture`` mode ``scan_en`` is 0 and ``test_mode`` is 1, with both clocks
at 10 ns. The reset bypass then takes ``rst_core_n`` past its synchronizer to
the core flops, so the tester drives it as a clocked input, under the rule of
the interface specification, section Scan test. The top times it in this mode
against the scan ports' budget of 300 ps, with a hold check. The slice has no
bypass, and is timed in ``func`` and ``shift`` alone.

Floorplan
---------

The slices stand in two rows of four with a horizontal spine of about 30 um
between them, which holds all top logic. The north row is mirrored so that
every slice's pin edge faces the spine. The DMA logic sits at the spine's
west end, fill and invalidation at its east end, and the configuration
registers at its centre. The channel between the second and third slice of
the north row brings AHB-Lite, clocks, resets and scan down from the north
edge and holds the fabric-side logic and the reset synchronizers. Other
channels are at most 12 um wide.

Each slice is about 160 by 137 um at 54% utilization. Its four 256x128
macros (16.7 by 84 um) stand along its far edge in two mirrored pairs whose
pin edges face a channel of compare logic. The two 64x256 macros (33.3 by
46.8 um) are stacked along one side edge with their pins facing inward. The
pipeline registers lie between the compare logic and the pin edge.

Each level carries 300 spare cells for later fixes in metal only, in 20
groups of 15 spread over its logic rows: two each of INVx2, BUFx2, NAND2x1
and NOR2x1, one each of AOI21x1, OAI21x1, AOI22x1, OAI22x1 and AO22x1 (the
2:1 mux, which the library lacks), a DFFHQNx1 without scan, and the group's
TIELOx1. Every input is tied low and every output is open. They are named
``spare_NN_KIND_I`` and lie outside the scan chains and the clock trees.

Signals use M1 to M6 in a slice and M1 to M7 at the top, where M7, which runs
north to south, is the only layer over a slice. M8 and M9 carry power only.

Timing budgets
--------------

Every slice input is registered at the pin and every output comes from a
flop at the pin. The fill and walk pin registers hold their contents by a
plain enable rather than a clock gate, since a gate there would take its
enable straight from ``fl_valid`` or ``iv_start`` and sit higher in the
clock tree than the registers. The budgets count from the mean clock arrival
at the slice's registers, at which the top's flops are clocked too.

Every port group has the same budget, counted from the mean clock arrival at
the slice's registers. The top must change a slice input between 30 and
600 ps after that arrival, and takes a slice output that is valid from 233
ps and held until 30 ps after it. Slack is setup at SS and hold at FF in
func mode, in ps. The slice figures are from its sign-off run s12, the worst
endpoint slack of each group in that run's timing reports (s11 gave the same
figures on the same layout). The flat figures are the worst path through
any pin of the group on all eight slices, from the project's flat timing on
the layout of the top runs r15 and r16 (``make flat-timing``). The same
figures came again on the layout of r20.

========================== === ================= ================= ========================== ============= ===============
group                      dir delay max (ns)    delay min (ns)    what the top must deliver  slice, s12    flat
========================== === ================= ================= ========================== ============= ===============
``lka_``                   in  0.600             0.030             change from 30 to 600 ps   +70.1 / +13.6 +123.2 / +72.6
``lkb_``                   in  0.600             0.030             change from 30 to 600 ps   +80.3 / +11.9 +135.5 / +64.1
``fl_``                    in  0.600             0.030             change from 30 to 600 ps   +14.6 / +19.6 +136.3 / +55.4
``iv_``                    in  0.600             0.030             change from 30 to 600 ps   +7.9 / +31.2  +133.6 / +65.3
``rst_n``                  in  0.600             0.030             change from 30 to 600 ps   +96.2 / +22.8 +167.2 / +137.7
``scan_in``                in  0.600             0.030             change from 30 to 600 ps   +89.3 / +25.2 +222.5 / +43.2
``rs_``                    out 0.600             -0.030            capture within 600 ps      +25.1 / +24.2 +71.1 / +73.0
``st_``                    out 0.600             -0.030            capture within 600 ps      +27.0 / +32.8 +149.9 / +67.3
``scan_out``               out 0.600             -0.030            capture within 600 ps      +28.2 / +23.5 +55.1 / +117.9
``scan_en``, ``test_mode`` in  not timed         not timed         the tester's settling rule not timed     not timed
========================== === ================= ================= ========================== ============= ===============

The worst flat crossings at SS are the slice scan outputs into the top's
``scan_out`` ports (``u_slice3`` into ``scan_out[6]``, +55.1 ps) and the
slice responses into the TX response FIFO (``u_tx_responses.out[1]``, +71.1
ps). At FF the top's chains into the slices' ``scan_in`` (+43.2 ps) and the
fill unit into ``fl_`` (+55.4 ps) have the least hold margin. For an output,
"capture within 600 ps" includes the top's wire, its setup and the 25 ps setup uncertainty, and the top's
hold requirement is -30 ps. ``scan_en`` and ``test_mode`` are held constant
in every sign-off mode, so neither level times them. The layout flow gives
their paths 12 core cycles, which the rule for the tester in the interface
specification (section "Scan test") covers.

That leaves a slice 0.233 ns from its pin to its first flop and from its last
flop to its pin, and the top 0.600 ns less its own clock-to-output and setup
for a crossing of up to 480 um. A slice output changes no earlier than 30 ps
after the mean clock, and a slice input is held for 30 ps, which with the
10 ps hold uncertainty leaves the top a hold margin for its short crossings.

The clock tree of a slice is kept under 200 ps of insertion and 50 ps of
skew, and the top's under 300 ps to the slice pins and 50 ps of skew, within
the limit of 590 ps of insertion and 100 ps of skew measured flat.
