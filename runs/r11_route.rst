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
