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
``scan-shift-b0``   the scan shift simulation on B0's final database with the chain list that the ECO wrote
``four-state-b0``   the four-state simulation on the netlist of B0's final database
==================  ===================================================================================

Both checks read ``B0_CHECK_DB`` (default: B0's ``6_final.odb``) and fail when it or the chain list is missing.
``four-state-b0`` writes the netlist from the database and puts the kit's cell models in front of it, in one file that ``four_state.py --replace`` takes in place of the RTL top level and the clock-gate model.
Its outputs are declared ``output logic``, because the script finds the control outputs that the bench must sample from such declarations.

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

``b0-eco`` starts from A0's final database, the hold step's Vt swaps after the route (variant ``hold_vt``), with its SDC and SPEF (``B0_START``, ``B0_START_SDC``, ``B0_START_SPEF``), from the A0 synthesized netlist (``B0_A0_NETLIST``) and from the violation report of A0's last route, the route stage's (``B0_BASE_DRC``), which bounds B0's route.
Each can be pointed at another run, for example ``make b0-eco B0_START=/path/6_final.odb B0_A0_NETLIST=/path/1_2_yosys.v``.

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
* Each new cell is aimed at the mean place of the existing cells on its nets, and a script legalizer puts it on the free sites of any row nearest to that aim, on the site grid and in the row's orientation. Only filler under a new cell is taken out, and every other cell stays where it is.
* The cells are not held in the bank channels (the gaps between the two L2 ways of a bank). A0 placed each bank's arbiter registers and the root of its write-data buffer tree well away from the channel, about x = 175 to 210 um for bank 0 against a channel at 69 to 86 um, so the new logic sits beside them instead.
* A new register joins the nearest leaf net of the existing clock tree that clocks A0 registers on its own B0 clock net. The tree's cells are not touched.
* The scan chains are traced from ``scan_in`` through the SI pins. A new register goes into the chain of the nearest register on its clock that is not a synchronizer first stage, straight after it, and takes its scan enable. The chain list of B0 is written as ``scan_chains.json`` beside the database.
* Each new gate takes the smallest drive of its kind, not below the synthesized one, that carries its load at no more than 4 fF a unit of drive, the load being its loads' input capacitance and 0.15 fF for each um of the net's span. An earlier rule gave every net over 10 um the strongest drive, and on run R12's database its INVx8s (4.4 fF of input each) slowed the A0 gates in front of them: setup through the new cells -11.18 ps at SS on placement estimates, +22.43 ps with the load rule.
* The resizer is not used. With the A0 cells dont_touch it stops on the first A0 load that it would buffer (RSZ-3006), and without that it works on every A0 endpoint. With A0 dont_touch and only sizing and Vt moves, its setup repair on R12's database took the worst slack from -11.18 to -102.94 ps before its first move, as it estimated again nets that the SPEF had given, and ended at -85.03 ps.
* An endpoint whose shortest path passes a new cell and misses 10 ps of hold (``B0_HOLD_MARGIN``) at either flow corner gets an RVT delay cell in front of it, sized by the shortfall, if its setup slack exceeds the setup margin and three times the shortfall. Up to four rounds, each on fresh parasitics. On R12's database: 11 delay cells, and the worst hold through the new cells from -25.59 ps (a scan path from a new register) to +10.23 ps at FF.
* The script reports the worst setup and hold slack and their totals at each corner, and the worst path through the new cells in full. Nets that the ECO left as they were keep A0's extracted parasitics: the script writes a copy of A0's SPEF without the touched nets (``spef_without_nets.py``) and reads it over placement estimates, so the touched nets are judged on placement estimates.
* Every touched net loses its wires and its old guides, and a global route of those nets alone gives them new guides, as in A0's routed ECO stage. The global router's incremental mode is not used, because a session on a routed database has no global routes of its own, and in the A0 stage it stopped the setup repair (GRT-0703).
* The script prints cells added, moved, removed and resized against the A0 database (filler not counted) and stops if added plus moved plus removed is over 400. It writes ``7_b0_repaired.odb``.
* The incremental detailed route runs in a session of its own with A0's route script (``flow/eco_route.tcl``): a marker pass over the die routes the nets without wires, the router's repair rows follow, and the route must end with no more violations than A0's last route. The rows are then filled, the new filler named ``B0_FILLER_``.
* ``B0_STOP_BEFORE_ROUTE=1`` stops before the detailed route and leaves the touched nets with guides only. Such a database is not routed and not for sign-off.

The result is ``6_1_fill.odb`` and ``6_1_fill.sdc`` of the variant ``b0`` in ``build/b0/flow``, on which the flow's own final report and GDS steps write ``6_final.odb`` and ``6_final.gds``.

Reproducibility
===============

The result depends only on the inputs.

* Random patterns come from a fixed seed and the register, port or macro pin name, not from the order of the netlist.
* The Python lists are sorted by name, and a tie goes to the first name. The Tcl script walks the database in its own order, which is fixed for a given start database, and its choices (site, clock leaf, chain position) keep the first of equal candidates.
* The router and the global router run with the flow's ``OR_SEED`` and a fixed thread count (``B0_CORES``, the route stage's 12).

Run on R3
=========

We tried the script on the final database of run R3 (base variant, since R3 has no eco variant) with ``B0_ROUTE_END_ITERATION=2``, a limit on the router's passes that the script no longer has.
A second run that skipped the detailed router wrote a copy before detailed routing, on which the flow's final report and GDS steps ran and the ``frozen``, ``equiv``, ``rtl`` and ``structure`` checks of the B0 configuration were run (variant ``b0_groute``).
The detailed router's pin access covers the whole die, and on two threads beside the A0 route it had reached 10,000 of about 47,000 groups after 18 minutes, so this record has no routed B0 database, no routed GDS and no timing of routed B0 nets.

That first version held every new cell in a bank channel and gave -549.95 ps of setup at SS on global-route parasitics, on the write data of bank 0's way 0.
The path ran from lane 3's ``l2_key[0]`` register (x = 321 um) through A0's eligibility gate (x = 235 um) into the new fill-deferral logic, then through A0's buffer tree for the write data (root at x = 177 um) to the SRAM pins (x = 84 um).
The new logic of that path sat at x = 372 um, in bank 3's channel.
Each cell had been given the bank whose registers it met, counted over its nets, and every bank reads the four backlog flags.
Bank 3's cells were counted first and then drew the other banks' cells through those shared nets, so the fill-write logic of banks 0, 1 and 2 went to bank 3's channel.
The wire from x = 235 um to 372 um and back to 177 um cost about 600 ps (the AND4 output at 400 ps slew, 65 fF on one new NAND2).

Bank channels play no part now, and each new cell goes to the free sites nearest to the mean place of its neighbours.
The run below used ``B0_STOP_BEFORE_ROUTE=1`` on R3's database and the R3 A0 netlist, with two threads.

=====================================  ===================================  ===================================
item                                   cells in bank channels               cells beside their neighbours
=====================================  ===================================  ===================================
cells added, moved, removed, resized   176, 0, 24, 0                        176, 0, 24, 0
filler taken out, put in               185, 172                             235, 281
scan chain lengths                     2411, 2411, 2412, 2420, 2417,        2411, 2416, 2413, 2419, 2412,
                                       2411, 2410, 106                      2411, 2410, 106
setup, placement estimate, SS          -1218.14 ps (-833.05 ps sized)       -136.23 ps (-100.35 ps sized)
setup, global route, SS (total)        -549.95 ps (-192,696 ps)             29.49 ps (0)
hold, global route, SS (total)         -98.77 ps (-7,714 ps)                -98.77 ps (-7,722 ps)
setup, global route, FF                70.75 ps                             296.97 ps
hold, global route, FF (total)         -69.70 ps (-12,311 ps)               -69.70 ps (-12,438 ps)
hold through the new cells             17.30 ps                             16.33 ps
=====================================  ===================================  ===================================

A0's chains are 2411 registers six times, 2410 and 106.
The worst hold slack is the same in both columns and lies on paths that do not pass the new cells, so it is the start database's own figure on global-route parasitics, not a result of the patch.

On the same database ``scan-shift-b0`` passes with B0's chain list: every chain shifts 64 bits through with no mismatch.

Open items:

* The 29.49 ps of setup on bank 0's write data rest on global-route parasitics. Placement estimates give -100.35 ps on the same logic, and the routed B0 database, its extracted parasitics and its timing do not exist yet. If the routed timing misses, the next step is a resizer repair limited to the nets of the new cells, whose added and moved cells count in the disturbance.
* The path still runs through A0's write-data buffer tree (four levels, about 230 ps from its root to the SRAM pin) and starts at lane 3's register, whose clock arrives 180 ps after the SRAM's at SS.
* The new registers join chains by distance, so chains 1 to 4 grow by 5, 2, 8 and 1 registers and the chains are no longer balanced to one register.
* ``four-state-b0`` fails on the B0 database of this run: 4,152 unknown values, which are all the 1,038 core samples of ``scan_out[0]`` to ``scan_out[3]``. Each of those pins follows the last register of its chain, which has no reset, while the RTL ties the scan outputs low. Every other control output is known from the third edge. The same target on R3's A0 database gives the same 4,152 values on the same four pins, so the cause is A0's chain order and not the patch.
* The random simulation in ``b0_patch.py`` is not a proof. The ``equiv`` and ``rtl`` checks are.
