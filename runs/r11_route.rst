==========================================================
Run R11: A0 rebuilt and routed with the rail vias split
==========================================================

R11 rebuilds A0 from an empty build folder on a new machine of the same kind, with ``make global_route`` at commit 383caac, and then runs the route stage at commit b1d1a51, which splits the M1 to M2 rail via arrays before the router reads the grid (``flow/split_rail_vias.tcl``).

Global route
============

Synthesis to global route took about 37 minutes (36 min 37 s in the stage logs).
The global route again equals R6's and R10's exactly: 1,001,772 um of global wire, setup -0.89 ps (TNS -2.11 ps) and hold -34.27 ps (TNS -2,818.35 ps) on global-route parasitics, from the flow's own report.

Where the router spends its time
================================

While a trial (below) ran, the router's first iteration was sampled on 6 threads:

* ``perf record`` for 30 s (35,714 samples): ``frLayer::getMinSpacingValue`` 14.7%, ``FlexGridGraph::search`` 4.7%, ``FlexGridGraph::isExpandable`` 3.9%, ``FlexDRWorker::modMinSpacingCostViaHelper`` 2.8%, memory allocation and page clearing about 10% together. The binary has no frame pointers, so this profile has no callers.
* Four ``gdb`` stack snapshots of all threads: of 23 worker stacks, 17 were inside ``FlexDRWorker::initMazeCost_fixedObj``, called from ``FlexDRWorker::init``, and 6 in the maze search itself.

So most of a worker's time goes to entering the fixed shapes of its window into its grid graph, not to searching routes.
The most numerous fixed shapes in this block are the grid's: 3,155,218 V1 cuts join the M1 and M2 rails, one every 36 nm along every rail, with the M2 to M5 stacks beside them.

The rail via split
==================

The grid generator joins each row's M1 and M2 rails with one via array as long as the rail: 190 arrays of 12,553 cuts across the full rows, 1,924 arrays in all.
``split_rail_vias.tcl`` replaces every array of more than 64 cuts by arrays of at most 64 (50,300 arrays), with each cut where it was; the script compares the cut centres before and after and stops the flow if they differ, and ``make split-rail-vias-bad`` shows it stopping on a case that cannot be split on the grid.
The pdngen option ``-max_columns`` was tried first on the floorplan database and does not serve: it keeps one array a row and puts 100 cuts at its centre, which would leave most of each rail without a V1 cut.

Trial: on R11's global route, two router calls of 6 threads each ran side by side with the same arguments (``-or_seed 7``), one on the database as it is and one after the split.

========  ===========  ===========  ================================
progress  unsplit      split        memory at that point (both)
========  ===========  ===========  ================================
10%       2 min 41 s   2 min 35 s   11.2 GB
20%       5 min 8 s    5 min 5 s    20.7 to 20.8 GB
30%       not reached  7 min 51 s   25.2 GB (split)
========  ===========  ===========  ================================

At 11 min 50 s the kernel stopped the unsplit call for lack of memory (25.7 GB resident, beside the split call's 24 GB on a 47 GB machine), before it reached 30%; the split call was stopped by hand after that.
One trial on a shared machine, so it gave a lead and not a measurement; the route stage was then run with the split.

Router
======

The route stage started at 18:22 as one router call on 12 threads, with no other flow work on the machine.

============  ==========  ============  ===========  ============  =================================
iteration     violations  wall time     CPU time     peak memory   R10 / R8, unsplit, same settings
============  ==========  ============  ===========  ============  =================================
pin access    -           about 3 min   -            -             3 min 0 s
0             25,951      36 min 26 s   7 h 3 min    35.6 GB       25,961 in 45 min 32 s, 8 h 52 min
1             3,145       58 min 36 s   11 h 27 min  38.4 GB       R8: 3,107; R10 50% at 38 min 14 s
============  ==========  ============  ===========  ============  =================================

Against R10, on the same kind of machine with the same thread count, the first iteration took 20% less wall time and 21% less CPU time, and the second reached 50% of the die after 30 min 0 s against 38 min 14 s.
The counts differ slightly from R8's (25,951 against 25,961 after the first iteration), because the router reads the rails as other objects; the cuts are the same.
The peak memory did not change: it grows with the share of the die done (11 GB at 10% of the first iteration, 20 GB at 20%, 34 GB at 80%), on 6 threads as on 12, so it is not held by the threads' workers.

The router's later iterations
-----------------------------

============  ==========  ============  ===========
iteration     violations  wall time     CPU time
============  ==========  ============  ===========
2             1,842       31 min 15 s   5 h 53 min
3             54          16 min 5 s    2 h 55 min
4             12          4 min 25 s    6 min 48 s
5             4           2 min 35 s    2 min 36 s
6             3           1 min 43 s    1 min 43 s
7             3           1 min 27 s    1 min 27 s
8             0           8 min 39 s    1 h 32 min
============  ==========  ============  ===========

The router ended its own schedule at zero violations after nine iterations, 2 h 41 min 39 s and 29 h 3 min of CPU time in all, with 912,126 vias and 835,096 um of wire.
This is the first complete route of A0.
The last violations before the end were four M2 and M3 spacing and short markers near a VSS via stack and the hub's ``clknet_0_hub.g_entry[8].ppn_clock`` at x = 110.5 and 278 um (report of the fifth iteration).

The stage's script then failed after writing ``5_2_route.odb``: the log shows "Route: 0 violations left", and then "Error: detail_route.tcl, 42 invalid command name "oute:"", so make stopped before the stage's fill and copy steps.
The database had been written (its time stamp is 5 s after the router's report), and a copy was kept.
The remaining commands of the stage's recipe (the flow's ``do-5_3_fillcell do-5_route do-5_route.sdc``, the check for SDC objects that match nothing, and the stage mark) were run by hand from ``make -n route``, without changing any file, so the stage's key is that of commit 0b50824.
The cause of the error is not known: the same sequence of ``tee``, ``puts``, ``file delete`` and ``write_db``, with the router's snapshot debug on, ran without error on an empty block, so it needs the router's run; the script's tail is changed after this run (see the end of this record) and has not yet run on a full route.

Final stage and the layout
==========================

``make final`` took the route stage's database to ``6_final.odb`` (the fill step copies it, since the kit has no metal fill, and the final report took 5 min 16 s).
The flow's final report, on the platform's extraction: setup -41.59 ps (TNS -277.84 ps) and hold -33.26 ps (TNS -2,777.52 ps), and 44 scan-enable pins over the slew limit at SS, the worst 379.84 ps against 320 ps on lane 2's write manager registers.
The database holds 82,343 standard cells besides 5,704 tap cells, 124,591 fill cells and the 16 macros, with 11,517 timing repair buffers, 5,173 clock buffers and 1,240 clock gates.
The layout picture is ``pictures/r11_routing.png``.

Routed ECO stage
================

``make eco`` ran on that database and was stopped by hand inside its incremental route, to leave the machine's memory to a sign-off run on the route stage's database.

* Its report before repair matches the final report (setup -41.59 ps, hold -33.26 ps, the same 44 slew misses).
* The repairs ran with no parasitics source: the resizer warned "no estimated parasitics. Using wire load models" before each of them, so they did not see the extracted parasitics. The design repair found 4 slew violations where the report lists 44, and its figures after repair (setup -0.00 ps, hold +2.00 ps after 78 resized cells and 5 hold buffers for 1,127 failing endpoints) are estimates without wire parasitics on the 2,530 touched nets, not results. The same 44 slew misses were still listed after it.
* The incremental route's first session stopped on a pin without an access point (DRT-1231, the scan-enable pin of lane 1's write manager ``g_slot[10].address[8]`` register), after its marker pass had reached 20% of the die in 8 min 49 s. The stepped router removed that net's wires and opened a new session, as it is built to do; that session's pin access took about 2 min, and its marker pass reached 30% of the die after 14 min 10 s with 2,991 violations counted and 38.8 GB in use, when it was stopped.

So the routed ECO stage needs two changes before it can close A0: its repairs must read the extracted parasitics, and its marker pass costs about as much as a router iteration (about 45 minutes here) before any repair row starts.

Sign-off of the route stage's database
======================================

With the routed ECO stage stopped, ``signoff run`` judged the route stage's final database: a flow folder outside the checkout holds links named as the ECO's results (``eco/6_final.odb`` and ``eco/6_final.gds``) to the base variant's ``6_final.odb`` and to a GDS written from it by the flow's own GDS step, and the run was ``signoff run signoff/backstay_mmu.toml -D flow=<that folder> -j 14 --out build/signoff/r11_route`` (plain, not ``--record``, with the pending list of commit 0b50824).
It took 26 minutes.

Verdict: SIGNOFF FAIL, 22 checks pass; failed: routing, drc, lvs, electrical, record; open: slack, clocks.

==========  ======  =====================================================================================================
check       result  what it says
==========  ======  =====================================================================================================
routing     fail    6 of 8 items pass; the two that fail are the pending rows for routing rules and shorts, under which nothing fails any more
drc         fail    3 of 4 items pass; the one that fails is the pending row for DRC rules, under which nothing fails. The deck ran on 102 of the die's 506 windows, and 88,855 markers lie in 17 rules that stock blocks break too, which the check does not judge
lvs         fail    7 of 8 items pass; the one that fails is the pending row for shorts, under which nothing fails. The check traces the GDS's metal and vias to the cells' pins (the kit has no LVS deck), with the macros as their LEF pins
ir          pass    VDD 1.61% (11.3 mV) and VSS 1.72% (12.0 mV) at the walk-cache macros, against 2.5%
power       pass    111.5 mW at TT on the workload (macros 90.2 mW, clock 14.0 mW)
electrical  fail    scan-enable pins over 0.32 ns of slew: 29 at SS, 37 at TT, 44 at FF, the worst 0.380 ns at FF on lane 2's write manager registers
slack       open    setup -42.1 ps at SS on 25 of 36,560 endpoints (``bin0_addr[30]`` to lane 0's input-stage head register); hold -33.3 ps SS (44 endpoints), -25.6 ps TT (122), -22.0 ps FF (724), the worst paths ending on scan inputs
clocks      open    port registers up to 67.7 ps from the mean of 566.1 ps at SS (198 of 2,858 over 53.6 ps), 48.5 ps at TT; clock-pin slew 107.8 ps at TT on 23 pins against 60 ps
record      fail    the recorded figures are R3's: cell area 14,205 against 14,988 um2, setup -42.1 against -81.4 ps, wire 835,210 against 815,560 um
==========  ======  =====================================================================================================

Every other check passes as before: lock, size, placement, structure, design, grid, bench, crossings, equiv, coverage, parasitics, corners, macros, power, gatesim, rtl, mutants, exceptions, constrained, sdc and goals.
So the complete route leaves A0 with no routing, DRC, LVS or IR miss, and its open items are the timing ones that the routed ECO stage is built for: setup, hold, the scan-enable slews and the clock-pin slews, besides the clock tree's port-register skew.
The pending rows for routing, DRC and LVS were removed after this run, and the rows for slack, clocks, the scan-enable slews and size carry R11's figures.

A trial of the ECO's design repair
==================================

The resizer has a parasitics source that names the router's wires (``est::set_parasitics_src detailed_routing``).
A trial on R11's final database, with the extracted parasitics read and that source set, stopped in ``repair_design`` on its first net: "RSZ-0074 Failed to build tree from global routes ... found route to 1 pins, expected 5", because a session that starts from the routed database has no global routes for the incremental global router to hand over.
The routed ECO stage therefore needs a global route in its own session (or another way to give the resizer the extracted parasitics) before its repairs can be judged; that is not done yet.

The route stage's script
========================

After this run the tail of ``detail_route.tcl`` is changed: the router's output is no longer captured with ``tee`` into a second log and read back, the violation count comes from the router itself (``detailed_route_num_drvs``), and the database is written first.
This change is not yet run on a full route; the next run of the route stage is its test.
