.. ==========================================================================
.. interface.rst  Ports, registers and transfer rules
.. ==========================================================================

==========================================
Egress cell resequencer: interface
==========================================

This document gives every port and register of the two levels, the resequencer
top ``resequencer`` and the partition ``plane_slice``, with the rules of each
transfer. It is complete enough to verify the block from. The function behind
the ports is in the specification (:doc:`specification`). Times are in cycles of
``clk_core`` (1.0 GHz) unless another clock is named. ``SOURCES`` is the number
of sources tracked (section 1.3).

1. Top-level ports
==================

1.1 Clocks, resets and scan
---------------------------

The clock, reset and test ports are listed below.

============== ===== ====== ==========================================================
Port           Dir   Width  Description
============== ===== ====== ==========================================================
clk_core       in    1      Core clock, 1.0 GHz
rst_core_n     in    1      Core reset, active low, asserted asynchronously
clk_reg        in    1      Register clock, 100 MHz, asynchronous to ``clk_core``
rst_reg_n      in    1      Register reset, active low, asserted asynchronously
scan_en        in    1      Scan shift enable, low in functional mode
test_mode      in    1      Test mode, low in functional mode
scan_in        in    12     Scan chain inputs
scan_out       out   12     Scan chain outputs
============== ===== ====== ==========================================================

Chains 0 to 2 hold the top's core-domain flip-flops and chain 3 its
register-domain flip-flops. Chain 4 + k runs through chain k of the eight slices
in plane order, with a lockup latch at each slice's scan output. In shift mode
both clocks run at 200 MHz.

1.2 Plane links
---------------

Each plane delivers one 64-bit beat per cycle on its own link. Plane ``p`` uses
bit ``p`` of ``plane_valid`` and ``plane_sop`` and bits ``64p+63`` to ``64p`` of
``plane_data``. All three are sampled on the rising edge of ``clk_core``.

============== ===== ====== ==========================================================
Port           Dir   Width  Description
============== ===== ====== ==========================================================
plane_valid    in    8      Beat valid, one bit a plane
plane_sop      in    8      First beat of a cell, one bit a plane
plane_data     in    512    Beat data, 64 bits a plane
============== ===== ====== ==========================================================

A cell is eight beats with ``plane_valid`` high. The beats of one cell need not
be in consecutive cycles. ``plane_sop`` high with ``plane_valid`` starts a new
cell and discards a partial one. A beat with ``plane_valid`` high that is not the
first of a cell and follows no ``plane_sop`` is ignored. The cell format is
given in section 3.

1.3 Cell output and credit return
---------------------------------

The cell output and the credit return connect to the egress traffic manager.

============== ===== ====== ==========================================================
Port           Dir   Width  Description
============== ===== ====== ==========================================================
out_valid      out   1      A cell is on ``out_data`` in this cycle
out_data       out   512    The whole 64-byte cell, beat 0 in bits 511 to 448
out_source     out   6      Source of the cell, equal to the header's source field
out_lost       out   1      One or more cells of this source before this one are lost
credit_return  in    1      One credit returned in each cycle that it is high
============== ===== ====== ==========================================================

``out_source``, ``out_lost`` and ``out_data`` are zero when ``out_valid`` is low.
The traffic manager holds the credit limit of buffer places (register
``CREDIT_LIMIT``). Every cell sent takes one place, and each cycle with
``credit_return`` high frees one. The resequencer never sends a cell without a
credit, so the traffic manager never holds more cells than the limit.

A plane rejoins for a source after it recovers, and after a core reset if it was
failed or rejoining, or still marked for losses of the source, when the reset
began. It rejoins until the merge reaches the source's first cell stored on the
plane after the failure or reset, and in the rounds before that cell it is
skipped. A cell lost on a rejoining plane is flagged late: a cell that arrives
after the merge has passed over it is dropped as late, and its ``out_lost`` lands
on the first cell of the source picked after the slice has reported the drop. A
cell that never arrives is flagged on the first cell that the merge reads from
the plane after passing over it (specification, sections 6.6 and 6.7). Either
cell can come some cells after the gap, but it is never later than the next cell
of the source from the same plane. A source that resumes a plane after the merge
has passed over it gets one such flag with no cell lost for that plane. A plane
that is disabled is never a loss.

A plane that is not rejoining was never left by the source. When its slice
reports a cell ahead of the merge's position there, such as the first cell that
it stores after a reset, the cells of the source before it on the plane are lost,
and the merge skips the plane up to that cell at once, flagging each skip
(specification, section 6.6).

After a plane fails, each skip of it is flagged until the merge reaches the first
cell of the source stored after the plane's failover time, PLANE_TIMEOUT plus 64
cycles after the failure is declared. The merge cannot see when a source takes
the plane out of service, so a skip in a round that the source sent after it did
so, and before the failover time, is also flagged (specification, section 6.7).

``SOURCES`` is 48. A cell whose source field is ``SOURCES`` or more is
dropped at the slice and counted.

1.4 Register port
-----------------

The register port runs on ``clk_reg``.

============== ===== ====== ==========================================================
Port           Dir   Width  Description
============== ===== ====== ==========================================================
reg_req        in    1      Request, held high until ``reg_ack``
reg_write      in    1      1 for a write, 0 for a read
reg_addr       in    16     Word address
reg_wdata      in    32     Write data
reg_ack        out   1      Access done, high for one cycle
reg_rdata      out   32     Read data, valid in the cycle of ``reg_ack``
============== ===== ====== ==========================================================

A host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable, and holds all four until it sees ``reg_ack``. ``reg_ack`` is high for
exactly one ``clk_reg`` cycle. The host then drops ``reg_req``, and the port
takes no new request until it has seen ``reg_req`` low for at least one cycle.
``reg_rdata`` is zero for a write and holds its value until the next
``reg_ack``.

A register in the core domain (section 2.2) is read through a handshake across
the clock domains, so its ``reg_ack`` comes between 6 and 20 ``clk_reg`` cycles
after ``reg_req``. For a register of the register domain, ``reg_ack`` rises at
the ``clk_reg`` edge after the one that first samples ``reg_req`` high. Writes to
RO registers and accesses to addresses outside the map are acknowledged like a
register of the register domain. An access to an address that is not in the map
reads zero and changes nothing. A read of a core-domain register is not answered
while the core is in reset, and completes after the core leaves reset. A read
that the core answered before its reset took effect can still be acknowledged
during the reset, with the value from before it.

1.5 Reset of one domain alone
-----------------------------

The two resets are independent. Their effects are listed below.

================================ ==================================================
Event                            Outcome
================================ ==================================================
``rst_core_n`` low alone         Every buffer, queue, pick pipeline and counter of the
                                 core is cleared, and ``out_valid`` is held low. Cells
                                 on the plane links are ignored. The credit counter and
                                 the credit limit applied to it are kept, and
                                 ``credit_return`` is still counted. Every pick in
                                 flight whose cell has not reached ``out_valid`` gives
                                 its credit back. Every source becomes unsynchronized.
                                 A plane that was failed or rejoining for a source, or
                                 marked for its losses, rejoins for it, so a plane that
                                 the source has taken out of service is skipped. Only
                                 both resets together clear these marks.
After ``rst_core_n`` rises       The register domain sends all settings again. Picks
                                 resume only when the settings have been applied in the
                                 core. Core-domain reads wait until then. Plane link
                                 beats are first sampled at the sixth ``clk_core`` edge
                                 after ``rst_core_n`` rises.
``rst_reg_n`` low alone          The settings return to their defaults. The register
                                 reset takes effect at the third ``clk_reg`` edge after
                                 ``rst_reg_n`` falls. An access that completes at one of
                                 the two edges before is still acknowledged, and any
                                 other is abandoned without ``reg_ack``. The core keeps
                                 the settings last applied, and traffic goes on.
After ``rst_reg_n`` rises        The default settings are sent to the core and applied
                                 there, which may change the credit counter by the
                                 difference of the limits. ``reg_req`` is first sampled
                                 at the fifth ``clk_reg`` edge after ``rst_reg_n`` rises.
Both low together                As each alone, and the credit counter and applied limit
                                 are set to the default limit (32). Both pins are held
                                 low together for at least three ``clk_reg`` cycles.
================================ ==================================================

2. Registers
============

2.1 Map
-------

Addresses are word addresses on ``reg_addr``. The map is listed below. RW
registers live in the register domain and are applied in the core through a
handshake (section 2.3). RO registers live in the core domain, except where
noted.

=============== ============================ ==== ========= ======================================================
Address         Name                         Type Reset     Fields
=============== ============================ ==== ========= ======================================================
0x0000          PLANE_ENABLE                 RW   0x0000FF  [7:0] plane ``p`` enabled when bit ``p`` is 1
0x0001          PLANE_TIMEOUT                RW   0x000800  [15:0] cycles without a good cell or keepalive before a
                                                            plane is failed; 0 never fails a plane
0x0002          RESEQ_TIMEOUT                RW   0x000040  [7:0] resequencing timeout in units of 16 cycles;
                                                            0 turns the forced skip off
0x0003          CREDIT_LIMIT                 RW   0x000020  [7:0] cells that the traffic manager can hold
0x0008          PLANE_STATUS                 RO   0         [7:0] failed planes, [15:8] enables applied in the core,
                                                            [16] settings applied and picks running
0x0009          CREDIT_STATUS                RO   --        [9:0] credits available, two's complement
0x0010 + p      DROP_COUNT[p]                RO   0         [31:0] cells dropped at plane ``p``, saturating
0x0100 + s      LOSS_COUNT[s]                RO   0         [31:0] cells of source ``s`` sent with ``out_lost``,
                                                            saturating
0x1000 + 128p   DESCRIPTOR[p][s]             RO   --        word ``w`` (0 or 1) of the descriptor of source ``s``
+ 2s + w                                                    in slice ``p``, bits ``32w+31`` to ``32w``
=============== ============================ ==== ========= ======================================================

Writes to RO registers and reads of unused bits give zero and change nothing.
The counters and status of the core are cleared by a core reset. DROP_COUNT
counts every cell that the slice discards for any reason listed in the
specification (CRC error, bad type or source, late, outside the round window,
not after the tail, buffer full, purged). LOSS_COUNT counts the cells of source
``s`` that left with ``out_lost`` high, so it counts gaps in the source's output,
not the number of cells missing in each gap.

The descriptor word is laid out as follows. It is the record of the queue
written on each enqueue and dequeue, and lags the queue by at most two cycles.

======== ============================================
Bits     Field
======== ============================================
63:56    Head cell address
55:48    Tail cell address
47:39    Depth, 0 to 256
38:29    Head round
28:19    Round of the last cell stored (tail round)
18       Queue valid
17       Source synchronized
16:0     Zero
======== ============================================

A descriptor of a source whose queue has not been written since the last core
reset reads as whatever the register file holds, because the register file is
not reset. Once written, every field is defined, except that the head round and
both addresses keep their last values, and mean nothing, while the queue is
empty (bit 18 low).

2.2 Where two requests meet
---------------------------

The cases in which two requests can meet on one register or resource, with the
outcome of each, are listed below.

=================================================== ================================================================
Case                                                Outcome
=================================================== ================================================================
Write of a setting while its previous value is      The newest value wins. Settings are sent as one bundle, so
still being sent to the core                        the core applies either the old bundle and then the new one,
                                                    or only the new one. It never applies a mix of fields.
Write of CREDIT_LIMIT while cells are in flight     The credit counter changes by new limit minus old limit in
                                                    the cycle that the core applies it. A counter that goes to
                                                    zero or below stops picks until enough credits return.
``credit_return`` in the cycle of a pick, a refund  All are added in that cycle: counter + return + refunds -
and a limit change                                  pick + limit difference.
Read of LOSS_COUNT[s] in the cycle that it          The read returns the value either before or after the
increments                                          increment. The order is free.
Read of DROP_COUNT[p] in the cycle that it          As above.
increments
Read of a DESCRIPTOR while the source is enqueued   The read returns the record before or after the update. The
or dequeued                                         order is free.
Two slices report an event for one source in the    Events are served one slice a cycle in a fixed order, so the
same round                                          first served takes effect and later ones see the source
                                                    synchronized (specification section 6.6).
Enqueue and dequeue of one source in one cycle      The dequeue is applied first. A cell that arrives as the
                                                    queue's last cell is dequeued becomes the new head.
Read of the cell buffer and the write phase of one  Cannot happen. The merge grants no read that would fall on
slice                                               the slice's write cycle (specification section 5.3).
``reg_req`` and ``rst_reg_n`` falling together      The request is acknowledged only if the access completes at
                                                    the first or second ``clk_reg`` edge after ``rst_reg_n``
                                                    falls (section 1.5). Otherwise the host must raise it again
                                                    after the reset.
Core-domain read during a core reset                A read that the core answered before its reset took effect
                                                    can still be acknowledged during the reset, with the value
                                                    from before it. Any other is not acknowledged until the core
                                                    leaves reset and the settings are applied, and reads the
                                                    value after reset.
=================================================== ================================================================

2.3 Crossing of the settings
----------------------------

The four RW registers form one 64-bit settings bundle. After any write to them,
and after each release of either reset, the register domain sends the bundle to
the core by a four-phase request and acknowledge. The bundle is held stable from
the request until its acknowledge is seen. A write that lands during a transfer
is sent in the next transfer. The core raises bit 16 of PLANE_STATUS, and
starts picking, when a bundle has been applied since the last core reset.

3. Cell format
==============

A cell is eight 64-bit beats. Beat 0 carries the header in its upper bits. The
fields are listed below. Bit numbers are those of the 512-bit cell as sent on
``out_data``, where beat ``b`` occupies bits ``511-64b`` to ``448-64b``.

=========== ============ ===================================================
Bits        Field        Meaning
=========== ============ ===================================================
511:508     Type         0 data cell, 1 keepalive, others invalid
507:502     Source       Source line card, 0 to ``SOURCES`` - 1
501:492     Round        Round number, counted modulo 1024
491:32      Payload      Not interpreted
31:0        CRC          CRC-32 of bits 511 to 32
=========== ============ ===================================================

The CRC is CRC-32/MPEG-2: polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no
reflection and no final inversion, taken over the 480 bits from bit 511 down to
bit 32, most significant bit first. A cell with the wrong CRC or an invalid type
is dropped. A keepalive with the right CRC counts as link activity and is not
stored.

4. Partition ports
==================

``plane_slice`` is one of eight copies. Its ports are listed below. All are
synchronous to ``clk_core``.

================ ===== ======== ===========================================================
Port             Dir   Width    Description
================ ===== ======== ===========================================================
clk_core         in    1        Core clock
rst_core_n       in    1        Synchronous reset from the top, active low
plane_id         in    3        Plane number, tied at the top
scan_en          in    1        Scan shift enable
test_mode        in    1        Test mode
scan_in          in    8        Scan chain inputs
scan_out         out   8        Scan chain outputs
link_valid       in    1        Plane link beat valid
link_sop         in    1        Plane link first beat
link_data        in    64       Plane link beat data
cfg_timeout      in    16       Applied PLANE_TIMEOUT
phase            in    3        Write-phase count from the merge
req_valid        in    1        Read request for this plane
req_source       in    6        Source of the read request, shared by all slices
req_round        in    10       Round of the read request, shared by all slices
adv_valid        in    1        Advance broadcast valid
adv_source       in    6        Advanced source
adv_plane        in    3        New current plane of that source
adv_round        in    10       New current round of that source
sync_valid       in    1        Synchronization broadcast valid
sync_set         in    1        1 synchronizes the source at sync_plane and sync_round, 0 drops
                                its synchronization
sync_source      in    6        Source
sync_plane       in    3        New current plane of the source
sync_round       in    10       New current round of the source
desc_addr        in    7        Source (bits 6:1) and word (bit 0) of a descriptor read
desc_data        out   32       Descriptor word, two cycles after desc_addr
head_ready       out   SOURCES  Bit ``s`` is 1 when the head of source ``s`` can be read, and
                                0 while a late drop of ``s`` is owed or held in the event
                                register
rd_valid         out   1        rd_data holds a cell
rd_gap           out   1        A read request was answered without a cell
rd_data          out   512      Cell read, zero when rd_valid is low
evt_valid        out   1        An event is reported
evt_kind         out   2        0 resynchronization request, cell stored, or with evt_proof a
                                proof report; 1 request, cell dropped; 2 late cell dropped;
                                3 rejoin report, the head of the source after the plane's
                                failure or a core reset
evt_source       out   6        Source of the event
evt_round        out   10       Round of the cell, zero for a late drop of a purged head
evt_proof        out   1        The report names a cell stored at this write edge after a
                                failover broadcast and may serve as a failover proof; 0 for
                                every other event, an owed rejoin report included
link_failed      out   1        The plane link is failed
drop             out   1        One cycle for each cell dropped
================ ===== ======== ===========================================================

The timing of these ports relative to the pick is given in specification
section 7. Every output is driven straight from a flip-flop.
