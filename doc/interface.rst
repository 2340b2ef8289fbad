Valley-DTLB interface
=====================

This is what is seen at the ports and registers of ``vdtlb_top`` and of the
slice ``vdtlb_slice``. The behaviour inside is in the specification. All
transfers on the DMA, fill and invalidation ports are on ``clk_core`` and
follow the valid/ready rule: a transfer happens at a rising edge where both
are 1, and a source keeps valid and its data stable until then.

Top ports
---------

Lookup ports, west edge
~~~~~~~~~~~~~~~~~~~~~~~

The RX port has the prefix ``rx_`` and the TX port ``tx_``. They are identical.

==================== ===== ====== =====================================================
port                 dir   bits   meaning
==================== ===== ====== =====================================================
``*_req_valid``      in    1      request present
``*_req_ready``      out   1      request taken at this edge; from a flop
``*_req_va``         in    36     VA[47:12]
``*_req_pasid``      in    20     PASID
``*_req_fn``         in    7      PCIe function
``*_req_acc``        in    2      0 read, 1 write, 2 execute, 3 atomic
``*_req_tag``        in    15     returned with the response
``*_rsp_valid``      out   1      response present; from a flop
``*_rsp_ready``      in    1      response taken at this edge
``*_rsp_pa``         out   40     PA[51:12] of the translated 4 KB page; 0 unless hit
``*_rsp_perm``       out   6      permissions of the matching entry; 0 with no match
``*_rsp_size``       out   2      0 4 KB, 1 2 MB, 2 1 GB; 0 with no match
``*_rsp_hit``        out   1      a matching entry allows the access
``*_rsp_tag``        out   15     the request's tag
==================== ===== ====== =====================================================

The request is 80 bits and the response 64. Responses come in request order
on each port. Without contention a response is valid from the sixth rising
edge after the edge at which its request was taken. ``*_req_ready`` falls for a cycle or two when
the other port wants the same slice or while a slice asks for idle cycles, and
stays 0 for as long as the port has no free response slot, which is as long as
``*_rsp_ready`` is held low once the FIFO is full. It is 0 throughout a core
reset.

Fill port, east edge
~~~~~~~~~~~~~~~~~~~~

==================== ===== ====== =====================================================
port                 dir   bits   meaning
==================== ===== ====== =====================================================
``fill_valid``       in    1      fill present
``fill_ready``       out   1      fill taken at this edge; from a flop
``fill_va``          in    36     VA[47:12]; bits below the page size are ignored
``fill_pasid``       in    20
``fill_fn``          in    7
``fill_pa``          in    40     PA[51:12]; bits below the page size are ignored
``fill_perm``        in    6      read, write, execute, three attribute bits
``fill_size``        in    2      0 4 KB, 1 2 MB, 2 1 GB; 3 is dropped
``fill_rsvd``        in    17     reserved, ignored
==================== ===== ====== =====================================================

A fill has no completion. It is installed, or dropped and counted in
``FILLS_DROPPED``, within 2,400 cycles after the edge at which it is taken, at
any lookup load and with invalidations back to back.

Invalidation port, east edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ====== =====================================================
port                 dir   bits   meaning
==================== ===== ====== =====================================================
``inv_valid``        in    1      invalidation present
``inv_ready``        out   1      taken at this edge; from a flop; 0 while one is busy
``inv_op``           in    3      0 all, 1 function, 2 PASID, 3 range; 4 to 7 act as 0
``inv_va``           in    36     for op 3
``inv_range``        in    6      for op 3: 2^range pages, aligned
``inv_pasid``        in    20     for ops 2 and 3
``inv_fn``           in    7      for ops 1 to 3
``inv_tag``          in    8      returned with the completion
``inv_rsvd``         in    16     reserved, ignored
``inv_done_valid``   out   1      one-cycle completion pulse; from a flop
``inv_done_tag``     out   8      the completed invalidation's tag
==================== ===== ====== =====================================================

The invalidation is 96 bits. One invalidation is carried out at a time, and
``inv_ready`` stays 0 from the edge that takes one until the cycle after its
completion. At completion no entry that it matches remains, and every
response that such an entry gave before has been taken at its DMA port.
Completion comes within 1,024 cycles of acceptance at full lookup load, with
each DMA port's ``rsp_ready`` held at 1.

AHB-Lite port, north edge
~~~~~~~~~~~~~~~~~~~~~~~~~

A 32-bit AHB-Lite slave on ``clk_fab``: ``ahb_hsel``, ``ahb_haddr[11:0]``,
``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
``ahb_hready`` in, and ``ahb_hrdata[31:0]``, ``ahb_hreadyout`` and ``ahb_hresp``
out. Only word accesses (``hsize`` 2) to word-aligned addresses of a mapped
word are served. Any other size, a write to a read-only or unmapped word and a
read of an unmapped word end with the two-cycle ERROR response and change
nothing. The mapped words are those of the register table below, and only
``rw`` words take writes. Release 1.1 ended a write to a read-only or unmapped
word and a read of an unmapped word with OKAY, ignoring the write and
returning 0 for the read. Every access that is served inserts wait states
while it crosses to the core clock, and a refused one ends in the two cycles
of the ERROR response. Bursts are served as single transfers, so NONSEQ and SEQ are
taken alike, and IDLE and BUSY alike start nothing. Only ``htrans[1]`` is
therefore read.

Clocks, resets and test, north edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== ==============================================
port           dir   bits   meaning
============== ===== ====== ==============================================
``clk_core``   in    1      1.2 GHz core clock
``clk_fab``    in    1      500 MHz fabric clock, asynchronous
``rst_core_n`` in    1      core reset, active low, at least 16 cycles
``rst_fab_n``  in    1      AHB bus reset, active low, at least 16 cycles
``test_mode``  in    1      1 in scan test: reset synchronizers bypassed
``scan_en``    in    1      1 while scan chains shift
``scan_in``    in    16     chain inputs
``scan_out``   out   16     chain outputs
============== ===== ====== ==============================================

Scan test
~~~~~~~~~

In scan test both clocks run at a period of 10 ns. Each change of ``scan_en``
or ``test_mode`` must be launched by a rising edge of ``clk_core``, arriving
no earlier than that edge reaches the registers, and must then stay stable
for at least 10 ns before the next rising edge of either clock. At the slice
pins the bound is 12 core cycles (9.996 ns). A change between two edges of a
free-running 10 ns clock therefore needs a skipped clock pulse.
``rst_core_n`` must be held high while the chains shift. In capture,
``test_mode`` at 1 takes it straight to the core flops, so it then follows
the same rule as ``scan_en``.

Registers
---------

Byte addresses on ``ahb_haddr``. Event counters are 32 bits, wrap, and are
cleared by reset and by writing 1 to ``CTRL[1]``.

========== ================= ===== ========== ===============================================
address    name              type  reset      meaning
========== ================= ===== ========== ===============================================
0x000      CTRL              rw    0x1        [0] fill_enable: when 0, the fill unit drops
                                              each fill that it holds instead of sending it;
                                              [1] write 1 to clear the counters, reads 0;
                                              [31:2] read 0; writes to them are ignored
0x004      STATUS            ro    0x0        [0] an invalidation is in progress; [1] a fill
                                              is in the fill unit or a slice; [15:8]
                                              ``slot_req`` of slices 0 to 7
0x010      RX_LOOKUPS        ro    0          lookups taken on RX
0x014      TX_LOOKUPS        ro    0          lookups taken on TX
0x018      HITS              ro    0          responses with hit at 1, both ports
0x01C      MISSES            ro    0          responses with hit at 0, both ports
0x020      FILLS_WRITTEN     ro    0          fills installed in a slice
0x024      FILLS_DROPPED     ro    0          fills dropped in the fill unit or a slice
0x028      INVALIDATIONS     ro    0          invalidations completed
0x100+4k   WAYMASK k         rw    0xFFFFFFFF k from 0 to 15; bits [4j+3:4j] are the 4 KB way
                                              mask of function 8k+j
========== ================= ===== ========== ===============================================

Events are counted in the cycle they happen: lookups at acceptance,
responses when they enter the response FIFO, fills when a slice reports them
or the fill unit drops them, invalidations at completion.

Requests that meet
------------------

================================================ ===============================================
case                                             outcome
================================================ ===============================================
lookup and fill of one page                      The lookup hits if its slice S0 comes after
                                                 the fill's write, otherwise it misses. A lookup
                                                 taken after the fill may still miss, since the
                                                 port gives no fill completion; the order is
                                                 free.
two fills of one set                             Taken in order at the fill port and written in
                                                 that order. Two fills of one page leave the
                                                 second. Two of different pages leave both, or
                                                 the second and the victim bank's copy of the
                                                 first, by the replacement rule.
fill accepted before an invalidation that        Dropped or removed: never visible after the
covers it, in any cycle order                    completion.
fill accepted after the invalidation's           Installed, if it is taken after the
completion                                       completion pulse.
fill accepted while an invalidation is in        Dropped when the descriptor matches it,
progress                                         otherwise installed after the descriptor has
                                                 been sent.
lookup in flight at completion                   A response to a lookup that could read a
                                                 removed entry is taken at its port before the
                                                 completion pulse. A lookup taken after the
                                                 pulse misses on the removed entries.
lookup taken during an invalidation              Order free: it hits or misses.
AHB write of a way mask against a fill of that   A fill uses the mask as it stands in the
function                                         cycle after the fill is taken, or later while
                                                 an earlier fill waits in the fill unit, so one
                                                 taken after the write's OKAY uses the new mask.
AHB write of CTRL.fill_enable against a fill     A fill follows the value that fill_enable has
                                                 when the fill unit sends or drops it, which can
                                                 be long after the fill is taken. A fill taken
                                                 after the write's OKAY follows the new value.
RX and TX to one slice in one cycle              One waits a cycle. Each slice keeps its own
                                                 turn, which RX holds after reset and each
                                                 meeting on that slice passes to the other port.
rst_core_n in mid-transfer                       Every port's ready falls within 3 cycles of
                                                 the assertion edge, a response not yet taken is
                                                 lost, an invalidation in progress has no
                                                 completion, an AHB access ends with ERROR.
                                                 An access that begins within 2 core and 3
                                                 fabric cycles after ``rst_core_n`` rises can
                                                 still end with ERROR, while the fabric side
                                                 has not yet seen the reset end.
rst_fab_n in mid-transfer                        The AHB access ends; a write in flight may or
                                                 may not land. The DMA, fill and invalidation
                                                 ports are not touched.
access in the first cycle after a reset          A request presented in the first cycle after
                                                 ``rst_core_n`` rises is taken once ready rises,
                                                 within 4 cycles. An AHB transfer in the first
                                                 cycle after ``rst_fab_n`` rises is served.
================================================ ===============================================

Slice ports
-----------

All on ``clk_core``. Every input but the clock and scan ports is registered at
the pin and every output comes from a flop at the pin. The ``fl_`` and ``iv_``
fields are read in the cycle their valid or start bit is 1; the lookup fields
in the cycle their valid bit is 1.

==================== ===== ====== =====================================================
port                 dir   bits   meaning
==================== ===== ====== =====================================================
``clk_core``         in    1
``rst_n``            in    1      core reset, active low, registered by the top
``scan_en``          in    1
``test_mode``        in    1
``scan_in``          in    2
``scan_out``         out   2
``lka_valid``        in    1      RX lookup for this slice
``lka_va``           in    36
``lka_pasid``        in    20
``lka_fn``           in    7
``lka_acc``          in    2
``lkb_valid``        in    1      TX lookup for this slice
``lkb_va``           in    36
``lkb_pasid``        in    20
``lkb_fn``           in    7
``lkb_acc``          in    2
``fl_valid``         in    1      fill for this slice, one cycle
``fl_va``            in    36
``fl_pasid``         in    20
``fl_fn``            in    7
``fl_pa``            in    40
``fl_perm``          in    6
``fl_size``          in    2
``fl_mask``          in    4      4 KB way mask of ``fl_fn``
``iv_start``         in    1      walk start, one cycle
``iv_op``            in    3
``iv_va``            in    36
``iv_range``         in    6
``iv_pasid``         in    20
``iv_fn``            in    7
``rs_valid``         out   1      response present
``rs_port``          out   1      0 RX, 1 TX
``rs_pa``            out   40     all response fields are 0 when ``rs_valid`` is 0
``rs_perm``          out   6
``rs_size``          out   2
``rs_hit``           out   1
``st_slot_req``      out   1      level: the slice wants one cycle in three
``st_walk_done``     out   1      one-cycle pulse
``st_fill_done``     out   1      one-cycle pulse, once for each fill
``st_fill_drop``     out   1      with ``st_fill_done``: the fill installed nothing
==================== ===== ====== =====================================================

A lookup at the pins in cycle t gives ``rs_valid`` in cycle t+4. A fill or
``iv_start`` at the pins in cycle t can take S0 from cycle t+1. The top sends
a fill only after the previous fill's ``st_fill_done``, and ``iv_start`` only
when no walk is active and no fill is in the slice. ``rst_n`` is registered
at the pin like every other input: the slice is in reset from the cycle after
``rst_n`` is 0 at its pin, and takes ops that reach its pins from the cycle
after ``rst_n`` is 1 there. Its outputs are 0 from the second cycle after
``rst_n`` is 0 at its pin until ops taken after the reset reach them.
