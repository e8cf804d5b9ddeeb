====================
Market-VIU interface
====================

``viu_top`` has five interfaces: the rasterizer's quad port and the setup unit's port on the
west edge, four register-file ports on the south edge, and an AHB-Lite slave on the north
edge. Inside, each ``viu_cluster`` has a dispatch port, a request-grant port, a coefficient
port and its register-file port. The behavior behind the ports is given in the
specification (doc/spec.rst).

A valid/ready port transfers in a cycle in which both are high. The sender holds valid and
its data unchanged until the transfer, and ready may change in any cycle. Port budgets are
the external input or output delay in mode ``func``, counted from the mean clock arrival,
with a minimum delay of 0. In mode ``shift`` each port has a budget of 4.0 ns of the
10 ns period.


Top ports
=========

``N`` is 0 to 3, one register-file port for each cluster.

==================== === ===== ===== ======== ==================================================
Port                 Dir Width Clock Budget   Meaning
==================== === ===== ===== ======== ==================================================
``clk``              in  1                    core clock, 1.0 GHz
``rst_n``            in  1     clk   500 ps   core reset, active low, asynchronous at the pin
``quad_valid``       in  1     clk   450 ps   a quad is on ``quad_data``
``quad_ready``       out 1     clk   450 ps   the quad is taken, from a register
``quad_data``        in  64    clk   450 ps   quad word
``setup_valid``      in  1     clk   400 ps   a setup beat is on ``setup_data``
``setup_ready``      out 1     clk   400 ps   the beat is taken, from a register
``setup_data``       in  128   clk   400 ps   setup beat
``setup_free_valid`` out 1     clk   400 ps   an ID is released in this cycle, without a ready
``setup_free_id``    out 6     clk   400 ps   the released ID
``rfN_valid``        out 1     clk   500 ps   a result beat is on ``rfN_*``
``rfN_ready``        in  1     clk   500 ps   the register file takes the beat
``rfN_data``         out 128   clk   500 ps   one vec4 of one pixel, component ``k`` at ``[32k+31:32k]``
``rfN_tag``          out 8     clk   500 ps   the quad's tag
``rfN_pixel``        out 2     clk   500 ps   pixel of the quad (0 to 3)
``rfN_attr``         out 2     clk   500 ps   attribute (0 to 3)
``rfN_last``         out 1     clk   500 ps   last beat of the quad
``hclk``             in  1                    fabric clock, 400 MHz, asynchronous to ``clk``
``hresetn``          in  1     hclk  1,100 ps fabric reset, active low, used directly as a synchronous reset
``hsel``             in  1     hclk  1,100 ps slave select
``haddr``            in  12    hclk  1,100 ps byte address, ``haddr[11:2]`` selects the register
``htrans``           in  2     hclk  1,100 ps transfer type
``hwrite``           in  1     hclk  1,100 ps write
``hsize``            in  3     hclk  1,100 ps ignored, every transfer is a word access
``hwdata``           in  32    hclk  1,100 ps write data
``hready``           in  1     hclk  1,100 ps the previous transfer on the bus has ended
``hreadyout``        out 1     hclk  1,100 ps the transfer ends in this cycle
``hrdata``           out 32    hclk  1,100 ps read data
``hresp``            out 1     hclk  1,100 ps 0 OKAY, 1 ERROR
``scan_en``          in  1     clk   4.0 ns   scan enable, low in ``func``, timed in ``shift`` against ``clk`` and ``hclk``
``scan_in``          in  12    clk   500 ps   chain inputs, unused until the chains are stitched
``scan_out``         out 12    clk   500 ps   chain outputs, tied low in the RTL
==================== === ===== ===== ======== ==================================================

Chains 0 to 10 shift on ``clk`` and chain 11 on ``hclk``. Chains ``2N`` and ``2N + 1`` pass
through cluster ``N``. Every output is driven from a register, at the top or inside a
cluster with top wiring only.

The control outputs take these values while a domain is in reset.

=============================================== ================ ===================
Output                                          Core reset       Fabric reset
=============================================== ================ ===================
``quad_ready``, ``setup_ready``                 0                unaffected
``setup_free_valid``, ``rfN_valid``             0                unaffected
``hreadyout``                                   unaffected       1
``hresp``                                       unaffected       0
=============================================== ================ ===================

A data output has a defined value only while its valid signal is high.


Cluster ports
=============

All cluster ports are on ``clk``. ``rst_n`` at the cluster is the top's pipelined reset, which
is synchronous. The cluster has the parameter ``LANES`` with its default from ``viu_pkg``, and
the top does not override it.

================== ===== ===== ======== =====================================================
Port               Dir   Width Budget   Meaning
================== ===== ===== ======== =====================================================
``clk``            in    1              core clock
``rst_n``          in    1     500 ps   synchronous reset, active low
``dsp_valid``      in    1     500 ps   a record beat is on ``dsp_data``, two consecutive cycles a record
``dsp_data``       in    96    500 ps   dispatch record, beat 0 then beat 1
``dsp_credit``     out   1     500 ps   one-cycle pulse for each freed queue entry, at most one a cycle
``req_valid``      out   1     880 ps   coefficient request, from a register
``req_addr``       out   8     880 ps   ``{prim_id, attr}``, from a register
``req_final``      out   1     880 ps   the request is for the quad's last attribute, from a register
``req_grant``      in    1     850 ps   the request is granted in this cycle
``coef_valid``     in    1     600 ps   a bank word is on ``coef_data``
``coef_data``      in    384   600 ps   bank word
``rf_valid``       out   1     550 ps   as ``rfN_valid``
``rf_ready``       in    1     550 ps   as ``rfN_ready``
``rf_data``        out   128   550 ps   as ``rfN_data``
``rf_tag``         out   8     550 ps   as ``rfN_tag``
``rf_pixel``       out   2     550 ps   as ``rfN_pixel``
``rf_attr``        out   2     550 ps   as ``rfN_attr``
``rf_last``        out   1     550 ps   as ``rfN_last``
``scan_en``        in    1     500 ps   scan enable, held low in ``func`` and timed in ``shift`` (4.0 ns)
``scan_in``        in    2     500 ps   chain inputs, unused in the RTL
``scan_out``       out   2     500 ps   chain outputs, tied low in the RTL
================== ===== ===== ======== =====================================================

While the cluster is in reset, ``req_valid``, ``dsp_credit`` and ``rf_valid`` are low.

Dispatch port
-------------

A record takes two consecutive cycles with ``dsp_valid`` high, beat 0 and then beat 1. There
is no ready signal. The top sends a record only while it holds a credit for the cluster, so
the queue always has room.

Request and coefficient ports
-----------------------------

A cluster raises ``req_valid`` only while one of its coefficient buffers is free to take the
word. The top answers on ``req_grant`` in the same cycle. While ``req_valid`` is high and
``req_grant`` is low the cluster holds ``req_valid``, ``req_addr`` and ``req_final``
unchanged. For a request granted in cycle ``t``, ``coef_valid`` is high in cycle ``t + 3``
for one cycle, with the word on ``coef_data``. The cluster takes it in that cycle
without a ready. The grant rule is the specification's (section Request-grant loop).


Formats
=======

Quad word
---------

=========== =============== ==========================================================
Bits        Field           Meaning
=========== =============== ==========================================================
``[5:0]``   ``prim_id``     primitive
``[16:6]``  ``quad_x``      quad column, pixels ``2*quad_x`` and ``2*quad_x + 1``
``[27:17]`` ``quad_y``      quad row
``[43:28]`` ``coverage``    bit ``4*pixel + sample``
``[47:44]`` ``sample_mask`` applies to all four pixels
``[49:48]`` ``location``    0 center, 1 centroid, 2 sample, 3 reserved
``[51:50]`` ``sample``      sample for location 2
``[53:52]`` ``attr_count``  attribute count minus one
``[61:54]`` ``tag``         returned on ``rfN_tag``
``[62]``    ``last``        last quad of the primitive
``[63]``    reserved        ignored
=========== =============== ==========================================================

Location 3 acts as center and sets ERROR bit 2. An ``attr_count`` that differs from the
header's sets ERROR bit 1, and the header's count is used. A quad whose ``coverage`` is
zero, whatever its mask, produces no output, but sets ERROR bits 1 and 2 as any quad does.

Setup packet
------------

A packet is a header beat followed by three beats (A, B, C) for each attribute ``k`` from 0 to
``attr_count``, so it is ``1 + 3N`` beats for ``N`` attributes. ``setup_valid`` may fall
between beats.

Header beat:

============= ================ ===================================================
Bits          Field            Meaning
============= ================ ===================================================
``[31:0]``    ``aq``           1/w plane, x coefficient
``[63:32]``   ``bq``           1/w plane, y coefficient
``[95:64]``   ``cq``           1/w plane, constant
``[101:96]``  ``prim_id``      primitive
``[103:102]`` ``attr_count``   attribute count minus one (1 to 4 attributes)
``[111:104]`` ``modes``        mode of attribute ``k`` at ``[105+2k:104+2k]``
``[113:112]`` ``provoking``    provoking vertex, stored and not used by the arithmetic
``[127:114]`` reserved         sent as zero, ignored
============= ================ ===================================================

Modes are 0 smooth, 1 no-perspective, 2 flat and 3 flat.

Attribute beats A, B and C carry the a, b and c coefficients of the attribute's four
components, component ``j`` at ``[32j+31:32j]``.

Bank word and header word
-------------------------

An attribute is stored as one 384-bit bank word in bank ``prim_id[1:0]`` at word
``{prim_id[5:2], k}``.

=============== ========================================================================
Bits            Contents
=============== ========================================================================
``[127:0]``     a of components 0 to 3, component ``j`` at ``[32j+31:32j]``
``[255:128]``   b, in the same order
``[383:256]``   c, in the same order
=============== ========================================================================

The bank's low SRAM holds bits ``[255:0]`` and its high SRAM holds ``[383:256]`` in its bits
``[127:0]``, with the upper 128 bits written as zero. The header SRAM holds bits
``[113:0]`` of the header beat at word ``prim_id``.

Dispatch record
---------------

============ ======= ============== =========================================================
Beat         Bits    Field          Meaning
============ ======= ============== =========================================================
0            [5:0]   ``prim_id``    primitive
0            [7:6]   ``attr_count`` from the header
0            [15:8]  ``modes``      from the header
0            [23:16] ``tag``        from the quad
0            [34:24] ``quad_x``     from the quad
0            [45:35] ``quad_y``     from the quad
0            [48:46] point code     pixel 0
0            [51:49] point code     pixel 1
0            [54:52] point code     pixel 2
0            [57:55] point code     pixel 3
0            [89:58] ``w``          pixel 0
0            [95:90]                zero
1            [31:0]  ``w``          pixel 1
1            [63:32] ``w``          pixel 2
1            [95:64] ``w``          pixel 3
============ ======= ============== =========================================================

A point code is 3'b100 for the pixel center and 3'b0ss for sample ``ss``. The queue stores a
record as ``{beat 1, beat 0}`` in bits ``[191:0]`` of its word.

Result beats
------------

A quad with ``N`` attributes gives ``4N`` beats on the port of the cluster it was sent to, in
the order (attribute 0, pixel 0), (0, 1), (0, 2), (0, 3), (1, 0) and so on. Every beat
carries the quad's tag, and ``rfN_last`` is set on the final one. The beats of two quads
never interleave on a port, and a port carries its quads in the order they were accepted on
the quad port. Which port a quad goes to follows the dispatcher's round robin over the
clusters that have credits (specification, section Credits).

The output buffer holds two pixels of one attribute in a word, and a word leaves as soon as
it is complete. With ``rfN_ready`` high, the two beats of a word go in consecutive cycles,
and the word of pixels 2 and 3 of an attribute follows that of pixels 0 and 1 by at most
``8 / LANES`` cycles, the time the lanes take for two pixels.


AHB-Lite slave
==============

A transfer starts in a cycle with ``hsel``, ``hready`` and ``htrans[1]`` high (NONSEQ or SEQ).
IDLE and BUSY transfers get an OKAY response with no wait states. The register is chosen by
``haddr[11:2]``. ``haddr[1:0]`` and ``hsize`` are ignored, so a write of any size writes all
32 bits of ``hwdata`` and a read returns the whole word.

A fabric register responds with no wait states. A core-domain register holds ``hreadyout``
low until its handshake with the core completes, for at most 16 ``hclk`` cycles. While
FSTATUS.core_in_reset is set, a core-domain access, new or waiting, ends with the two-cycle
ERROR response (``hresp`` high with ``hreadyout`` low, then both high). It leaves no
effect, because the core reset clears the core-domain registers. No other access ends with
ERROR. An address without a register reads 0, ignores writes and
responds OKAY with no wait states.

Registers
---------

====== ============== ======== ====== =========== ===========================================
Offset Name           Domain   Access Reset       Fields
====== ============== ======== ====== =========== ===========================================
0x000  ID             fabric   RO     0x56495501  ``[31:0]`` identification, 0x56495502 in the metal
                                                  revision
0x004  CTRL           fabric   RW     0x00000000  ``[0] perf_enable``, ``[1] merge_disable`` in the
                                                  metal revision
0x008  FSTATUS        fabric   RO     core state  ``[0] core_in_reset``
0x00C  SCRATCH        fabric   RW     0x00000000  ``[31:0]`` free for software
0x010  STATUS         core     RO     0x00000080  ``[6:0] valid_count``, ``[7] idle``
0x014  ERROR          core     RW1C   0x00000000  ``[0] valid_id_header``, ``[1] attr_count_mismatch``,
                                                  ``[2] reserved_location``, ``[13:8] error_id``
0x018  QUAD_COUNT     core     RO     0x00000000  ``[31:0]`` quads taken on the quad port
0x01C  BEAT_COUNT     core     RO     0x00000000  ``[31:0]`` result beats sent on all four ports
0x020  REFUSE_COUNT   core     RO     0x00000000  ``[31:0]`` refused requests
0x024  MERGE_COUNT    core     RO     0x00000000  ``[31:0]`` merged grants
====== ============== ======== ====== =========== ===========================================

Bits not listed read 0 and ignore writes. A write to an RO register is ignored. In ERROR,
writing 1 to bit 0, 1 or 2 clears it, and ``error_id`` is read only.

``perf_enable``
   The four counters count while it is 1. It reaches the core through a synchronizer, so
   counts are exact only when no traffic passes within three ``clk`` cycles of the write.

``core_in_reset``
   The core's reset flag, set while the core is in reset and for the stretch and
   synchronizer delay after. ``hresetn`` does not reset it, so from the first cycle after
   ``hresetn`` it shows the core's state.

``valid_count``
   The number of valid primitives, 0 to 64.

``idle``
   No quad is held in the dispatcher, a queue, a lane or an output buffer, and no primitive
   is valid.

``valid_id_header``
   A header beat came for a valid ID. ``error_id`` holds that ID, from the error that set
   the bit, and is meaningful only while the bit is set.

``attr_count_mismatch``
   A quad's ``attr_count`` differed from its header's.

``reserved_location``
   A quad had location 3.

QUAD_COUNT, BEAT_COUNT, REFUSE_COUNT, MERGE_COUNT
   The counters are 32 bits, wrap to 0 and are cleared only by a core reset. REFUSE_COUNT
   adds one for each cluster whose request is refused in a cycle. MERGE_COUNT adds one for
   each cluster granted in a cycle beyond the winner of its bank.


Conflicts
=========

Where two requests meet on one address or resource, the outcome is as follows. For the
revision with starvation priority the arbitration cases are given in section Revision with
starvation priority.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Several clusters request the same bank word in one cycle
     - All are granted, one read serves them, and each sees the word on its ``coef_data`` in
       ``t + 3``.
   * - Several clusters request different words of one bank
     - The first from the bank's round-robin pointer is granted, together with any cluster on
       the same word. The others are refused and hold their requests.
   * - Requests to different banks
     - Independent, up to four reads a cycle.
   * - A setup write and reads of its bank
     - Reads go first. The write takes the bank in the first cycle without a granted read
       there, and in its fifth cycle of waiting it blocks all grants to the bank for that
       cycle.
   * - A quad for a primitive that is not yet valid
     - The quad waits, and the quads behind it wait too. It proceeds once the last attribute
       word is written.
   * - Release of an ID and its reuse
     - A header beat for the ID is taken as a new primitive from the cycle its release appears
       on ``setup_free_*``. A header for a valid ID is discarded with ERROR bit 0. A header for
       an ID that is released internally but not yet sent on ``setup_free_*`` is a protocol
       violation and its outcome is not defined.
   * - Several primitives released in one cycle
     - All are queued in the release mask and sent one a cycle, lowest ID first.
   * - Four final requests to four banks granted in one cycle
     - Each decrements its primitive's counter in that cycle, four for one primitive if need
       be.
   * - A credit return and a dispatch to the same cluster in one cycle
     - Both are counted and the credit count is unchanged. A returned credit can be used from
       the next cycle.
   * - An AHB access to a core-domain register during a core reset
     - ERROR, and the request is dropped. Fabric registers answer OKAY.
   * - ``hresetn`` during a waiting core-domain access
     - The access is abandoned. A write may or may not have taken effect, and the testbench
       must accept both, but never a part of it. The next core-domain access waits for the
       old handshake to drain and returns its own data.
   * - A W1C write to ERROR and a new error of the same bit in one cycle
     - The bit stays set, and ``error_id`` takes the new error's ID.
   * - A header SRAM write and a dispatcher read in one cycle
     - The write goes first and the read follows in the next cycle. They never meet on one
       word, because a header is written only for an ID that is not valid and read only for
       one that is.
   * - An output-buffer read and write in one cycle
     - The order is free. A beat is read only after its word is written, so the port sees at
       most a gap in ``rfN_valid`` between words and no change of data or order.


Revision with starvation priority
=================================

The revision with starvation priority has the same ports, widths and budgets. With the
frozen clusters it behaves exactly as the base revision at every port of ``viu_top``, cycle
by cycle, ``setup_ready``, the result ports and the registers included. A cluster holds
``req_valid`` low for at least one cycle after every grant, and under that condition a
cluster refused three cycles in a row is always the round-robin winner in the next cycle, so
the priority never changes a grant (specification, section Starvation priority). At the top
both revisions therefore refuse a held request at most three cycles in a row, and a setup
word is written at the latest in its fifth cycle of waiting, so ``setup_ready`` stays low
for at most five cycles after a C beat. Every bench run must pass on both revisions,
unchanged.

The rest of this section gives the arbiter's rule at its own ports, where a requester may
raise a new request in the cycle after its grant. There the revision differs from the base
in the grants and in how long a setup word can wait. A cluster is starved when its refusal
counter reads 3, after three cycles in a row with ``req_valid`` high and ``req_grant`` low.
A setup word is written at the latest in its sixth cycle of waiting, so ``setup_ready``,
which rises in the cycle after the write, could stay low for six cycles after a C beat. A
held request is refused at most six cycles in a row, and at most two clusters are starved on
one bank at once. These figures, and cases 3, 4, 8 and 9 below, are reached only at the
arbiter's own ports and never at the ports of ``viu_top``.

Where requests meet on one bank, the outcome is as follows. Cases 1 to 6 have no write in
its fifth or sixth cycle of waiting at the bank, and there a waiting write takes the bank
only in a cycle without a read, as in the base revision. A refused cluster's counter counts
up and stays at 3 once it is there.

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 18 16

   * - Case
     - Granted
     - Pointer
     - Counters
     - Setup write
   * - 1. No starved cluster on the bank
     - As in the base revision, the first candidate from the pointer and every candidate on
       its word.
     - Winner plus one.
     - Granted ones 0, refused ones up by one.
     - Waits.
   * - 2. One starved cluster, and clusters that are not starved on other words
     - The starved cluster, ahead of the pointer.
     - Starved winner plus one.
     - Winner 0, the others up by one.
     - Waits.
   * - 3. Two, three or four starved clusters on different words
     - The first starved cluster from the pointer. The others are refused and keep their
       priority in the next cycles.
     - Winner plus one.
     - Winner 0, the other starved ones stay at 3.
     - Waits.
   * - 4. Several starved clusters on the word of the first starved cluster from the pointer
     - All of them in one read, with every other candidate on that word.
     - That first starved cluster plus one.
     - All granted ones 0.
     - Waits.
   * - 5. A starved winner with clusters that are not starved on its word
     - All of them in one read.
     - Starved winner plus one.
     - All granted ones 0.
     - Waits.
   * - 6. Starved clusters on different banks
     - Each bank by itself. A starved cluster wins its bank unless another starved cluster is
       ahead of it there.
     - Each bank's moves past its own winner.
     - As in cases 2 to 5, for each bank.
     - Waits.
   * - 7. A write in its fifth cycle of waiting, no starved cluster on the bank
     - None at the bank.
     - Unchanged.
     - Every requester of the bank up by one.
     - Takes the bank, as in the base revision.
   * - 8. A write in its fifth cycle of waiting, and one or more starved clusters on the bank
     - As in cases 2 to 5. Clusters that are not starved are granted only on the winner's
       word.
     - Winner plus one.
     - As in cases 2 to 5.
     - Put off to the next cycle. ``setup_ready`` stays low if the next beat is an A beat.
   * - 9. The write put off in the cycle before, in its sixth cycle of waiting
     - None at the bank, starved clusters included.
     - Unchanged.
     - Starved ones stay at 3, the others up by one.
     - Takes the bank. ``setup_ready`` rises in the next cycle if it was low.
   * - 10. A write in its fifth or sixth cycle of waiting at another bank
     - No effect on this bank.
     - No effect.
     - No effect.
     - Blocks its own bank only.
   * - 11. A core reset while counters are set
     - None, because ``req_valid`` is low during the reset.
     - 0 on every bank.
     - 0 for every cluster.
     - A waiting write, put off or not, is lost with the primitive store's contents.
   * - 12. A request in the first cycle after a core reset ends
     - As in the base revision, scanning from cluster 0.
     - Winner plus one.
     - Refused ones 1. No cluster is starved before its fourth cycle of requesting.
     - No write waits, because the setup port was in reset too.
