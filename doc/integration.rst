=================================
Backstay-MMU Integration Notes
=================================

The GPU places two instances of ``backstay_mmu``, one per binning cluster.
Each instance is one flat hard block with its own 16 heaps, its own page pool and its own register window.
The driver gives each instance a pool ring of its own and never shares a page between the two pools.
A heap ID is local to its instance, so the two instances may use the same heap numbers for different renders.

We deliver two revisions of the block.
A0 is the routed database of the frozen RTL, and B0 is derived from it by a functional ECO in the L2 bank arbiters.
Both have the same outline, pins, power grid and clock tree, so one floorplan at the top serves both.

The design is not signed off yet.
Every figure below is marked with the run whose A0 database it comes from.
Run R19 is A0's database of the current RTL; its sign-off misses are listed at the end (README, section Targets and results).
Figures marked R13 come from the database before the RTL repairs of the pool stop and of faulted entries, whose views built and passed their read-back check, and have not been measured again on R19.
The few figures still marked R3 come from run R3's database and have not been measured again.

Hand-off views
==============

Each revision's views are built from its final database into a folder per revision.

==========================  ================================================================================
file                        content
==========================  ================================================================================
``backstay_mmu.gds``        the final GDS, a copy of the flow's merged stream
``backstay_mmu.lef``        abstract from ``write_abstract_lef -bloat_occupied_layers``: signal pins on M4
                            and M5, supply pins on M9, and an obstruction over the whole block on M1 to M9
``backstay_mmu.v``          final netlist without supply pins, taps, fillers and decaps
``backstay_mmu_ss.lib``     timing model at SS, from ``write_timing_model``
``backstay_mmu_tt.lib``     timing model at TT
``backstay_mmu_ff.lib``     timing model at FF
``backstay_mmu_ss.spef``    parasitics from OpenRCX with the kit's extraction rules, also ``_tt`` and ``_ff``
``backstay_mmu_func.sdc``   functional constraints, written by OpenSTA from the block's own
``backstay_mmu_shift.sdc``  scan shift constraints, written the same way
``check.txt``               the read-back check of the views
==========================  ================================================================================

The views are built by make from the repository root.

* ``make views`` builds A0's views in ``build/views/a0`` from the flow's final database, so ``make gds`` must have run first.
* ``make views-b0`` builds B0's views in ``build/views/b0`` from the ECO's final database, which it expects in ``build/b0/flow/results/asap7/backstay_mmu/b0`` (``B0_RESULTS`` moves it).
* Any other database takes ``VIEWS_ODB``, ``VIEWS_GDS`` and ``VIEWS_DIR`` on the command line, and ``VIEWS_THREADS`` sets the threads of each session (2 by default).
* ``make views-check`` reads the views back without rebuilding them, and ``make views-check-bad`` shows that check failing on the slow model given as the fast one.

A missing database stops the build with a message.
On R3's database the build took 17 minutes with two threads and under 2 GB a session, most of it in extraction, which runs once for each corner.

The views are written as follows.

* One OpenROAD session for each corner reads that corner's Liberty files, extracts the parasitics, reads them back and writes the timing model. With several corners in one session the fast model would take the slow clock-to-output, which hides hold misses at the top.
* The timing models are written from the functional constraints with ``set_driving_cell`` removed, because ``write_timing_model`` counts an input's driving cell into every arc from it, the clock ports included. The models carry no port driver, no port load and no derate, and their output arcs are tables over the load.
* The models cover functional mode only (``scan_en`` held at 0). Scan shift is given by its SDC alone.
* ASAP7 ships one set of extraction rules, so the three SPEF files carry the same RC and differ only in their header.
* The SDC files are in ps and fF. Their port delays refer to the clock pin of the register nearest the mean clock arrival at SS (``-reference_pin``), which the block's constraints pick from the parasitics, so each file belongs to the database it was written from.

Corners and conditions
======================

======  ==========================  =======  ===========  =======================
corner  cell library                voltage  temperature  use at sign-off
======  ==========================  =======  ===========  =======================
SS      ASAP7 SS (LVT, SLVT, RVT)   0.63 V   100 C        setup, hold
TT      ASAP7 TT (LVT, SLVT, RVT)   0.70 V   25 C         hold, power, clock slew
FF      ASAP7 FF (LVT, SLVT, RVT)   0.77 V   0 C          hold
======  ==========================  =======  ===========  =======================

* The four SRAM types have a single typical view (0.70 V, 25 C), and every model uses it at every corner. Sign-off derates the macros by 10% and everything else by 5%, early and late, and a top that times the models should do the same.
* Clock uncertainty is 32 ps for setup and 8 ps for hold on both clocks.

Clocks and latency
==================

======  ==============  =========================  ======================================
clock   port            period                     use
======  ==============  =========================  ======================================
core    ``core_clk``    1.0718 ns, 10 ns in shift  binning ports, all five AXI4 managers
fabric  ``fabric_clk``  5.0 ns, 10 ns in shift     AHB-Lite subordinate and ``fault_irq``
======  ==============  =========================  ======================================

The two clocks are asynchronous to each other, and both must run during reset.
In scan shift both clock ports take the 100 MHz shift clock, and capture runs at the functional clocks.

``core_clk`` enters at the west edge and runs through a trunk and a balanced binary tree to the taps of each lane.
Every port budget counts from the mean clock arrival at the block's registers, not from the ``core_clk`` pin.
The top must therefore clock the tiler and fabric registers that face the block at that mean arrival, so ``core_clk`` must reach the block's pin earlier by the block's insertion delay.
The timing models carry the insertion delay as clock tree path arcs, and a top whose tree builder reads them balances for it.

===============================================  ================  ================  ================
figure, R13                                      SS                TT                FF
===============================================  ================  ================  ================
core, mean arrival at the registers              568.5 ps          447.2 ps          378.3 ps
core, clock tree path min / max (rise)           451.3 / 622.0 ps  360.9 / 494.1 ps  308.8 / 421.0 ps
core, largest offset of a port register          46.2 ps           37.2 ps           32.1 ps
fabric, mean arrival at the registers            70.9 ps           54.3 ps           44.8 ps
fabric, clock tree path min / max (rise)         56.0 / 62.8 ps    43.7 / 49.7 ps    36.8 / 42.4 ps
===============================================  ================  ================  ================

The mean arrivals and the offsets are sign-off's figures for R13, with extracted parasitics and 5% derates.
The offset is the largest difference, over the 2,858 core port registers, between a register's clock arrival and the mean arrival in the first row.
The 97 fabric port registers lie within 1.8 ps of their mean at every corner.
The clock tree paths are the rise values of the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs in R13's timing models, in ps and without derates.
In R13 every port register lies within the allowed 5% of the period (53.6 ps) at every corner, with 46.2, 37.2 and 32.1 ps at SS, TT and FF.
The mean insertion delay of 568.5 ps at SS is still above the plan's 450 ps.
That item is open, and the latency will change with the next clock tree, so the top must take it from the views of the database that it integrates.

Ports
=====

Placement
---------

The outline sits between the tiler and the memory fabric slice, and it cannot widen.
Its size is fixed at RTL freeze (Backstay-MMU Specification, section Floorplan), and the LEF gives 456.246 x 104.76 um.

* North edge, M5: the four binning ports, port 0 at the west end, each above its lane.
* South edge, M5: each write manager below its lane, and the walk manager at the centre. The order of the pins within a manager is free.
* West edge, M4: the AHB-Lite subordinate, ``fault_irq``, both clocks, both resets and the scan ports.
* East edge: no pins.

Each binning port keeps its 186 pins together in a fixed order, west to east on a 0.096 um pitch, so that the tiler can abut:
``binP_addr[0]`` to ``binP_addr[39]``, ``binP_data[0]`` to ``binP_data[127]``, ``binP_ready``, ``binP_strb[0]`` to ``binP_strb[15]`` and ``binP_valid``.
The pin placer chooses the place of each group within its lane, and the LEF is the reference.
In R13's LEF the pin rectangles of the groups span x = 8.064 to 25.848 um (port 0), 108.480 to 126.264 um (port 1), 335.808 to 353.592 um (port 2) and 436.224 to 454.008 um (port 3).
Pins are frozen from A0 on, so B0 has the same positions.

Timing budgets
--------------

Budgets count from the mean clock arrival at the block's registers.
The minimum delay is 0 on every port, so each side holds its outputs until that edge.

=========================  ======  ===========  ============  =======================
interface                  clock   input delay  output delay  driver and load assumed
=========================  ======  ===========  ============  =======================
``binP_``                  core    430 ps       430 ps        BUFx4 LVT, 4 fF
``axi_wrP_``, ``axi_pt_``  core    480 ps       535 ps        BUFx4 LVT, 10 fF
``ahb_``                   fabric  2.5 ns       2.5 ns        BUFx4 LVT, 10 fF
``fault_irq``              fabric               2.5 ns        10 fF
``scan_*``                 core    430 ps       430 ps        BUFx4 LVT, 10 fF
=========================  ======  ===========  ============  =======================

The specification gives no budget for the scan ports, so they take the binning ports' figure, and chain 7's ports are timed on the fabric clock.
The resets are asynchronous at the pins and bounded by one core period to their synchronizers.

R19's models, read back in OpenSTA with propagated clocks at the ports, no port delay, 10 fF on outputs and 4 fF on ``binP_ready``, give these arcs (``check.txt`` of the views).
They count from the block's clock pin, so they include the insertion delay.

================================================  ===============  ===============  ===============
arc, R19 (ps)                                     SS               TT               FF
================================================  ===============  ===============  ===============
``core_clk`` to ``axi_wr0_awvalid``               857.7            653.5            535.4
``core_clk`` to ``bin0_ready``                    805.3            609.2            499.1
``core_clk`` to an output, longest                924.3            719.0            600.0
``core_clk`` to an output, shortest               646.8            506.3            421.2
setup / hold, ``bin0_addr[26]``                   -55.0 / 420.8    -75.7 / 326.9    -76.0 / 278.0
setup / hold, ``axi_wr0_awready``                 -112.5 / 418.7   -123.0 / 340.0   -125.8 / 296.8
widest hold of a core input (``bin1_addr[32]``)   459.3            359.7            307.1
``fabric_clk`` to an output                       211.8 to 262.1   155.1 to 184.5   122.1 to 141.2
================================================  ===============  ===============  ===============

At every corner the longest core arc ends at ``axi_wr3_bready``; the shortest ends at ``axi_wr0_wdata[24]`` at SS and TT and at ``axi_wr1_wdata[19]`` at FF.
The longest fabric arc ends at ``ahb_hrdata[31]``, and the shortest at ``ahb_hrdata[4]`` at SS and at ``scan_out[7]`` at TT and FF.

Power
=====

The block has one supply pair, VDD and VSS, with no other rail and no power switch.
Both are pins on the block's M9 straps, which in R13's LEF number 62 of each, 2.0 um wide at a 7.2 um pitch and running north to south, VDD and VSS alternating.
The grid runs from the M9 and M8 mesh through M7 strap pairs and M6 and M5 straps to the M1 rails, with M5 over the macros to reach their M4 pins.
Signals use M2 to M7, and the LEF obstructs every metal layer, so the top routes around the block.

No bump plan has been given for the block yet.
The static IR drop is judged with bumps of our own choosing, which the top should reproduce or replace with its real plan.
They sit in two rows on a 43.2 um grid with the rails alternating, 11 bumps a rail.
We assume that a pad layer above M9 joins each bump to every M9 strap of its rail under its 16 um pad (three straps, two at the west end).
Each of those straps is fed at the row's y and 7 um above and below it, which gives R13's sign-off 96 feed points a rail.

====  ==========  ==============================================
rail  row y (um)  bump x (um)
====  ==========  ==============================================
VDD   31.86       11.36, 97.76, 184.16, 270.56, 356.96, 443.36
VDD   75.06       54.56, 140.96, 227.36, 313.76, 400.16
VSS   31.86       51.36, 137.76, 224.16, 310.56, 396.96
VSS   75.06       8.16, 94.56, 180.96, 267.36, 353.76, 440.16
====  ==========  ==============================================

The limit is 2.5% of static drop a rail, with 3 mW for each SRAM at full access.
That limit is the block's share, because the drop in the top's grid adds to it.
R19 reads 1.62% (11.3 mV) on VDD and 1.72% (12.1 mV) on VSS with these bumps and a V1 rail cut every 0.432 um, so both rails meet the limit.
On the testbench's workload R19 draws 110.8 mW at TT, 90.2 mW of it in the SRAMs.
The power and IR drop figures are estimates, because the SRAMs' power comes from their typical-only models.
When the top gives its bump plan, the block's sign-off feed points will follow it.

Resets
======

Both resets are active low and asynchronous at the pins, and each is synchronized in its own domain.

* A reset pin must stay low for at least 3 cycles of its own clock, and both clocks must run meanwhile.
* Outputs keep their values for up to 3 cycles of their clock after a pin falls. During those cycles ``binP_ready`` and the AXI VALID outputs may still be high, unlike the AXI4 rule that VALID is low in reset. The fabric end, being in reset, must ignore them, and the tiler must treat a write accepted in that window as lost.
* The fabric slice's end of every AXI4 link must be reset by ``core_rst_n``, because the block forgets its outstanding transactions.
* HRESETn of the AHB-Lite bus must be ``fabric_rst_n``, so that the bus manager drives IDLE while the subordinate is in reset.
* The two resets may be applied alone or together, in any order.

================  ========================================================================================
reset             effect
================  ========================================================================================
``core_rst_n``    clears every translation, miss, replay, heap-table field, counter and the fault record,
                  and stops the pool; ``binP_ready`` and the AXI VALIDs stay low until the caches are swept,
                  about 16 + 256 core cycles after the pin rises; the AHB side answers ERROR until core-ready
                  has crossed to the fabric clock, at most 13 fabric cycles after the pin rises
``fabric_rst_n``  resets the AHB subordinate and ``fault_irq`` only; translation goes on, and an access
                  abandoned by the reset never completes a later one
================  ========================================================================================

The behaviour at each port is given in Backstay-MMU Interface, section Reset behaviour at the ports.

AXI4 links
==========

* The write managers issue single-beat INCR writes of 16 bytes with one ID, so the fabric must keep their order on each link. The walk manager relies on no order between its reads.
* A write manager holds at most 16 writes awaiting B, so full throughput needs B within about 16 cycles.
* The fabric must not make progress on the walk manager depend on progress on the write managers, because a write manager's replays wait for walks.
* A target that answers an entry write with an error must leave the entry unwritten, because the block returns the page to its free stack.
* Signals that would only be tied are left out and take their AXI4 defaults: AWID and ARID 0 where absent, LEN 0, SIZE the bus width (8 bytes on the walk manager), BURST INCR, LOCK, CACHE, PROT, QOS and REGION 0. RLAST is not an input.
* The constant outputs are ``axi_wrP_wlast`` (1), ``axi_pt_wlast`` (1) and ``axi_pt_wstrb`` (8'hFF). They stay as ports because the fabric routers expect them.
* Page-table reads, entry writes and pool reads need an ordinary memory target. An error response on them is handled as a fault, not a hang.

AHB-Lite and interrupt
======================

* The subordinate decodes a 4 KB window (``ahb_haddr[11:0]``). The bus decoder drives ``ahb_hsel``.
* Only word transfers are supported. Any other HSIZE ends with ERROR.
* ``fault_irq`` is a level on the fabric clock, high while any enabled bit of IRQ_STATUS is set.

Scan
====

* ``scan_en`` is low in functional mode and high during shift.
* ``scan_in[7:0]`` and ``scan_out[7:0]`` connect 8 chains. Chain 7 holds the fabric-domain flops and chains 0 to 6 the core domain.
* The RTL ties ``scan_out`` low, and the chains exist only after placement, so RTL simulation sees 0 on ``scan_out``. The delivered netlist holds the stitched chains.

Revisions A0 and B0
===================

The two revisions differ only in the arbiter in front of each L2 bank, and the driver tells them apart by REVISION.

=====================================  ======================  ======================================
item                                   A0                      B0
=====================================  ======================  ======================================
REVISION (offset 0x000)                0xA0                    0xB0
walker fill against lookups in a bank  the fill always wins    a lookup from a lane whose replay FIFO
                                                               holds more than 48 writes wins over
                                                               the fill
longest wait of a fill                 none                    four cycles
L2 hit latency of a direct write       at most 8 cycles        at most 8 cycles
=====================================  ======================  ======================================

Ports, registers, the register map and the driver sequence are the same in both revisions.
B0 lets a lane whose 64-word replay FIFO is close to full keep looking up while a fill waits.
A delayed fill never meets a second fill in its bank, and the walker reports an entry done only once its fill is written, so no lookup sees a stale or lost translation in either revision.
The rule is given in Backstay-MMU Specification, section ECO B0.

B0 awaits the customer's qualification of its driver, so both revisions are delivered.
The testbench's ``revision_arbitration`` test checks the rule of the revision it runs on, and it passes on the RTL of both revisions (bench of commit 3077152); it has not run on a B0 netlist.

Driver sequence
===============

1. Write POOL_BASE_LO, POOL_BASE_HI and POOL_SIZE while the pool is stopped, write POOL_PRODUCER, then write 1 to POOL_CONTROL.
2. For each heap, build its level-1 table and every level-2 table it needs, write HEAP_ROOT and HEAP_LIMIT, then write 1 to HEAP_CONTROL and wait until bit 0 reads 1.
3. On a pool-empty interrupt, add words to the ring and advance POOL_PRODUCER, or disable the heap.
4. To move the ring, write 0 to POOL_CONTROL and wait until STATUS shows the pool stopped, which follows the refill read in flight. The old ring's words from POOL_CONSUMER to POOL_PRODUCER have not been read and may be reused. Then write POOL_BASE_LO, POOL_BASE_HI and POOL_SIZE, read POOL_CONSUMER again (a size at or below it sets it to 0), fill the new ring from that word on, write POOL_PRODUCER and write 1 to POOL_CONTROL.
5. To retire a heap, write 0 to HEAP_CONTROL, then wait until LIVE_HEAPS clears for it and STATUS shows idle before the heap's pages are reused.

Open items
==========

In run R19, A0 of the current RTL, the block fails sign-off on these items, and every view built from R19 carries them.

* Hold misses on scan-in pins: -2.4 ps at SS (2 endpoints), -2.3 ps at TT (2) and -5.1 ps at FF (18), in both modes, the worst from lane 3's micro-TLB ``key[21]`` to lane 2's write-manager ``aw_out_addr[22]``. These paths stay inside the block, so the models do not carry them. Setup is met at every corner (+4.75 ps at SS).
* Four input pins on one net read 328.5 ps of slew at SS against 320 ps, and one register clock pin reads 61.8 ps at TT against 60 ps (lane 3's ``decision_data[5]``). The flow that made R19 runs none of the routed ECO rounds that brought R13's clock leaf nets within their bars.
* The die is 456.30 x 104.76 um (47,802 um2), one site wider than R13's 456.25 um and 5 um2 over the specification's limit, because the floorplan still derives the outline from the netlist. The LEF of R19 is the reference for the outline and the pins until the outline is frozen.
* The mean clock arrival at the registers is 539.6 ps at SS against the planned 450 ps (R19). The tree builder still balances the taps with delay buffers on the lane nets.
* The block holds 84,124 standard cells besides 5,704 tap cells in R19, against the specification's corrected plan of about 79,000 and the requirement's estimate of about 50,000. Of these, 5,366 are hold cells against the plan's 4,000.
* The flow's constraints leave ``scan_en`` free, so the flow times its paths at the core clock, while sign-off holds it constant in both modes.
* A write manager holds at most 16 writes awaiting B, so full throughput needs B within about 16 cycles.
* No bump plan has been given for the block, so the IR drop is judged with our own bumps.
* B0 is derived from R19's A0 by the ECO script (181 cells added, 0 moved, 21 removed) and routed, but it misses setup by 147.15 ps at SS on paths from the lanes' lookup requests through the new arbiter cells to the L2 SRAMs' address pins, and slew on 23 pins of the new cells' nets. Its sign-off verdict is open; its views are built and pass their read-back check.
* The figures of the sections above that are marked R13 (clock tree paths, port offsets by corner, pin rectangles) come from R13's views, whose RTL predates the repairs of the pool stop and of faulted entries, and have not yet been read from R19's views, which are built (``make views``, read-back check VIEWS PASS) and hold the arcs above.

The views themselves leave these out:

* The timing models cover functional mode only, use the SRAMs' typical view at every corner and hold no derate.
* The three SPEF files carry the same RC, because the kit has one set of extraction rules.
* The LEF has no antenna figures on its pins.
* The netlist has no supply pins, so an LVS at the top needs them from the LEF, or a netlist written with ``write_verilog -include_pwr_gnd``.
* The read-back check reads the timing models, the LEF, the netlist and the SPEF files, but not the two SDC files and not the GDS.
