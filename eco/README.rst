===========
Stepping B0
===========

B0 is A0 with the bank arbiter change of Backstay-MMU Specification, section ECO B0.
The A0 sources in ``rtl/`` and ``tb/`` stay as they are, so that make rebuilds the A0 database from them.
B0 is derived from the routed A0 database by a script, and is never placed or routed from scratch.

* ``b0_rtl.patch`` turns a copy of ``rtl/`` into B0 (``patch -p1`` from the repository root). It touches ``mmu_l2_bank``, the bank instances in ``backstay_mmu`` and REVISION in ``mmu_pkg``.
* ``b0_tb.patch`` is applied in the same way to a copy of ``tb/``. It adds ``tb/b0_arbitration.svh`` with the B0 arbitration tests and changes the one line of ``backstay_mmu_tb.sv`` that starts a run, so that it still applies while other tests are added to ``tb/``.
* ``b0_design.py`` writes ``build/b0/design.json`` from ``design.json`` with the file paths moved into ``build/b0``. With the testbench patch it also adds the run ``+test=arbitration``.
* ``b0_patch.py`` works out the logic patch from the A0 and B0 synthesized netlists.
* ``b0_eco.tcl`` applies that patch to the routed A0 database.
* ``b0.mk`` holds the make targets below. The top Makefile includes it.

==================  ===================================================================================
target              does
==================  ===================================================================================
``b0-rtl``          copies ``rtl/`` (and ``tb/`` with its patch) to ``build/b0``, applies the patches and
                    writes ``build/b0/design.json``
``lint-b0``         Verilator lint of the B0 copy, with the options of ``make lint``
``bench-b0``        ``signoff run signoff/backstay_mmu_b0.toml --only lock,design,bench``
``b0-patch``        regenerates ``b0_rtl.patch``
``b0-tb-patch``     regenerates ``b0_tb.patch``
``b0-synth``        synthesizes the B0 copy with the A0 synthesis stage and settings in ``build/b0/flow``
``b0``              ``b0-synth``, then ``b0-eco``
``b0-eco``          writes the logic patch, applies it to the routed A0 database, and runs the flow's final
                    report and GDS steps on the result (``build/b0/flow``, variant ``b0``)
==================  ===================================================================================

The patches are generated, not written by hand.
To change the RTL patch, run ``make b0-rtl``, edit the copy in ``build/b0/rtl``, and run ``make b0-patch``.
That target runs ``diff -ruN a/rtl b/rtl`` on copies of ``rtl/`` and ``build/b0/rtl`` and drops the timestamps from the file lines.
The testbench patch is changed in the same way, by editing ``build/b0/tb`` and running ``make b0-tb-patch``.
Note that ``make b0-rtl`` copies ``tb/`` afresh and so discards edits in ``build/b0/tb``, and that the copy must be made from the current ``tb/``, or the diff also reverses the tests added there since.

Arbitration tests
=================

The run ``+test=arbitration`` exists only in the B0 bench and checks the rule of Backstay-MMU Interface, section Revisions, and the cycles of Backstay-MMU Specification, section ECO B0.
Every lookup that issues directly is compared with a reference of the B0 arbiter in the bench, which replays the bank's eligible lookups, the lanes' flags and the fill cycle by cycle and gives the edge at which AWVALID must rise.
The delay from a walk's level-2 R handshake to its fill's first due cycle is not part of the rule, so ``fill_due_calibration`` measures it first with a lone lookup from a port without a backlog.
It finds 4 cycles, and exactly one offset must lose one cycle to the fill.

========================  ==============================================================================
test                      checks
========================  ==============================================================================
``backlog_threshold``     port 0 holds exactly 48 replays and then 49, and it and port 3 meet the fill of a
                          walk in bank 1 at 11 offsets. At 48 the fill wins, at 49 port 0 wins in 4 cycles,
                          and every lookup issues at the edge the reference gives.
``flagged_lanes``         ports 1 and 2 hold 50 replays, and all four ports meet a fill in bank 1 at 12
                          offsets with the pointer on lane 0. The offset at which all four meet the due
                          fill must give the worked case of the specification (4, 5, 7 and 8 cycles).
``forced_fill``           all four ports hold 50 replays and stream L2 hits into bank 2, so a flagged
                          lookup is eligible in every cycle. Each of four fills must be written in its
                          fifth due cycle, and all 480 lookups must issue as the reference gives.
``delayed_fill_lookups``  ports 1 and 2 hold 50 replays. At 8 offsets around the due cycle, ports 1 and 3
                          look up the page that the fill writes and port 2 another page of its set. A
                          lookup of the fill's page granted before the write must not issue as a hit,
                          and one granted after it must hit. The other page must hit on the old contents
                          before the write, and after it either hit or be walked again. The fill's
                          level-2 entry must be read once, and every write must issue to its one PPN
                          once the backlogs are released.
========================  ==============================================================================

The throughput and latency goals are checked on B0 by the bench's own ``workload`` run under ``make bench-b0``.
Run on the A0 RTL, all four tests fail. In copies of the B0 RTL, ``forced_fill`` fails with the fill wait limit lowered to 3, and ``backlog_threshold`` fails with the flag set above 47 replays.
The tests cannot see the cycle in which a lane's 49th replay is appended, so the one-cycle lag of the flag behind the count is not checked.

Inputs
======

``b0-eco`` starts from the final database of the A0 eco variant and its SDC (``B0_START``, ``B0_START_SDC``) and from the A0 synthesized netlist (``B0_A0_NETLIST``).
Each can be pointed at another run, for example ``make b0-eco B0_START=/path/6_final.odb B0_A0_NETLIST=/path/1_2_yosys.v``.
``B0_ROUTE_END_ITERATION`` limits the detailed router's passes and is empty by default, so the router runs to its end.

Logic patch
===========

No tool computes a functional patch, and flat synthesis with ABC maps the unchanged logic of B0 differently from A0, so the netlists cannot be compared gate by gate.
``b0_patch.py`` compares them by function instead.

* Both netlists are simulated over 8,192 random patterns with the cell functions from the Liberty files. Registers, ports and macro outputs are the free inputs, and a register gets the same vector in both netlists by its RTL name.
* An endpoint (register data pin, clock-gate or macro input, output port) whose vector differs between A0 and B0 has a new function.
* An A0 net in the cones of those endpoints whose vector lies close to one that only B0 has, and only after the new registers, may be cut: it keeps its loads and gets a driver that gives the B0 function.
* Cuts are taken greedily, the one that removes the most wrong endpoint bits for the fewest new gates first, and a cut that would change an endpoint that B0 keeps is never taken.
* An endpoint that is still wrong is driven from copied B0 logic directly.
* The B0 gates behind each cut and each new register are copied down to A0 nets that keep their function and already carry what is needed.
* The patch as written is then applied to a copy of the A0 netlist and simulated again with fresh patterns. The script stops if any endpoint differs from B0.

On run R3 the patch has 16 new registers, 160 new gates, 20 cut nets and one rewired register (bit 4 of the revision in the register read data).
Random simulation is not a proof. The sign-off ``equiv`` check proves the final netlist against the B0 netlist.

Physical patch
==============

``b0_eco.tcl`` finds every object by query. It names only the RTL's registers.

* New registers are created as SDFH, as A0 swaps its flops after the floorplan. New gates keep their synthesized names behind ``b0_``.
* A cut net's A0 driver moves to a net of its own (``b0_was_`` and its name), from which the new logic can still take the old function. Gates that end up driving nothing are removed, with any repair buffers behind them.
* Each new cell belongs to the bank whose registers it meets and is placed in that bank's arbiter channel, the gap between the bank's two L2 ways. A script legalizer puts it on the free sites nearest to the mean place of its neighbours, on the site grid and in the row's orientation. Only filler under a new cell is taken out, and every other cell stays where it is.
* A new register joins the nearest leaf net of the existing clock tree that clocks A0 registers on its own B0 clock net. The tree's cells are not touched.
* The scan chains are traced from ``scan_in`` through the SI pins. A new register goes into the chain of the nearest register on its clock that is not a synchronizer first stage, straight after it, and takes its scan enable. The chain list of B0 is written as ``scan_chains.json`` beside the database.
* New gates on nets that span more than 10 um take a stronger drive of their kind. The resizer is not used, because with the A0 cells dont_touch it stops on the first A0 load that it would buffer (RSZ-3006), and without that it works on every A0 endpoint.
* Every touched net loses its wires, is routed again incrementally and then by the detailed router, and the channels are filled again.
* The script prints cells added, moved, removed and resized against the A0 database, with filler apart, and stops after writing the database if added plus moved plus removed is over 400.
* ``B0_DETAILED_ROUTE=0`` skips the detailed router and leaves the touched nets with global routes only. Such a database serves the logic checks (``frozen``, ``equiv``, ``rtl``, ``structure``) while the router runs, and is not for sign-off.

The result is ``6_1_fill.odb`` and ``6_1_fill.sdc`` of the variant ``b0`` in ``build/b0/flow``, on which the flow's own final report and GDS steps write ``6_final.odb`` and ``6_final.gds``.

Reproducibility
===============

The result depends only on the inputs.

* Random patterns come from a fixed seed and the register, port or macro pin name, not from the order of the netlist.
* The Python lists are sorted by name, and a tie goes to the first name. The Tcl script walks the database in its own order, which is fixed for a given start database, and its choices (channel site, clock leaf, chain position) keep the first of equal candidates.
* The router and the global router run with the flow's ``OR_SEED`` and a fixed thread count (``B0_CORES``, 3).

Run on R3
=========

We tried the script on the final database of run R3 (base variant, since R3 has no eco variant) with ``B0_ROUTE_END_ITERATION=2``.
A second run with ``B0_DETAILED_ROUTE=0`` wrote a copy before detailed routing, on which the flow's final report and GDS steps ran and the ``frozen``, ``equiv``, ``rtl`` and ``structure`` checks of the B0 configuration were run (variant ``b0_groute``).
Both runs logged the same register places, clock leaves, chain positions, counts and slacks up to the detailed router.
The detailed router's pin access covers the whole die, and on two threads beside the A0 route it had reached 10,000 of about 47,000 groups after 18 minutes, so this record has no routed B0 database, no routed GDS and no timing of routed B0 nets.

=====================================  =========================================================
item                                   R3
=====================================  =========================================================
cells added, moved, removed, resized   176, 0, 24, 0 (sign-off ``frozen`` gives the same)
filler taken out, put in               185, 172
nets rerouted (sign-off ``frozen``)    199
scan chain lengths                     2411, 2411, 2412, 2420, 2417, 2411, 2410, 106 (A0: 2411 x 6, 2410, 106)
worst setup slack, global route        -549.95 ps at SS, L2 way write data of bank 0
worst setup slack, final report        -79.31 ps at SS, A0's own miss, since the unrouted touched nets have no extracted wires
sign-off checks                        ``frozen``, ``equiv``, ``rtl``, ``structure`` pass
=====================================  =========================================================

Open items:

* Setup is not met on the patch. The bank registers that feed the new arbiter logic sit away from the channel in the A0 placement, and the new fill-wait logic adds depth before the fill write, which drives the 86 write-data pins of the two ways. Sizing took the worst slack from -1218 to -833 ps on placement estimates. Buffering and moving the logic out of the channel are not done.
* The new registers join chains by distance, so chains 3 and 4 grow by 9 and 6 registers and the chains are no longer balanced to one register.
* The random simulation in ``b0_patch.py`` is not a proof. The ``equiv`` and ``rtl`` checks are.
