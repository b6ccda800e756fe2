======================
Backstay-MMU Interface
======================

This is what the testbench sees at the pins of ``backstay_mmu``.
Every rule here can be checked from the ports and the registers alone.
Sizes and internal rules are in Backstay-MMU Specification.

Ports
=====

Binning write ports
-------------------

There are four ports, P = 0 to 3, on the core clock.

==============  ===  =====  ====================================
signal          dir  width  meaning
==============  ===  =====  ====================================
``binP_valid``  in   1      a write is presented
``binP_ready``  out  1      from a flop
``binP_addr``   in   40     virtual address, bits [3:0] ignored
``binP_data``   in   128    write data, byte i on bits [8i+7:8i]
``binP_strb``   in   16     byte enables
==============  ===  =====  ====================================

* A write is accepted at an edge at which valid and ready are both high.
* Ready may fall at any edge without a handshake. Valid, once high, must stay high with its payload stable until accepted.
* A write whose page misses the micro-TLB drops ready at the same edge at which it is accepted. Ready stays low until that write has issued, been appended or been discarded.
* A lane keeps ready low while its replay FIFO holds more than 59 writes, which leaves room for the writes in its pipeline. A port that writes only to pages whose walks wait therefore has 60 or 61 writes accepted before ready stays low, also for a write that would issue directly.
* A write with ``binP_strb`` all zero is translated and issued like any other.

AXI4 write managers
-------------------

There are four managers, P = 0 to 3, on the core clock.
Manager P carries the writes of port P only.

===================  ===  =====  =========================================
signal               dir  width  meaning
===================  ===  =====  =========================================
``axi_wrP_awvalid``  out  1
``axi_wrP_awready``  in   1
``axi_wrP_awaddr``   out  40     physical address, bits [3:0] are 0
``axi_wrP_wvalid``   out  1
``axi_wrP_wready``   in   1
``axi_wrP_wdata``    out  128
``axi_wrP_wstrb``    out  16     ``binP_strb`` of the write
``axi_wrP_wlast``    out  1      constant 1
``axi_wrP_bvalid``   in   1
``axi_wrP_bready``   out  1
``axi_wrP_bresp``    in   2      OKAY (0) or an error (SLVERR 2, DECERR 3)
===================  ===  =====  =========================================

* Every write is a single-beat INCR burst of 16 bytes with AWID 0. The signals left out take their AXI4 defaults (ID 0, LEN 0, SIZE 16 bytes, BURST INCR, LOCK, CACHE, PROT, QOS and REGION 0).
* AW and W of a write are presented at the same edge, and the next write is presented only once both have completed. The two handshakes are independent, so either channel may complete up to one write ahead of the other. Their order across writes is the order of issue.
* A manager takes at most 16 writes from its lane whose B has not arrived, counting those still in its pin stages. It therefore never has more than 16 writes whose AW handshake is done and whose B has not arrived, and at 16 it takes no further write until a B arrives.
* BREADY is high whenever the core is out of reset.
* A response other than OKAY is counted and its address recorded (section Register map).

AXI4 walk manager
-----------------

This manager carries walk reads, entry writes and pool refills, 64 bits wide, on the core clock.

==================  ===  =====  =================================================
signal              dir  width  meaning
==================  ===  =====  =================================================
``axi_pt_arvalid``  out  1
``axi_pt_arready``  in   1
``axi_pt_araddr``   out  40     8-byte aligned
``axi_pt_arid``     out  6      6'h20 for a refill, else {1'b0, miss-queue index}
``axi_pt_rvalid``   in   1
``axi_pt_rready``   out  1
``axi_pt_rdata``    in   64
``axi_pt_rresp``    in   2
``axi_pt_rid``      in   6      must equal the ARID of the read answered
``axi_pt_awvalid``  out  1
``axi_pt_awready``  in   1
``axi_pt_awaddr``   out  40     8-byte aligned level-2 entry address
``axi_pt_wvalid``   out  1
``axi_pt_wready``   in   1
``axi_pt_wdata``    out  64     ``{24'h0, ppn, 13'h0, 1'b1}``
``axi_pt_wstrb``    out  8      constant 8'hFF
``axi_pt_wlast``    out  1      constant 1
``axi_pt_bvalid``   in   1
``axi_pt_bready``   out  1
``axi_pt_bresp``    in   2
==================  ===  =====  =================================================

* Reads and writes are single beats of 8 bytes (SIZE 8 bytes, LEN 0). AWID is 0 and RLAST is not used.
* Reads with different IDs may be answered in any order. At most one read per ID is outstanding, and a new read with an ID is presented only after the edge of the R handshake that ended the previous read with that ID.
* RREADY and BREADY are high whenever the core is out of reset.

AHB-Lite subordinate
--------------------

The subordinate runs on the fabric clock.

=================  ===  =====  ===================================
signal             dir  width  meaning
=================  ===  =====  ===================================
``ahb_hsel``       in   1
``ahb_haddr``      in   12     byte address, bits [1:0] must be 0
``ahb_htrans``     in   2      IDLE and BUSY give a zero-wait OKAY
``ahb_hwrite``     in   1
``ahb_hsize``      in   3      only word (2) is accepted
``ahb_hwdata``     in   32
``ahb_hready``     in   1
``ahb_hreadyout``  out  1
``ahb_hresp``      out  1
``ahb_hrdata``     out  32
``fault_irq``      out  1      level, fabric clock
=================  ===  =====  ===================================

* NONSEQ and SEQ transfers are treated alike, one register access each.
* A transfer with HSIZE other than word, with HADDR[1:0] not zero, or any transfer while the fabric side sees the core in reset, ends with the two-cycle ERROR response and has no effect.
* Unmapped offsets read 0 and ignore writes with OKAY. Writes to read-only registers are ignored with OKAY.
* A transfer holds HREADYOUT low for at most 12 fabric cycles. This covers the case in which the handshake of the previous transfer is still returning.

Clocks, resets and scan
-----------------------

================  ===  =====  ==================================================
signal            dir  width  meaning
================  ===  =====  ==================================================
``core_clk``      in   1      1.0718 ns, 10 ns in shift
``fabric_clk``    in   1      5.0 ns, 10 ns in shift
``core_rst_n``    in   1      active low, asynchronous, at least 3 core cycles
``fabric_rst_n``  in   1      active low, asynchronous, at least 3 fabric cycles
``scan_en``       in   1      0 in functional mode
``scan_in``       in   8
``scan_out``      out  8      0 in RTL, chains stitched in layout
================  ===  =====  ==================================================

Translation
===========

A write to heap h, page p of a heap that is enabled, with p below the heap's limit, is issued to ``{ppn, addr[13:4], 4'h0}``.
The PPN is the one in the level-2 entry, or a page granted from the pool and written into the level-2 entry with the present bit.
Every other write is discarded and counted, as listed in section Faults.

The level-1 entry is read at ``{root, 14'h0} + 8 * addr[35:25]`` and the level-2 entry at ``{l1[39:14], 14'h0} + 8 * addr[24:14]``.
The block writes only level-2 entries that it read as not present.
At most 24 pages can have a miss outstanding at once (the miss queue). A write that misses a further page holds its port with ready low until an entry frees.

Grants come from the free stack, which is refilled from the pool ring.
The ring word at ``{POOL_BASE, 3'h0} + 8 * consumer`` holds two PPNs in bits [25:0] and [57:32].
The last PPN pushed is the first granted, and a word's bits [57:32] are pushed after its bits [25:0].
When several entries wait for a page, the order in which they are served is free.

Latency and throughput
======================

Edge 0 is the handshake edge on ``binP_``.
Latency is counted to the edge from which AWVALID is high, with AWREADY and WREADY held high and fewer than 16 writes awaiting B on the port's manager (at 16 it takes no write).

=======================================  ========
write                                    at most
=======================================  ========
micro-TLB hit                            4 cycles
L2 hit, any contention from other ports  8 cycles
=======================================  ========

The bounds apply to every write that issues directly, in both revisions.
A replayed write has no bound.
Ready is low while a port drains, and a write is never accepted into a lane that is about to drain.

With every write hitting its micro-TLB and every subordinate ready, each port accepts and issues one write per cycle.
That is 4 x 16 bytes at 933 MHz, or 59.7 GB/s.
A write that misses the micro-TLB costs its port the cycles until it issues, because ready is low meanwhile.

Ordering
========

* Writes of one port to one page are issued on that port's manager in the order of acceptance, less those discarded.
* Writes of one port to different pages may be issued in any order, because a replay can be overtaken by a later direct write.
* Writes of different ports have no order between them.

Where requests meet
===================

===================================================  =========================================================================
meeting                                              outcome
===================================================  =========================================================================
one fresh page from two ports, any offset            one grant, one entry write; both writes issue to the granted page, order
                                                     between the ports free
one address twice from one port                      both issue in acceptance order, so the later bytes stay in memory
one address from two ports                           both issue, the bytes in memory are either port's (order free)
L2 fill against lookup of the same page              the lookup hits or merges with the live entry, so the page keeps
                                                     exactly one PPN
L2 fill against lookups of other pages, one bank     A0: the fill wins. B0: see section Revisions
append against drain                                 no append during a drain; the write waits with ready low and is
                                                     decided after the drain
write held by a full miss queue against a drain      the drain runs first; the write is allocated or merged afterwards
heap register write against a walk                   HEAP_ROOT and HEAP_LIMIT change only while the heap is disabled and
                                                     no enable is pending, and a disabled heap issues no new walk read
disable against traffic                              writes accepted after the disabling AHB write completes are discarded;
                                                     writes accepted before it issue or are discarded (free); no page that a
                                                     table maps returns to the pool
enable against traffic                               writes to the heap are discarded until HEAP_CONTROL shows it enabled;
                                                     every port's ready is low during the sweep
fault and IRQ_STATUS or FAULT_INFO clear, one cycle  the new fault wins: the bit stays set and the record holds the new fault
two faults in one cycle, record free                 the walker's fault is recorded, else the lowest port's
two data-write errors in one cycle, record free      the lowest manager's address is recorded, and both are counted
counter increment and counter clear, one cycle       the counter holds that cycle's increments
write to a page against its walk's fault             a write waiting on the walk is discarded; one accepted less than 5
                                                     cycles after the fault sets IRQ_STATUS is discarded or walks again
                                                     (free); later writes walk again
POOL_PRODUCER write against a refill                 a refill never reads past the producer value it last saw; whether the new
                                                     words are granted before or after a given grant is free
POOL_CONTROL stop against a refill read              no new read is issued; the stop takes effect (STATUS pool stopped, the
                                                     RW-stopped writes) once the read in flight has been pushed or has failed
register read against an event                       the value before or after the event (free)
===================================================  =========================================================================

Faults
======

A fault record holds the first fault since FAULT_INFO was last written.

=====  =================================  ============================  =========
cause  event                              address recorded              write
=====  =================================  ============================  =========
1      level-1 entry not present          ``{key, 14'h0}``              discarded
2      page at or beyond HEAP_LIMIT       ``{key, 14'h0}``              discarded
3      error response on a walk read      ``{key, 14'h0}``              discarded
4      error response on the entry write  ``{key, 14'h0}``              discarded
5      miss in a heap in its error state  ``{key, 14'h0}``              discarded
6      write to a disabled heap           the write's address, [3:0] 0  discarded
=====  =================================  ============================  =========

* Every write that matched a faulted entry is discarded and counted in DISCARD_COUNT, a micro-TLB hit too, and so is every write to a disabled heap.
* A write whose heap is disabled at its decision is cause 6, whatever else applies. A disable that meets a live entry wins over the entry's other causes and is not recorded.
* When a miss meets both, the heap error state (cause 5) wins over the limit (cause 2).
* Cause 4 returns the granted page to the free stack and puts the heap into its error state. Later misses in that heap fault with cause 5 without a walk, and hits of pages translated before still issue.
* Entries faulted by a disable are not recorded and raise no interrupt. Their writes are discarded and counted.
* A fault of a given page is not deduplicated: every later miss to it walks again and records again if the record is free. A write accepted 5 or more core cycles after the edge at which the fault sets IRQ_STATUS misses and walks again, however long another port's replays keep the faulted entry live; a write accepted earlier, or waiting on the failed walk, may be discarded with the fault.

Register map
============

Registers are 32 bits at word offsets.
Fields not listed read 0 and ignore writes.
Every field resets to 0 on core reset unless the table says otherwise.

======  ===================  ===========  ======================================================================
offset  name                 access       fields
======  ===================  ===========  ======================================================================
0x000   REVISION             RO           [7:0] 0xA0 in A0, 0xB0 in B0 (reset value)
0x004   STATUS               RO           [0] idle, [1] sweep busy, [2] pool empty, [3] pool stopped (reset
                                          1), [4] pool error
0x008   IRQ_STATUS           RW1C         [0] fault, [1] pool empty, [2] data write error, [3] pool error
0x00C   IRQ_ENABLE           RW           same bits as IRQ_STATUS
0x010   FAULT_INFO           RO, W clr    [31] valid, [19:16] heap, [2:0] cause
0x014   FAULT_ADDR_LO        RO           [31:0] fault address [31:0]
0x018   FAULT_ADDR_HI        RO           [7:0] fault address [39:32]
0x01C   LIVE_HEAPS           RO           [15:0] bit h set while heap h has a live miss-queue entry
0x020   POOL_BASE_LO         RW stopped   [31:3] ring base [31:3]
0x024   POOL_BASE_HI         RW stopped   [7:0] ring base [39:32]
0x028   POOL_SIZE            RW stopped   [19:0] ring size in words
0x02C   POOL_PRODUCER        RW           [19:0] driver-owned producer index, kept below POOL_SIZE
0x030   POOL_CONSUMER        RO           [19:0] next word to read, kept while STATUS shows the pool stopped
0x034   POOL_CONTROL         RW           [0] run: 1 starts the pool and clears STATUS pool error, 0 stops it;
                                          reads 0 once a refill error has stopped the pool
0x038   FREE_COUNT           RO           [9:0] pages in the free stack
0x040   DISCARD_COUNT        RO, W clr    [31:0] discarded writes, wraps
0x044   DATA_ERROR_COUNT     RO, W clr    [31:0] error responses on the four write managers, wraps; a write also
                                          frees the address record, whose words keep their value until the next
                                          error
0x048   DATA_ERROR_ADDR_LO   RO           [31:0] first error address [31:0]
0x04C   DATA_ERROR_ADDR_HI   RO           [7:0] first error address [39:32]
0x050   AWAITING_B_0         RO           [6:0] writes of manager 0 whose AW handshake is done and whose B has
                                          not arrived
0x054   AWAITING_B_1         RO           as above, manager 1
0x058   AWAITING_B_2         RO           as above, manager 2
0x05C   AWAITING_B_3         RO           as above, manager 3
0x100   HEAP_ROOT (+16h)     RW disabled  [25:0] root PA[39:14] of heap h
0x104   HEAP_LIMIT (+16h)    RW disabled  [21:0] pages; a page index at or above it faults
0x108   HEAP_CONTROL (+16h)  RW           [0] enable, posted; [1] RO enable pending; [2] RO error state
======  ===================  ===========  ======================================================================

Access rules:

* RW1C: writing 1 clears a bit, writing 0 leaves it. An event in the same cycle as the clear wins.
* W clr: any write clears the register. A write to FAULT_INFO also clears both fault address words, so all three read 0.
* RW stopped: the write takes effect only while STATUS shows the pool stopped, otherwise it is ignored.
* STATUS pool stopped is 1 while POOL_CONTROL run is 0 and no refill read is in flight, so after a stop it rises once the read in flight has been pushed or has failed.
* RW disabled: the write takes effect only while the heap's enable and enable pending are both 0.
* HEAP_CONTROL enable: writing 1 to a disabled heap sets enable pending, and the enable takes effect at the end of the first sweep that starts while the enable is pending and the heap has no live entry; an enable cancelled and written again during that sweep keeps its place. Writing 1 to an enabled heap does nothing. Writing 0 disables the heap at once and cancels a pending enable. Bit 0 reads 1 only once the enable has taken effect.
* STATUS idle is 1 when no miss-queue entry is live, no lane holds a write or a replay, no write awaits B, no walk-manager transaction is outstanding, no enable is pending and no sweep runs.
* STATUS sweep busy is 1 from reset release, and from the cycle in which a pending enable finds its heap without a live entry, until the sweep ends.
* STATUS pool empty is 1 while an entry waits in GRANT with the free stack empty.
* POOL_CONSUMER advances when a word has been pushed and wraps at POOL_SIZE. It keeps its value while STATUS shows the pool stopped, except that a POOL_SIZE write at or below it sets it to 0. A restart, at the old base or a new one, reads from that value, so a restart after a refill error reads the failed word again. A driver that moves the ring waits for STATUS pool stopped, writes POOL_BASE and POOL_SIZE, and fills the ring from POOL_CONSUMER on.
* The pool error bit in STATUS is set by an error on a refill read and cleared by a write of 1 to POOL_CONTROL.

Interrupt
=========

IRQ_STATUS bits are set by these events, and each stays set until cleared.

===  ================  =====================================================
bit  name              set by
===  ================  =====================================================
0    fault             a recorded fault event, causes 1 to 6, whether or not
                       FAULT_INFO was free
1    pool empty        STATUS pool empty rising
2    data write error  a B response other than OKAY on any write manager
3    pool error        a refill read with an error response
===  ================  =====================================================

``fault_irq`` is high while any bit is set in both IRQ_STATUS and IRQ_ENABLE, synchronized to the fabric clock and driven from a flop.
It follows a change within 4 fabric cycles.
A fault lasting one core cycle sets the bit and so raises ``fault_irq``.

Revisions
=========

A0 and B0 have the same ports, the same register map and the same rules everywhere but in one place, the L2 fill against lookups.
REVISION reads 0xA0 in A0 and 0xB0 in B0.

The rule depends on a port's replay count, the number of its writes that have been appended for replay and have neither issued (AWVALID high) nor been discarded.
A port that accepts N writes to a page whose walk is held, and nothing else, holds N in its count once the last of them is appended, within 20 cycles of its acceptance.

The outcome when a fill is due in a bank in the same cycle as lookups to that bank:

=================================================  ==================================  ========================================
lookups in the cycle                               A0                                  B0
=================================================  ==================================  ========================================
none from a port with a replay count above 48      fill first, lookups wait a cycle    as A0
one or more from ports with a count above 48       fill first, lookups wait a cycle    one of those ports' lookups first (round
                                                                                       robin), the fill and every other lookup
                                                                                       wait a cycle
the fill has already lost four cycles              does not arise                      fill first, lookups wait a cycle
=================================================  ==================================  ========================================

* The count is taken one cycle before the arbitration. A port that has just reached 49 gains priority a cycle later, and a port at exactly 48 never has it.
* A fill in B0 is written at most four cycles after the cycle in which A0 would write it, so the replays of its page can issue up to four cycles later than in A0.
* The L2 hit bound of 8 cycles holds in both revisions, for ports with and without a backlog. In B0 a lookup from a port with a count above 48 is never delayed by a fill that has waited fewer than four cycles, so with no other port looking up the same bank it takes 4 cycles.
* A lookup of the page that a waiting fill will write misses, and the write replays or issues with the page's one PPN, as in A0. No write is lost or issued to another page.

Reset behaviour at the ports
============================

A reset pin must be held low for at least 3 cycles of its own clock.
Outputs keep their values for up to 3 cycles of their clock after the pin falls, and then take these values.

=============  ============================================================================================
port           during a core reset, and after it
=============  ============================================================================================
``binP_``      ready low from the third edge until the sweep after reset has ended (about 16 + 256
               core cycles after the pin rises); writes accepted in the 3-cycle lag are lost
``axi_wrP_``   AWVALID, WVALID and BREADY low; writes awaiting B are forgotten, because the fabric end
               shares ``core_rst_n``
``axi_pt_``    ARVALID, AWVALID, WVALID, RREADY and BREADY low; outstanding walks and refills are forgotten
``ahb_``       the subordinate keeps running and answers ERROR to every transfer until core-ready, which
               rises at the 25th core edge after the internal reset ends, has crossed its synchronizer (at
               most 13 fabric cycles after the pin rises); a transfer in flight when the core enters reset
               ends with ERROR
``fault_irq``  falls within 4 fabric cycles after the core's interrupt status clears
=============  ============================================================================================

=============  ============================================================================================
port           during a fabric reset, and after it
=============  ============================================================================================
``binP_``      unaffected; translation goes on
``axi_*``      unaffected
``ahb_``       HREADYOUT high and HRESP OKAY while the fabric internal reset is active; a transfer captured
               between the pin rising and the internal reset ending is held with HREADYOUT low and served
               afterwards; an access abandoned by the reset never completes a later one, and an abandoned
               write is either performed with its own data or not performed
``fault_irq``  low during reset, then follows the interrupt status again within 4 fabric cycles
=============  ============================================================================================

No port completes a transfer while the logic behind it is in reset.
The first access after each reset is served normally: the first ``binP_`` write at the first edge with ready high, and the first AHB transfer once HREADYOUT is high after the internal reset.
