==================================================================
R19: A0 of the current RTL with sparser rail cuts and early hold
==================================================================

The machine was replaced again before this session, and its build folder was empty.
R19 builds A0 with make from commit 9e146f1's RTL and the flow of commit 44ea69d, on 15 cores and 47 GB.
Three flow changes go in before the stages that read them:

* The M1 to M2 rail connection takes a V1 cut every 0.432 um instead of every 36 nm (``flow/pdn.tcl``), because the router spent most of its time entering fixed shapes and the rail cuts were the most numerous of them (run R11's profile).
* The repair on the global route also repairs hold, with a margin of 5 ps and RVT buffers and delay cells only (``flow/grt_repair.tcl``), so that hold no longer waits for the routed ECO rounds.
* The detailed route runs on 14 threads instead of 12.

After the route, A0's chain now runs two Vt swap steps on the route stage's database (setup, then hold) and none of the routed ECO rounds (specification, section After the route).

Stages
======

===================================  ================  ===================================================
stage                                wall time         figure
===================================  ================  ===================================================
synthesis to the tree stage          about 62 min      tree stage after its hold repair: setup -0.47 ps, hold -1.14 ps, as R18
global route with repair             49 min 18 s       setup -14.03 ps (TNS -95.82 ps), hold +1.57 ps, no overflow
route, iteration 0                   1 h 10 min 52 s   26,287 violations, 15 h 58 min of CPU time, peak 26.7 GB
route, iteration 1                   1 h 36 min 24 s   3,047 violations, 21 h 50 min of CPU time, peak 29.8 GB
route, iteration 2                   51 min 41 s       1,919 violations, 11 h 0 min of CPU time
===================================  ================  ===================================================

The hold repair found 2,202 endpoints below its margin and added 2,173 hold cells, and the repair before it left 149 setup endpoints (38 buffers, 119 cells resized).
The hold repair then took setup from about 0 to -14.03 ps, and it spent most of its 40 minutes on scan-in pins.
The global route's database holds 84,124 standard cells besides 5,704 tap cells, 5,366 of them hold cells (3,193 from the tree stage), counted by master and name on the database.

Rail cuts
=========

================================  ==============  ==============
fixed shapes of the grid          R18             R19
================================  ==============  ==============
V1 rail cuts                      3,155,218       263,833
router iteration 0, wall time     1 h 26 min      1 h 10 min 52 s
router iteration 0, CPU time      16 h 38 min     15 h 58 min
router iteration 1, wall time     2 h 17 min      1 h 36 min 24 s
violations after iteration 1      2,969           3,047
threads                           12              14
violations after iteration 0      25,988          26,287
================================  ==============  ==============

The CPU time fell by 4% only, so the rail cuts are not what the workers spend their time on, and the shorter wall time comes mostly from the two more threads.
One ``gdb`` stack sample of the 14 workers in iteration 0 found 7 of them in ``FlexDRWorker::initMazeCost_fixedObj``, as in R11.
A count on the global route's database gives the other fixed shapes: 1,135,567 pin shapes and 1,427,074 obstruction shapes of the placed cells, and on the grid 512,244 V8 cuts, 206,388 V7 cuts, 63,117 V2, 42,078 V3, 54,766 V4, 6,384 V5 and 44,688 V6 cuts.
Which of them make the cost, or whether it comes from the clock nets' non-default rules, has not been found.

The router's first iteration left these violations (M1 to M7, rows summed over the cut layers):

==================  ======  ======  ======  ======  ======  ======  ======
type                M1      M2      M3      M4      M5      M6      M7
==================  ======  ======  ======  ======  ======  ======  ======
end-of-line keep    0       5,784   466     1,052   204     120     21
recheck             39      5,052   3,024   870     247     63      6
short               0       1,287   396     625     467     174     6
metal spacing       237     506     1,531   935     558     117     8
end of line         0       758     127     193     45      30      7
==================  ======  ======  ======  ======  ======  ======  ======

Cut spacing added 427 on V3, 592 on V4, 93 on V5 and 20 on V6.

Continued route
===============

A later session kept the build folder and took the route up with ``make route-continue`` from the third iteration's database (``drt_iter2.odb``, 1,919 violations), on 14 threads.

==========================================  ==============  ==============  ===========
continued route                             wall time       CPU time        violations
==========================================  ==============  ==============  ===========
marker pass, non-default rules kept         1 h 26 min 0 s  19 h 28 min     8,733
marker pass, rules taken off 2,592 nets     12 min 35 s     2 h 33 min      1,172
iteration 3 (first repair row)              13 min 18 s     2 h 42 min      35
iteration 4                                 49 s            2 min 11 s      5
iterations 5 to 16                          under 1 min                     5
==========================================  ==============  ==============  ===========

The first attempt kept the non-default rules on the clock nets, which a new router session reads at every shape of a routed net, its pin shapes too (specification, section Routed ECO rounds).
Its marker pass found 8,733 violations where the stopped session had left 1,919, so it was stopped, and ``flow/route_continue.tcl`` now takes the rules off the nets that keep their wires, as the routed ECO's route does, and puts them back before each database is written (commit 93751c5).
The marker pass then took a seventh of the CPU time, and the route ended after eight steps without a fall, with 5 violations on two signal nets: ``_022465_`` at M4 spacing to the odd-slot free-stack macro, and the scan-enable net ``net19041`` at M3 spacing and end-of-line keep-out to the VSS grid.
The continued route with snapshots every three steps took 37 minutes from its start to the route stage's filler and report.
The route fix after the Vt steps takes those two nets' wires off and routes them again (commit ec56dfc).

The same cost falls on the first route: the clock nets carry their rules there from the start.
A session with the rules kept spent 7.6 times the CPU time of one without them on the same marker pass, with the shapes of the other nets all present in both, so the non-default rules of the 2,592 clock nets (the tree builder's double spacing on the roots below the taps, and the trunk's spacing on M6 and M7) are the first lead for the route's time.
Nets that the continued route ripped up and routed again were routed without their rule; how many clock nets that touched has not been counted.

Vt steps on the example design
==============================

The setup goal of ``flow/eco_vt.tcl`` ran on the kit's example design (gcd), routed with the three flavors, after a script moved its SLVT cells to LVT (setup -157.9 ps).
It swapped 53 cells and undid 27 swaps, reaching -124.4 ps with hold unchanged (31.4 ps); a first version without the list of refused swaps needed 323 steps for the same figure.
The hold goal then read the setup step's database with the start's extraction and kept its setup figure.
The example design has no endpoint that both goals can close, so these runs show the mechanics and guards only.

After the route
===============

=====================================  ===============================================================================
step                                   figure
=====================================  ===============================================================================
final stage (flow's report)            setup -11.16 ps (TNS -91.42 ps), hold -6.69 ps (TNS -85.48 ps)
setup step by Vt swap                  15 cells swapped, none undone: setup +5.32 ps, hold unchanged
hold step by Vt swap                   102 swapped, 7 undone: hold -5.11 ps; 171 endpoints below 3 ps with no cell
                                       left, 164 of them scan-in pins (their paths hold only RVT delay cells)
route fix                              2 nets from the route's 5 violations; the first two attempts met DRT-1231 on a
                                       register's scan-enable pin of another net (net19190, then net19243), the third,
                                       without those nets' wires, found 95 violations in its marker pass and ended at 0
flow's final report on the route fix   setup +5.29 ps, hold -5.11 ps (TNS -25.73 ps)
=====================================  ===============================================================================

Sign-off
========

``signoff run --record`` on the route fix's database (commit ec56dfc, 4 jobs, 1 h 12 min beside B0's ECO and route): SIGNOFF FAIL, 24 checks pass, 6 not applicable.

* slack: setup +4.75 ps at SS, +154.6 ps at TT, +232.7 ps at FF; hold -2.4 ps at SS (2 endpoints), -2.3 ps at TT (2), -5.1 ps at FF (18), in both modes, all on scan-in pins.
* electrical: 4 pins at 328.5 ps against 320 ps at SS, all on net19694, which the SLVT BUFx6f ``rebuffer19708`` drives to 10 pins.
* clocks: clock-pin slew 61.8 ps at TT on lane 3's ``decision_data[5]`` against 60 ps; port-register skew 41.2 ps at worst, within the bar.
* goals: die area 47,802 um2 against at most 47,797: the floorplan derives the outline from the netlist, and this RTL's netlist (69,385 cells after synthesis) gives a core of 451.98 um, one site wider than before.
* Passed among others: routing (no router violation), DRC (102 of 506 windows), LVS, equivalence, IR (VDD 1.62%, VSS 1.72%), power 110.8 mW at TT, bench, coverage, mutants (29 of 30, the known survivor), gate-level simulation.

Own measure (``make measure``): SLVT 0.4% (364 of 84,124), port-register skew 41.2 ps at SS, insertion delay 487.4 / 539.6 / 578.9 ps, 5,366 hold cells (5,361 HB4xp67, 5 BUFx2, all RVT).
``make scan-shift`` passes (8 chains, 0 mismatches) and ``make four-state-netlist`` passes (1,259 samples, none unknown) on the same database.

B0
==

``make b0`` on the route fix's database: 181 cells added (12 hold delay cells), 0 moved, 21 removed, 224 fillers taken out, 353 nets touched and 182 wires removed; the ECO's timing on A0's extraction and placement estimates of the touched nets read setup +5.29 ps and hold -2.42 ps at the slow corner, -7.23 ps at the fast one.
Its route: 2,030 violations after the marker pass, 0 after the first repair row, 14 threads, about 50 minutes from the ECO's end with the final report and GDS.
The flow's final report on it reads setup -147.15 ps (TNS -20,315 ps) and hold -5.18 ps. The worst path runs from lane 3's ``l2_request`` register through the new arbiter gates and the inverter of bank 3's way 0 ``write_data[42]`` to that SRAM's ``addr_in[7]``, with 1,005 ps of data path; why the ECO's estimate missed it by 152 ps has not been traced.
B0's scan shift, netlist four-state simulation and macro comparison pass. Its sign-off run (6 jobs) had found setup -147.15 ps on 319 endpoints, hold as A0's and slew on 23 pins of the new cells' nets (up to 395 ps at SS) when the session had to land, and the landing stops it.

Not done
========

* B0's sign-off verdict. A0's views (``make views``) and B0's (``make views-b0``) are built and pass their read-back check (VIEWS PASS).
* Hold repair of the scan-in pins, slew and clock-pin slew repairs after the route, and a frozen outline.

Pictures
========

``pictures/r19_routing.png`` and ``pictures/r19_clock_tree.png`` show A0's final database (``make pictures`` on the route fix's database). ``pictures/r19_iter0_routing.png`` shows the router's database after its first iteration, and ``pictures/r19_congestion.png`` the placement's estimated congestion (RUDY) on it (``make pictures`` on ``route_iterations/drt_iter0.odb``).
The estimate runs over 100% along the north band above the macro strip, where the hub's and the lanes' buses run east and west, and around the macros' edges; the global route, with its layer derates, has no overflow.

