==========================
Backstay-MMU Specification
==========================

Backstay-MMU is the memory management unit for the parameter buffer of our tile-based deferred GPU.
The binning stage writes primitive and vertex data into sparse parameter heaps in virtual memory.
The block translates those writes, grants physical pages on demand and issues the writes to the memory fabric.
The GPU places two instances, one per binning cluster, and each instance has its own heaps and its own page pool.

The block is one flat level, ``backstay_mmu``, in ASAP7.
Its core clock runs at 933 MHz (1.0718 ns) and its fabric clock at 200 MHz.
Revision A0 is the frozen design.
Revision B0 is derived from the routed A0 database by a functional ECO in the L2 bank arbiters.
Both revisions are signed off under the same limits.

What is seen at the ports and registers, with every ordering rule, is given in Backstay-MMU Interface.
This document covers the design behind it.

Addresses and page tables
=========================

A binning write is one 16-byte beat.
The virtual address splits as follows.

===========  ====================================
bits         use
===========  ====================================
``[39:36]``  heap
``[35:25]``  level-1 index
``[24:14]``  level-2 index
``[13:4]``   beat in the 16 KB page
``[3:0]``    ignored (AWADDR[3:0] is issued as 0)
===========  ====================================

The page key is ``addr[39:14]`` (26 bits, heap and page).
A physical address is ``{ppn[25:0], addr[13:0]}``.

Each heap has a two-level table of 64-bit entries.
The level-1 table sits at the heap root and the level-2 table at the address held in the level-1 entry.
Both tables hold 2,048 entries, so each fills exactly one page.
Entry bit 0 is present, bits [39:14] are the physical address of the next table or of the page, and every other bit is written as 0.

The driver allocates the level-2 tables when it sets a heap up.
A level-1 entry that is not present is a fault.
A level-2 entry that is not present is filled by a grant, which we write back with the present bit set.

Each of the 16 heaps has a root (PA[39:14]), a page limit and an enable.
A write to a page at or beyond the limit, or to a disabled heap, is discarded and recorded.

Units
=====

============  =====  =======================================================================  =============
unit          count  content                                                                  planned cells
============  =====  =======================================================================  =============
lane          4      input skid with registered ready, micro-TLB, decision stage,             4 x 7,000
                     replay references, replay FIFO, AXI4 write manager with pin stages
hub           1      miss queue (MQ_DEPTH = 24), pending check, allocation and merge,         10,000
                     PPN read ports
L2 bank       4      lookup arbiter, fill register, 2-way tag compare, crossbar slice         4 x 900
walker        1      walk contexts, walk cache, grant, entry write, free stack, refill        3,500
walk manager  1      64-bit AXI4 manager                                                      800
registers     1      heap table, pool registers, fault status, interrupt, sweep control       2,500
AHB side      1      AHB-Lite subordinate, register handshake, interrupt synchronizer         600
============  =====  =======================================================================  =============

The plan totals about 48,000 cells before hold repair and the clock tree.
MQ_DEPTH may be set from 24 to 48 after the first synthesis.

The first synthesis, at MQ_DEPTH = 32, gave 76,029 cells (18,120 flops, 432 clock gates).
A trial at MQ_DEPTH = 24 gave 68,898, so an entry costs about 890 cells, not the planned 350, because the walker keeps a context per entry and every lane a reference counter per entry.
We set MQ_DEPTH = 24, the setting nearest to 50,000, and the frozen netlist has 69,284 cells after synthesis.
The clock tree adds about 5,200 cells (about 4,200 clock and delay buffers, 876 gate clones and 128 ``scan_en`` group buffers in run R4a) and hold repair at most 4,000, so the routed database is planned at about 79,000 cells, about 58% over the requirement's 50,000.
An earlier plan counted 1,500 cells for the tree, which left out the builder's buffers below the taps.
Most of the excess is in the four 128-bit lanes, each holding about 2,800 flops: two skid entries, the decision stage, the drain's held word, the two-entry AXI pin stage and a 16-entry ring of write addresses for the first-error record.
The outline in section Floorplan was recomputed from the netlist of the frozen RTL, and it is now fixed.

Pipeline
========

Edge 0 is the edge at which ``binP_valid`` and ``binP_ready`` are both high.
A latency is counted from edge 0 to the edge from which AWVALID is high.

====  ===========================================  =================================================
edge  micro-TLB hit                                micro-TLB miss
====  ===========================================  =================================================
0     input register (S0), hit and PPN registered  input register, ready registered low
1     pending check registered in the hub          request crosses to the bank, SRAM address latched
2     decision register                            tag compare registered at the bank
3     AW and W pin stage (AWVALID high)            response registered into the decision register
4                                                  AW and W pin stage (AWVALID high)
====  ===========================================  =================================================

The micro-TLB (8 entries in flops, round-robin fill) is compared with ``binP_addr[39:14]`` in the handshake cycle.
Its D path to the ready flop already includes the miss, so a write that misses lowers ready at edge 0 itself.
Ready stays low until that write has issued, been appended to the replay FIFO or been discarded.
A lane therefore holds at most one lookup, and no write waits behind a miss.

A micro-TLB hit takes 3 cycles against a limit of 4.
An uncontended L2 hit takes 4 cycles.
The bank arbiter serves lookups round-robin, so a lookup waits at most for the three other lanes.
In A0 a fill wins when it is allowed, and fills to one bank are at least 5 cycles apart, counted from the cycle in which a fill is written.
At most one fill therefore falls in a lookup's wait, so a lookup waits at most 4 cycles (three lookups and one fill), which gives 4 + 4 = 8 cycles against a limit of 8.
In B0 a due fill can give way to lookups from lanes with a replay backlog, and the bound still holds (section ECO B0).
A fill that is not taken keeps its place in the bank's fill register, and the walker waits for it before it reports completion.

These bounds hold for every write that issues directly with AWREADY and WREADY high.
A drain or a sweep, in which they could not hold, starts only with ready low and no accepted write still in the lane, other than one held for a miss-queue entry or for FIFO space.

The micro-TLB is filled from the lane's own L2 hits.
Replays are translated by their miss-queue entry and never look up the L2.

Misses and replay
=================

Miss-queue entries
------------------

An entry holds a page key, a state and, once known, a PPN.
Its states are WALK, GRANT, WRITE, DRAIN and FAULT.
DRAIN and FAULT are both done, and only DRAIN carries a valid PPN.
An entry is live from allocation until it has been done for N edges and the hub sees no reference to it.
An entry that turns done at edge t may leave at edge t + N + 1 at the earliest, so it is done and live for at least N + 1 cycles.
A write whose pending check saw the entry in its last cycle before done sets its reference flag one edge after the done edge, and the hub sees that flag one edge later.
The lane that allocated the entry holds a reference until its own replay leaves the FIFO, at least five edges after done, so that late reference always arrives while the entry is still held.
We keep N = 4 (``LEAVE_DELAY``) as margin against a shorter drain, and the pipeline model passes with any N down to 0 (Backstay-MMU Models).
An entry in FAULT that has been done for N edges is no longer matched by the pending check, although a lane's reference may keep it live for the replays that matched it before.
A later miss of its page therefore allocates a new entry and walks again.
No two entries that the pending check matches ever hold the same key, while a FAULT entry past N edges may share its key with one new entry or more.

Pending check and decision
--------------------------

The hub compares every lane's held key with every live entry, except a FAULT entry done for N edges or more, in every cycle and registers the result (match, index, done, fault, PPN).
The key is that of the lane's head write, so the result at an edge belongs to the write that was at the head in the cycle before.
The lane decides from that result as follows.

==================================================  ===================================
pending result                                      decision
==================================================  ===================================
heap disabled (enable vector read at the decision)  discard, count, record cause 6
match, FAULT entry done for fewer than N edges      discard and count, also a micro-TLB hit
match, entry not done                               append to the replay FIFO
match, entry in DRAIN, own lane holds a reference   append to the replay FIFO
match, entry in DRAIN, no own reference             issue directly with the entry's PPN
no match, micro-TLB or L2 hit                       issue directly
no match, L2 miss                                   allocate or merge, then append
==================================================  ===================================

A micro-TLB hit is decided in its first cycle after the input register, even when the decision register is still busy, and then waits with that decision.
A stalled hit therefore never acts on an old pending result, and its reference is counted at once.

A lane keeps one reference flag per entry.
The flag is set by the decision to replay, not by the append, and it clears when the youngest replay that set it reaches its AW register or is discarded.
Replays leave in order, so the flag is exactly a reference count above zero.
The hub registers the OR of the lanes' flags, so it sees a reference two edges after the pending result that caused it, and the leave rule allows for this.
An entry therefore never leaves while a write that matched it is still on its way into a FIFO.

Allocation
----------

Allocation is decided when the L2 miss returns.
The hub allocates at most one entry per cycle over all lanes, round-robin, and never grants one lane in two consecutive cycles.
At every attempt it repeats the merge check, which is the lane's registered pending check together with the key allocated at the previous edge.
A lane whose key matches either gets the existing index and appends.
A full miss queue holds the lane with ready low, and its held key keeps being checked, so a second lane missing the same page merges with the first lane's entry as soon as it exists.
A lane raises its request only while its drain is neither due nor running, and a drain starts only once no request has been raised for two cycles, so no grant arrives during a drain.

A page maps to one bank, so misses of one page reach the hub in series.
Two held lanes can never allocate one page twice.

Replay FIFO and drain
---------------------

Each lane keeps its replays in one 64-word FIFO (one ``fakeram7_64x256``).
A lane keeps ready low while its replay FIFO holds more than 59 writes, which leaves room for the writes in its pipeline.
A word holds ``addr[39:4]``, data, byte enables and the entry index (190 bits).

When the entry of the head word is done, the lane lowers ready and lets every accepted write reach its AW register or its decision.
It then drains in order until the FIFO is empty or the head's entry is not done, and raises ready again.
A head whose entry is in FAULT is discarded and counted.
Nothing is appended during a drain, so the single SRAM port never has two requests in one cycle, and direct writes never wait behind replays.

A write held for a free miss-queue entry, or for space in a full FIFO, lets its own lane drain.
It requests allocation, or is appended, only after the drain stops, and its decision is taken from a fresh pending check.

Replays leave a lane in arrival order, which keeps arrival order per page.
The head's entry always completes or faults, because running out of pages is resolved by the driver or by disabling the heap.

Walker
------

A walk reads the level-1 entry through the walk cache (2 ways x 128 sets, keyed by heap and ``addr[35:25]``), then the level-2 entry.
A present level-2 entry completes the entry with its PPN.
A level-2 entry that is not present moves the entry to GRANT, which pops a page from the free stack.
WRITE writes the level-2 entry and waits for its B response.
An OKAY response completes the entry.

On completion the walker fills the L2 in the page's bank (one fill at a time, kept in the bank's fill register until taken) and then reports the entry done to the hub, which moves it to DRAIN.
The fill is therefore in the L2 before any lane can see the entry as done.

The walker serves its contexts round robin by miss-queue index, one step a cycle.
Entries waiting in GRANT are therefore served in that order, not by age, and the order among them is free.
While the stack is empty, a waiting entry still gets its turn now and then, so that a disable reaches it.
A walk issues each read only while its heap is enabled.

Free stack and pool
-------------------

The free stack holds 512 PPNs in two ``fakeram7_256x32`` (even and odd slots), so one 64-bit refill beat pushes two.
The pool is a ring of 64-bit words in memory, each holding two PPNs (bits [25:0] and [57:32]).
The driver owns the producer index and the block owns the consumer index.

The walker reads the word at ``pool_base + 8 * consumer`` when the pool runs, the consumer differs from the producer, no refill read is outstanding, no walk waits to read, and two slots would still be free if every page came back that was popped but whose entry write has not yet been answered OKAY.
Only one refill read is outstanding at a time, because the refill has one read ID.
A beat pushes bits [25:0] and then bits [57:32], so the upper PPN of the newest word is granted first.
The consumer advances when a word is pushed and wraps at the pool size.
A refill beat with an error response pushes nothing, leaves the consumer on the failed word, stops the pool and is recorded, so a restart reads that word again.
A stop takes effect once the refill read in flight has been pushed or has failed. Only then does STATUS show the pool stopped and are the ring's base and size writable, so the consumer never moves under a driver that moves the ring.
The consumer keeps its value while the pool is stopped, except that one at or beyond a newly written pool size is set to 0, and a restart reads from it.

Running out of pages is not a fault.
The entry waits in GRANT and the walk resumes when the driver extends the pool or disables the heap.
STATUS pool empty is set while an entry waits in GRANT with the stack empty, and the pool-empty interrupt is raised as it rises, not once for every waiting entry.

Hazards
-------

Each hazard below is settled by the rule named beside it.

* An entry leaving while a write that matched it is still on its way to a FIFO, and its reallocation to another page. The reference is counted from the decision, and the entry stays live while any lane's flag is set (the allocating lane's flag until its drain) and for N edges after it is done.
* Two lanes missing one page a few cycles apart, with the miss queue full or not. One allocation per cycle with the merge check repeated at every attempt, and the held key checked every cycle while the queue is full.
* A fill and a lookup of one page in one bank. The bank serves them in separate cycles. A lookup read before the fill misses and finds the entry still live (the entry turns done only after the fill is taken and stays live N cycles more), so it merges. A lookup read after the fill hits.
* Two entries for one page after an L2 eviction. A miss merges with a live entry of the same key. Once that entry has left, a new entry walks, finds the level-2 entry present and completes with the same PPN without a grant.
* A lane streaming into a fresh page. Before and during the walk every write misses, matches the entry and is appended (about one write every 4 cycles). After completion the lane drains, and the next write hits the L2, fills the micro-TLB and issues directly.
* A drain whose head waits on another walk. The drain stops, ready rises, and later writes go directly unless their page's entry is not done or the lane still holds a reference to it.
* Two held lanes allocating one page twice. Excluded by the single allocation per cycle and the repeated merge check.
* A write held by a full miss queue while its lane should drain. The held write lets the drain run and asks for allocation afterwards.
* A fill that loses arbitration. It stays in the bank's fill register, and the walker does not report the entry done until the fill is taken.
* A disable racing a walk. Settled by the table in section Disable, so no page mapped by a table returns to the stack.

Faults and errors
=================

The following move an entry to FAULT and are recorded with their cause.

=================================  =====  ===============================================
event                              cause  further action
=================================  =====  ===============================================
level-1 entry not present          1
page at or beyond the limit        2      no walk
error response on a walk read      3
error response on the entry write  4      page pushed back, heap put into its error state
miss in a heap in its error state  5      no walk
write to a disabled heap           6      discarded in the lane, no entry
=================================  =====  ===============================================

A write whose heap is disabled at its decision is cause 6, whatever else applies.
A disable that meets a live entry wins over the entry's other causes and is not recorded.
Otherwise, when a miss meets more than one cause, the heap error state (5) wins over the limit (2).
The first fault since the last clear keeps its heap, cause and address.
A walker fault wins over a lane's in the same cycle, and among lanes the lowest port wins.
For causes 1 to 5 the address is the page address ``{key, 14'h0}``, and for cause 6 it is the write's own address.
Every fault sets the sticky fault interrupt bit, and a new fault wins over a clear in the same cycle.

A heap leaves its error state when an enable of that heap takes effect.
Hits in the micro-TLBs and the L2 of a heap in its error state still issue, because the error lies in the level-2 table, not in the translations already made.

An error response on a data write is counted, and the first physical address since the last clear is recorded.

Registers, enable and disable
=============================

Every register access completes within a bounded number of fabric cycles.
Long effects (an enable and its sweep) are posted and shown in status bits.
The heap enable vector is checked in each lane's decision stage.

Disable
-------

Disabling a heap must never return a page that its table still maps.
Its live entries are handled by state as follows.

==========================================  ===================================================
entry state when the disable takes effect   outcome
==========================================  ===================================================
WALK                                        FAULT once its outstanding read has returned, also
                                            after a level-2 entry read present but not filled
GRANT, no page yet                          FAULT at its next turn in the walker
GRANT, page popped, entry write not issued  page pushed back, FAULT
WRITE (entry write issued)                  finishes normally, goes to DRAIN, page stays mapped
DRAIN or FAULT                              unchanged
==========================================  ===================================================

An entry write counts as issued once the walker has passed it to the walk manager, which may be before its AW handshake.
At the ports a grant caught by a disable therefore ends either written and kept or pushed back, and FREE_COUNT and the table always agree.
A fault caused by a disable is not recorded and raises no interrupt, because the driver asked for it.
The replays of such an entry are discarded and counted.
Replays of an entry that completes after the disable still issue to their mapped page.

Enable
------

An enable waits, shown as enable pending, until the heap has no live entry.
It then raises hold to every lane, waits until every lane is quiet (ready low, no write in its pipeline, no lookup, no allocation waiting), and sweeps.
The sweep invalidates every heap's translations in the micro-TLBs, the L2 and the walk cache (256 cycles, the same as after reset).
Hold is then released and the heap is enabled.
A heap's root and limit are written only while it is disabled and no enable is pending.
Writing 0 to the enable while an enable is pending cancels it.

Memories
========

===========  ===================  =====  =========================================================
use          macro                count  organization
===========  ===================  =====  =========================================================
L2 cache     ``fakeram_256x64``   8      4 banks x 2 ways x 256 sets, bank key[1:0], set key[9:2],
                                         tag key[25:10], word {valid, tag[15:0], ppn[25:0]}
walk cache   ``fakeram7_128x64``  2      2 ways x 128 sets of level-1 entries
free stack   ``fakeram7_256x32``  2      512 PPNs, even and odd slots
replay FIFO  ``fakeram7_64x256``  4      one 64-word FIFO per lane
===========  ===================  =====  =========================================================

Every macro sits behind its ``sram_*`` wrapper.
We keep our own behavioural model of each macro type, because two of them ship none and the kit's other models OR a write into the old word.
Our models overwrite the whole word and return the old word on a write cycle.
A fill picks its way by a round-robin bit per bank, and a hit in both ways takes way 0.

The macros have no reset.
After a core reset and on every enable the L2 and the walk cache are swept invalid in 256 cycles while every ``binP_ready`` stays low.
All macro timing rests on the fakeram typical-only models, so every SRAM figure below is an estimate.

Clocks, resets and modes
========================

======  ==============  ========  =========  ==========================================
clock   port            SDC name  period     domain
======  ==============  ========  =========  ==========================================
core    ``core_clk``    core      1.0718 ns  everything but the AHB side, AXI4 included
fabric  ``fabric_clk``  fabric    5.0 ns     AHB-Lite subordinate and ``fault_irq``
======  ==============  ========  =========  ==========================================

The two clocks are asynchronous.
A register access crosses by a four-phase request and acknowledge handshake with two-flop synchronizers.
The held address, write data and read data have no reset and are qualified by the handshake.
A core-ready level and the sticky interrupt cross through two-flop synchronizers.
Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one core period with ``set_false_path -hold`` beside it.
Synchronizer first stages have no reset.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous at the pins.
Each is synchronized by two flops in its own domain, and every other flop resets synchronously, because ASAP7 has no scan flop with an asynchronous reset.
Clocks run during reset.

A pin that falls is seen by the internal reset at the second edge of its clock, and the flops take their reset values at the third.
Outputs therefore keep their values for up to 3 cycles of their clock after a reset pin falls.
A pin must stay low for at least 3 cycles of its own clock, or the synchronizer may miss it.

The internal core reset is stretched to at least 16 core cycles after the synchronized pin releases.
Sixteen core cycles (17.1 ns) exceed the three fabric cycles (15 ns) that the fabric side needs to see it through its synchronizer.

Core reset alone
----------------

* Every translation, entry, replay and heap-table field is cleared, the pool stops and the counters, fault record and interrupt status clear.
* ``binP_ready`` and every AXI VALID are low from the third edge until the sweep after reset has ended (16 + 256 cycles and the synchronizer edges). BREADY and RREADY are low from the third edge until the internal reset ends, and high from the next edge on.
* The fabric end of every AXI4 link shares this reset, so outstanding AXI transactions are dropped on both sides.
* The AHB side keeps running. It raises a request only while it sees core-ready and answers ERROR to every access otherwise. An access whose request is in flight when core-ready falls ends with ERROR.
* After its reset the core takes a request only once it has seen the request line low, so a request raised before the reset is never performed. Core-ready rises at the 25th core edge after the internal reset ends (24 edges of its delay counter and one to set it), which is longer than the fabric side takes to see it low.
* Counted from the pin, core-ready rises at the 42nd core edge after the first one that samples the pin high (1 more synchronizer edge, 16 of the stretch and 25), at most 43 core periods or 46.1 ns after the pin rises at the 1.0718 ns period. Its fabric synchronizer passes it within three fabric edges, one of them for a metastable first stage, so the AHB side stops answering ERROR at most 61.1 ns, or 13 fabric cycles, after the pin rises.
* ``fault_irq`` falls once the cleared interrupt status has crossed its synchronizer.

Fabric reset alone
------------------

* The AHB subordinate and the ``fault_irq`` flop are reset. Translation and every register in the core domain go on unchanged.
* HREADYOUT is forced high while the fabric internal reset is active, except for a transfer captured in the release window below.
* The address phase is captured in flops without reset, and the bus's own IDLE (its manager is reset by the same pin) clears them during reset. A transfer captured in the release window, between the pin rising and the internal reset ending, is held with HREADYOUT low and served once the internal reset ends.
* After the reset the fabric side raises a request only once it sees the acknowledge low, so an access abandoned by the reset can never complete a later one.
* An abandoned write is either performed with its own data or not performed. The request of a write rises only three fabric edges after HWDATA was taken, so a reset whose pin fell before that edge, when the manager may already have dropped HWDATA, clears the request before it rises. Three edges also cover a synchronizer first stage that resolves late, and the wait state stays within 12 fabric cycles.
* ``fault_irq`` is low in reset and follows the core's interrupt status again once the internal reset ends.

No port accepts a transfer while the logic behind it is in reset.
A write accepted on ``binP_`` in the 3 cycles of lag after ``core_rst_n`` falls is lost with the rest of the state.

Modes and scan
--------------

We have two modes, ``func`` and ``shift`` (scan shift at 100 MHz on both clock ports).
Capture runs at the functional clocks.

Full scan uses 8 chains (``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``).
Chain 7 holds the fabric-domain flops and chains 0 to 6 the core domain, balanced by length.
Flops are swapped to SDFH after floorplan and stitched by location after global placement.
No chain ends on a synchronizer first stage.
Every chain ends on a register that reset makes known, since ``scan_out`` follows that register in functional mode. The stitch finds such registers by a three-valued simulation of the netlist from reset (49 of the 16,876 core flops and 3 of the 106 fabric flops on R4's placement), and a chain whose band holds none takes the nearest one of another core chain.
The RTL declares the scan ports and ties the outputs low.

The ``clock_gate`` wrapper sits around the kit's ICG with its test enable on ``scan_en``.
Only payload registers with a common enable are gated (lane data stages, micro-TLB and miss-queue keys and PPNs, heap-table fields, AXI output data).
Valid, state, count and enable bits run on the free clock, so the synchronous reset always reaches them.
The flow's SDC leaves ``scan_en`` free so that gated registers are timed and get hold repair, and the sign-off modes set it by case analysis.

Timing budgets
==============

A register-to-register stage in the core has the following budget at SS.

===================================================  ======
item                                                 ps
===================================================  ======
period                                               1071.8
setup uncertainty                                    -32
flop setup (LVT, typical slews)                      -20
clock OCV on the uncommon branch (5% of 290 ps x 2)  -29
available to logic and wire, before data OCV         990.8
available after 5% data OCV (divide by 1.05)         943.6
===================================================  ======

We plan 900 ps of logic and wire a stage.
The longest planned stage is about 790 ps.

Port budgets count from the mean clock arrival at the port registers.

============================================  =================  =======
path                                          arithmetic         budget
============================================  =================  =======
``binP_addr`` to micro-TLB compare and ready  1071.8 - 430 - 32  610 ps
``binP_ready`` flop to pin                    1071.8 - 430 - 32  610 ps
AWREADY, WREADY, ARREADY to pin-stage select  1071.8 - 480 - 32  560 ps
BVALID, RVALID, RDATA to pin register         1071.8 - 480 - 32  560 ps
AXI pin stage to output pin                   1071.8 - 535 - 32  505 ps
AHB inputs and outputs                        5000 - 2500 - 32   2468 ps
============================================  =================  =======

Setup and OCV come off each figure.
For the READY path this leaves about (560 - 20) / 1.05 - 15 = 499 ps for the select logic and the enable tree of the two-entry pin stage.
READY never feeds a register of its own, because a registered READY learns of a handshake one edge late and presents the transfer twice.
The walk manager shows each AR, AW and W pin through a two-way select between two entry flops, driven by a read-select flop copied once per 16 bits, so READY reaches only those select flops, the entry count and VALID, and no input reaches a pin without a flop between.
The micro-TLB compare has about 547 ps after setup and OCV.

Floorplan
=========

Outline
-------

The core holds the standard cells and 16 macros at 54% utilization and an aspect ratio of 4.5:1.

===============  ============  =====  ==========
macro            size (um)     count  area (um2)
===============  ============  =====  ==========
fakeram_256x64   16.72 x 42.0  8      5,617.9
fakeram7_128x64  16.72 x 21.6  2      722.3
fakeram7_256x32  8.36 x 42.0   2      702.2
fakeram7_64x256  33.25 x 46.8  4      6,224.4
total                                 13,266.9
===============  ============  =====  ==========

With the plan's 7,700 um2 of cells the core would be (7,700 + 13,267) / 0.54 = 38,828 um2, or 418.0 um by 92.9 um at 4.5:1.
The outline below is the frozen one.
It comes from the netlist of the RTL frozen at commit 08083d5 (run P3, MQ_DEPTH 24), which has 10,002 um2 of cells and 1,238 um2 more once the flops are swapped to scan flops.
The core is then (10,002 + 1,238 + 13,267) / 0.54 = 45,383 um2, or 451.91 um by 100.43 um at 4.5:1.
The flow rounds the width up to the site (0.054 um) and the height up to the row (0.27 um), and the die adds a 2.16 um margin on each side.

=======  ===============  ==========  ======
outline  size (um)        area (um2)  aspect
=======  ===============  ==========  ======
core     451.93 x 100.44  45,391      4.499
die      456.25 x 104.76  47,796
=======  ===============  ==========  ======

The slices and bands below were drawn for the planned outline, and the flow scales the lane slices to the wider core (the centre slice stays 50 um).
The outline cannot widen, because it sits between the tiler and the fabric slice.

Slices
------

We cut the core into four lane slices and a centre slice between lanes 1 and 2.
Lane P's port pins sit above its slice and its AXI pins below it, so its data runs straight north to south.

Every macro pin is on M4 along one short edge (the west edge at R0).
Two macros can therefore share a channel only by facing each other, R0 on one side and MY on the other.
A lane slice holds, west to east, its replay channel, its replay FIFO (R0), the bank's way 0 (MY), the bank channel and way 1 (R0).
Lanes 2 and 3 mirror lanes 1 and 0 about the centre line.

==============  ==========  ============================================
item            width (um)  reason
==============  ==========  ============================================
replay channel  12.0        append and drain registers (about 380 flops)
replay FIFO     33.25       macro
L2 way 0        16.72       macro
bank channel    12.0        arbiter, tag compare, fill register, B0 room
L2 way 1        16.72       macro
halos           1.31
lane slice      92.0
==============  ==========  ============================================

The replay FIFO has 521 pins along 46.6 um, about one every 0.09 um, which is every second M4 track.
In a 12 um channel we have 333 M3 and about 200 free M5 tracks for its 455 connected pins (190 used data inputs, 190 outputs, the rest tied or control), so the channel is about 85% used for pin escape alone.
The bank channel serves 2 x 139 pins, about 52% of the same tracks, and keeps at least 25% free sites for B0.

The centre slice is 418 - 4 x 92 = 50 um wide.
It holds the walk cache ways stacked (R0, pins west into an 8.0 um channel at the slice's west edge) and the two free-stack macros facing each other (MY and R0) across an 8.0 um channel.
That is 8.0 + 16.72 + 8.36 + 8.0 + 8.36 = 49.44 um, which leaves 0.56 um for halos.
The free stack needs few tracks (75 pins a macro at 0.55 um), and the walk cache's 276 pins fit 8.0 um (222 M3 tracks and about 130 free M5 tracks) with its read registers.

Bands
-----

===========  ==========  ==========================================================================
band         y (um)      content
===========  ==========  ==========================================================================
north        70 to 92.9  input stages, micro-TLBs, decision stages, crossbar drivers, hub at centre
macro strip  23 to 70    replay FIFOs, L2 ways, walk cache, free stack, channels
south        0 to 23     AXI pin stages, drain path, walker, walk manager and registers at centre
===========  ==========  ==========================================================================

The hub sits in the middle of the north band, because every lane's key reaches it in one cycle (163 um from lane 0).
The AHB side and its synchronizers sit at the west end, and register requests travel to the centre in the core domain.
Channels get soft placement blockages so that the placer leaves them to routing and to the interface registers.
Macros are placed R0 or MY only.

Power
-----

We use M1 rails, M5 and M6 straps with M5 over the macros to reach their M4 pins, and an M8 and M9 mesh on which the supply enters.
Each row's M1 and M2 rails are joined by a V1 cut every 0.432 um.
The grid generator's default, a cut every 36 nm, gave 3.16 million cuts, the most numerous fixed shapes that the detailed router enters into each window, and a row's current through its cuts is a few microamperes, so the sparser row changes the drop by microvolts.
Signals use M2 to M7 and cross the macro strip on M5 and M7.
Static drop is at most 2.5% per rail with 3 mW for each macro, and the macro power figure is an estimate from the typical-only models.

The M8 and M9 straps are 2.0 um wide (the widest that M8 allows) at a 7.2 um pitch, VDD and VSS side by side, and M7 carries a strap pair every 10.8 um.
With 1.6 um straps at 21.6 um the mesh carried 60% of the worst drop (trial I1), and M7 pairs every 21.6 um left the macro strip's centre too far from the mesh.
The M7 straps take about 13% of the M7 tracks.
No bump plan has been given for the block yet, so the drop is judged with bumps of our own choosing: two rows (y = 31.86 and 75.06 um) on a 43.2 um grid, the rails alternating, 11 bumps a rail.
The 43.2 um bump pitch is six strap pitches, so every pad has a strap of its own rail at its centre.
A pad layer above M9 joins each bump to every strap of its rail under its 16 um pad (three straps, two at the die's west end), and each of those straps is fed at three points 7 um apart.
When the top gives its bump plan, the feed points in the sign-off configuration follow it.

Clock tree
----------

``core_clk`` enters at the west edge and runs untapped with a wide-spacing rule to the die centre (x = 227.6 um on the frozen outline), through three BUFx16f repeaters about 75 um apart.
There it splits into a balanced binary tree with equal branch lengths from the centre to a buffer at the middle of each lane slice.
Every branch point is a fixed BUFx16f in the row 2.16 um above the macro strip (y = 77.5 um).

=====  =================================  ===========
level  span                               length (um)
=====  =================================  ===========
trunk  west edge to centre                225
1      centre to the lane-pair midpoints  125.5
2      pair midpoint to the lane centres  50.3
=====  =================================  ===========

Each lane buffer drives that lane's taps, which are also fixed BUFx16f in the same row.
The taps follow the sinks rather than the lane geometry.
The hub, the crossbar and the bank logic put about 3,900 of the 4,400 direct clock sinks (registers on the free clock and clock gates) in lanes 1 and 2, and in run R3 one tap with eight per die carried 3,959 registers.
A tap that much heavier than the rest gets a tree a level deeper, and the builder then pads every other tap to match it.
So each lane gets one tap for about 400 direct sinks, at least two, and each tap sits at the median of an equal share of its lane's sinks along the die and takes exactly that share.
On R3's placement this gives 14 taps (2, 6, 4 and 2 from west to east) of 112 to 423 direct sinks.
The sinks of the centre slice join lane 1 or lane 2 by their side of the centre line.

The tree builder skips the trunk and the binary tree's nets, so it does not buffer them again (it added about 234 ps there in trial T1).
It still balances the taps with delay buffers on the lane nets (run R4a: 123 delay buffers in front of 8 of the 14 taps), so the tap arrivals spread while the registers below them are balanced.
It builds and balances the trees below the taps, clock gates included.
Every clock gate is an ICGx4, because an ICGx1 drives its gated net slowly and the balancer matched every free register to that late arrival.
Before the tree is built, every clock gate with more than 16 registers is split into clones of at most 16, grouped by place and placed among them, so that no gated tree is more than one buffer deep.
The clones' test enables are regrouped by place as well, 16 to a BUFx4f among them hung on ``scan_en``, because a clone would otherwise stay on its original gate's ``scan_en`` leaf, which in run R3 drove 129 SE pins across the die.
SRAM clock pins join the register tree about 50 ps earlier than the registers that feed them.
That covers the macros' 50 ps hold time without buffer chains on their 1,600 inputs, and the SRAM inputs have over 250 ps of setup slack to give (estimate).

The port registers are those that capture a clocked path from an input port or launch a path to an output port in mode func, because port budgets count from the mean clock arrival and a port register's offset from it comes out of the port path's budget.
The reset pins' bounded paths to their synchronizers do not count, nor do clock gates, macros and registers that a port reaches only through a clock gate's enable.
The first and last flop of each scan chain count, because their paths from ``scan_in`` and to ``scan_out`` stay timed in func with ``scan_en`` held low.
A register's arrival is taken midway between its early and late arrival, and at every corner every port register must lie within 5% of the period (53.6 ps on core, 250 ps on fabric) of the mean arrival of all registers on its clock.
On run R3 this set has 2,859 core registers, and 3,021 more that an earlier trace from the pins counted all lay behind clock gate enables.

Targets
~~~~~~~

The targets at SS are derived from the hold window that the tree opens at the port registers.
Port inputs have a minimum input delay of 0 from the mean arrival at the port registers, and sign-off derates the capture clock late by 5%.
At a mean insertion delay of 450 ps that opens about 0.05 x 450 = 23 ps, and the 8 ps hold uncertainty and the flop's hold time add 10 to 19 ps.
An RVT BUFx2 adds only about 13 ps at FF, so a port input needs two to four of them, and run R4a (585 ps) placed 6,923.
The RVT delay cells (HB1xp67 to HB4xp67), which the platform bars with every ``xp`` cell, each cover one such window, so hold repair may use them.
With about 1,700 port input bits, one cell each keeps hold repair under 4,000 cells (about 5% of the cells).

=======================================  ==============================================
item                                     target
=======================================  ==============================================
mean insertion delay at SS               at most 450 ps
tap arrivals                             within 10 ps of each other
port registers                           within 5% of the period (53.6 ps) of their mean, at every corner
clock-pin slew at TT                     at most 60 ps
hold buffers                             at most 4,000, counted by cause
=======================================  ==============================================

The trunk and binary tree alone reach about 290 ps at the taps (trial T1: port driver, seven BUFx16f stages of 28 to 42 ps and 326 um of wire), so the trees below the taps have about 160 ps, two buffer levels and a clock gate.
The plan's first figure of 350 ps counted only the wire of the trunk and is withdrawn.

``fabric_clk`` feeds a small tree at the west end for the AHB side, about 200 flops.

After the route
~~~~~~~~~~~~~~~

Hold is repaired on the global route, before the detailed route, with RVT buffers and RVT delay cells and a margin of 5 ps.
Run R17's hold at the global route (-34.27 ps) came within 1 ps of its routed figure (-33.26 ps), so the estimate is close enough to repair on, and the delay cells are routed with the rest of the design.
The margin covers the 2.6 ps by which sign-off read hold worse than the flow on run R13.
On run R19 this repair left hold at +1.57 ps and setup at -14.03 ps on global-route parasitics, and added 2,173 hold cells to the tree stage's 3,193, so the 5,366 hold cells exceed the target of 4,000.

Two steps on the route stage's database then swap threshold-voltage flavors and route nothing, setup first and hold second, in the order of the reference document on timing ECO fixes (sections on setup fixes and on hold fixing).
The kit's LEFs of one cell's LVT, RVT and SLVT flavors differ only in their implant layers, so a swap keeps every wire and every net's extracted parasitics, and the hold step reads the setup step's database with the route stage's extraction.

* The setup step takes each endpoint below 5 ps of setup at either flow corner, worst first, and moves the combinational cells of its worst path one flavor faster (RVT to LVT, LVT to SLVT), the cell with the longest delay on the path first.
* The hold step takes each endpoint below 3 ps of hold, worst first, and moves the cells of its worst hold path one flavor slower, the cell with the most setup slack at its output first.
* Registers, clock gates, hold cells (in the setup step) and the flow's don't-use cells keep their flavor, and SLVT stays within its share of 28% of the cells.
* A swap is undone if the other delay's slack at the cell's output falls below its margin (5 ps of hold in the setup step, 10 ps of setup in the hold step), if the design's worst slack of that delay falls below the smaller of its value before and the margin, if a slew or capacitance violation appears, if the target endpoint gains nothing, or if any other endpoint below the margin loses slack or a new one falls below it. A swap undone for its effect outside its target is not tried again.
* The last guard is needed because a slower flavor has 4 to 6% less input capacitance in the kit, and a faster one more, which moves its driver's other loads.
* Each step stops after 300 swaps tried (about 2.6 s each on this block). Endpoints left below the margin go to sign-off as they are, and a step stops the flow only where its result is worse than its start.

The 3 ps of hold margin cover the difference between the flow's one reference register and sign-off's one a corner (on R13 the flow read -15.53 ps of hold and sign-off -15.5 ps at FF).
A Vt swap cannot mend a scan-in path, which runs from a register through delay cells to the next register without a logic cell, so scan hold misses that the route leaves stay open.

The detailed route can end with a few violations that its repair rows no longer remove.
The route fix then takes the wires off each signal net that the route's violation report names, keeps the nets' global-route guides, and routes them again in a router session of its own, as a routed ECO round routes its nets (below), with the report's count as the bound.
Its database, with the flow's final report and GDS, is A0's final database, from which sign-off, the views and B0 start.
A detailed route that a session's end stopped is taken up from its last iteration's database in the same kind of session (``make route-continue``).

Routed ECO rounds
~~~~~~~~~~~~~~~~~

The flow also holds a routed ECO stage of three rounds (``make eco``, ``eco2``, ``eco3``), which is not part of A0's chain.
Each round routes what it changed, where the Vt steps route nothing, so A0's chain leaves the rounds out and its Vt steps start from the route stage's database.
The rounds last ran on run R17 (commit 9044cd1).
What the rounds mend therefore stays open in A0: register clock pins over the slew limit and port registers outside the skew bar at the leaf nets, and data slew near its limit.

A round reads the extracted parasitics and changes the tree only at its leaf nets, before any data repair, each change one buffer level for every register of the net.
A leaf net with a register clock pin over 55 ps of slew at the flow's slow corner has its loads grouped by place (a load within 20 um of another shares its group) and each group behind a BUFx12f of its own at the group's centre.
On run R11 these are lane 1's gate clones, whose registers span up to 85 um of the die's height, and their worst pin read 110.0 ps at the slow corner and 107.8 ps at sign-off's TT.
A leaf net whose earliest port register lies more than 45 ps before the mean arrival at the flow's slow corner gets one buffer of its own driver's kind in front of all its loads, which delays them by about that buffer (about 28 ps at SS).
On R11 these are 47 leaf nets, most of them below the write managers' and input stages' clock gates in lanes 0 and 3, whose port registers lay up to 73.5 ps early; sign-off read 67.7 ps there at SS.
The causes lie in the tree stage and are not removed there yet: a gate clone groups its registers by place, but one group can still span a lane's height, and why the edge lanes' gated leaves come out early has not been traced.

The first round judges its new nets on placement estimates, the second repeats the same steps on the first round's result, and the third runs on sign-off's own extraction of the second round's result.
Each round routes the nets that it changed in a router session of its own, which starts with a marker pass over the whole die.
A new router session reads a routed net that has a non-default rule (the tree builder's double spacing on the roots of the trees below the taps, and the trunk's wide spacing on M6 and M7) under that rule at every shape, its pin shapes too, where the session that routed the net let them stand at the default spacing.
The route session therefore takes the rule off each net that keeps its wires, whose shapes it does not change, and puts every rule back before the database is written; a net that it routes keeps its rule.
Each round reads the SDC again once the parasitics are loaded, so that the port budgets count from the register nearest the mean arrival of the routed tree, as at sign-off.

Vt mix
------

Flops, clock buffers and logic are LVT.
SLVT is used only where repair or the setup step after the route needs it, at most 28% of cells.
Hold buffers are RVT, and the hold step after the route moves logic cells on hold paths one flavor slower.

ECO B0
======

B0 changes only the lookup arbiter of each L2 bank.
In A0 a fill that is due always takes the bank's SRAM port.
In B0 a lookup from a lane whose replay FIFO holds more than 48 writes takes the port ahead of a due fill, and a fill waits at most four cycles.
The fill register, the fill spacing, the way choice, the sweep and every other unit are as in A0.

The ECO keeps macros, pins, the power grid and the clock tree, adds its flops to existing clock leaves and scan chains, and must disturb at most 400 instances.
The bank channel keeps at least 25% free sites for the new cells (under 150 expected).
The patch came to 176 cells, and hold delay cells on the new paths took it to 185 on run R13's database, none of A0's cells moved and 24 removed.
The placed A0 does not keep each bank's arbiter in its channel, however: on run R3 bank 0's arbiter registers and the root of its write-data buffer tree sit at about x = 175 to 210 um, and its channel is at 69 to 86 um.
The ECO therefore places each new cell on the free sites nearest the mean place of the cells it connects to, and the channel's free sites stay unused.
The REVISION register reads 0xB0, so the testbench knows which rule to check.

Backlog flag
------------

The arbiter reads the occupancy register of each lane's replay FIFO, ``count`` in ``mmu_replay_fifo``, which A0 already has and brings to the top level as ``replay_count``.
A word counts from the edge at which it is appended to the edge at which it reaches the AW register or is discarded.
A word that the drain has read ahead but not yet issued still counts, and a write in the decision register that is about to be appended does not.

Bank P sits in lane P's slice beside that lane's FIFO, so it registers lane P's flag (``slice_backlog``) and sends it to all four banks.
The flag is loaded at every edge with ``replay_count > 48``.
It is therefore one cycle behind the count register, and the arbiter in a cycle acts on the count as it stood after the previous edge.

=================================  ====================================================
count register after edge t        flag in the cycle after edge t + 1
=================================  ====================================================
48 or fewer                        low: the lane has no priority over a fill
49 or more                         high: the lane's lookup wins over a due fill
=================================  ====================================================

A FIFO that holds exactly 48 words never wins over a fill.
Both the count and the flag reset to 0.

Arbitration
-----------

A fill is due in a cycle in which the fill register is full, the spacing since the bank's last fill write has run out and no sweep runs.
This is the cycle in which A0 writes it.
A lookup is eligible when its lane requests this bank and was not granted at the previous edge.

============  ================================  ================  ===================================================
fill          eligible lookups                  fill wait         outcome
============  ================================  ================  ===================================================
not due       any                               any               round robin among all eligible lanes, as in A0
due           none with its lane's flag high    any               fill written, every lookup waits
due           one or more with the flag high    0 to 3            round robin among the flagged lanes only, the
                                                                  others wait, fill waits and its wait count rises
due           any                               4                 fill written, every lookup waits
============  ================================  ================  ===================================================

* One round-robin pointer (the last lane granted) serves both kinds of cycle, so a grant to a flagged lane moves it as any grant does.
* A flag gives no priority among lanes when no fill is due, and flagged lanes have no order among themselves other than the round robin.
* The wait count (``fill_wait``, 3 bits) counts the due cycles that the fill has lost and clears when the fill is written. The fill is therefore written at the latest in its fifth due cycle, four cycles after it would have been written in A0.
* The walker sees ``fill_ready`` in the cycle of the write, as in A0, so the entry turns done at the hub two edges after the write, at most four cycles later than in A0.
* The next fill of the bank is written no sooner than five cycles after the previous write, counted from the write, as in A0.

A fill delayed by lookups never meets a second fill.
The walker has one fill outstanding at a time, and the bank's single fill register releases it only at its SRAM write.

Lookups while a fill waits
--------------------------

A lookup granted while the fill waits reads the set as it stood before the fill.
The fill is written at the edge after its write cycle, and a lookup granted in a later cycle reads the new word.

* A lookup of the fill's own page misses. Its entry is live and not done, because the hub marks it done only two edges after the write. The lane decides from its pending result as in section Pending check and decision, so the write is appended and replayed with the entry's PPN, or issues directly with that PPN if its decision comes after the entry has turned done and the lane holds no reference. It never allocates a second entry for the page while the first is live.
* If the decision is held so long by AW back-pressure that the entry has already left, the write allocates again, and the walk finds the level-2 entry present and completes with the same PPN. A0 has the same case for a lookup granted just before a fill.
* A lookup of another page in the same set hits or misses on the old contents. If the fill then overwrites the way that hit, the hit's PPN is still the page's mapping, because a mapping changes only while its heap is disabled, and the L2 is swept before the heap is enabled again.

No lookup returns a translation that the page table no longer holds, and no write is lost.

L2 hit bound in B0
------------------

An L2 hit still takes at most 8 cycles.
A lookup accepted at edge 0 is eligible from cycle 0 (the cycle after edge 0), and if it is granted in cycle k, AWVALID is high from edge k + 4.
A lookup can lose a cycle only to a lookup of another lane or to a fill write, because every due cycle that the fill loses is won by a lookup.

* A lane granted in cycle c can be eligible again in cycle c + 4 at the earliest (response at edge c + 2, decision at c + 3, next handshake at c + 4).
* In cycles 0 to 3 each of the three other lanes wins at most once, so at most three lookups and one fill write take those cycles.
* If all four are taken, one of them is a fill write, so no fill is due in cycle 4. Cycle 4 is then a plain round-robin cycle, every other lane has been granted since the lookup started waiting, and the round robin puts the waiting lane first.

The worst case, worked for lane 0 in bank 1, has lanes 1, 2 and 3 also waiting for bank 1, lanes 1 and 2 flagged, the pointer on lane 0, and a fill that becomes due in cycle 0.

=====  =================  ==================================  ======================
cycle  fill               arbitration                         result
=====  =================  ==================================  ======================
0      due, wait 0        flagged lanes 1 and 2 contend       lane 1 granted, wait 1
1      due, wait 1        lane 2 is the only flagged lane     lane 2 granted, wait 2
                          (lane 1 was granted at edge 1)
2      due, wait 2        no flagged lane eligible            fill written, wait 0
3      spacing            lanes 0 and 3, pointer on lane 2    lane 3 granted
4      spacing            lane 0 first after lane 3           lane 0 granted
5                                                             SRAM read latched
6                                                             tag compare registered
7                                                             decision register
8                                                             AWVALID high
=====  =================  ==================================  ======================

The 8 cycles are those of A0's worst case, in which the fill is written in cycle 0 and lanes 1, 2 and 3 are granted in cycles 1 to 3.
A flagged lookup loses a cycle to a due fill only when that fill has already waited four cycles.

Cells and names
---------------

The ECO adds, in each bank, the flag register of its slice's lane, the 3-bit wait counter, the compare against 48 and the selection of the contending lanes, 16 flops in all.
A synthesis of ``mmu_l2_bank`` alone with Yosys, mapped to the kit's LVT cells at SS, gives 590 cells (116 flops) in A0 and 624 (120 flops) in B0.
The four banks therefore grow by about 136 cells, and the top level adds only wires.
Every A0 register keeps its name, so that the netlist ECO finds the changed cones (the bank's ``fill_write`` logic, the round robin and ``lookup_grant``, ``last_lane`` and the SRAM enables).
The RTL change is the patch in ``eco/`` applied to a copy of the A0 RTL, and ``make b0-rtl`` builds that copy.

B0 lengthens one path that A0 keeps short.
In A0 ``fill_write`` comes from the bank's own registers, and in B0 it also depends on the lanes' requests and on the four flags, one of which comes from a bank channel up to about 320 um away.
``fill_write`` selects the SRAM address, enables and write data, so that path gains the flag wire and about three gates.
The SRAM inputs had over 250 ps of setup slack in the A0 estimate, and the timing run on the B0 database must confirm that the path still meets.
On R3's database, before the detailed route, the path has 29.5 ps of setup slack at SS on global-route parasitics. The routed figure is still open.

The bench's ``revision_arbitration`` test reads REVISION and, on 0xB0, checks that a lookup from a port holding 52 replays is never delayed by a fill.
It runs on both revisions. On B0 the testbench patch of the ECO adds the run ``arbitration``, whose tests (``backlog_threshold``, ``flagged_lanes``, ``forced_fill`` and ``delayed_fill_lookups``) check the rule above cycle by cycle.
