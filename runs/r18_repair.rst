===============================================
R18: A0 rebuilt from the RTL with two repairs
===============================================

The machine was replaced again before this session, and its build folder was empty.
R18 rebuilds A0 with ``make gds`` from commit 9e146f1, whose RTL carries two repairs (specification, sections Free stack and pool and Miss-queue entries):

* A pool stop takes effect, in STATUS and for the POOL_BASE and POOL_SIZE writes, only once the refill read in flight has been pushed or has failed. Before, a read that returned after the stop moved POOL_CONSUMER with STATUS showing the pool stopped, so a driver that moved the ring lost the old word's two pages or granted them twice.
* A FAULT entry that has been done for ``LEAVE_DELAY`` edges leaves the pending check. Before, one lane whose replay of the faulted page waited behind another page's walk kept the entry live, and every later write to that page from any lane was discarded for as long as that walk took.

The later commits of the session change documents, tests, models and B0's sign-off configuration, none of which the flow reads up to the route, so the stages below are those of 9e146f1. The run used 15 cores and 47 GB, with the route on 12 threads as pinned.

Function
========

The bench, coverage and mutants ran on the repaired RTL (commit cf16ca9, ``signoff run --only lock,design,bench,coverage`` and ``--only mutants``, 3 threads each), and B0's bench on its patched copy:

==========================  ===============================================================
check                       result
==========================  ===============================================================
bench, A0                   13 of 13 items pass, 9 runs, with ``pool_stop_held_refill`` and
                            ``fault_walks_again``
bench, B0                   14 of 14 items pass
coverage                    lines 99.7% (1,192 of 1,196), branches 98.9% (539 of 545)
mutants                     29 of 30 and 20 of 20, the survivor ``context_idle[7]`` as before
contention test             ``r05_fill_contention``: 126 L2 hits, longest 8 cycles in A0 and B0
==========================  ===============================================================

On the RTL before the repairs (commit f228d05) the two new tests fail: ``pool_stop_held_refill`` with STATUS showing the pool stopped while the refill read of word 3 was held, POOL_CONSUMER moving from 3 to 4 while stopped and the new ring's word 3 never pushed; ``fault_walks_again`` with no walk and no second record after the fault, and 117 writes discarded where 3 were expected.
The Murphi models with the repair pass every run with 2 threads, and each seeded fault still ends in its counterexample (Backstay-MMU Models, section Faulted entries).

A CI run (``.ci/run`` from a clone of commit c6af8b9, empty HOME) passed in 18 minutes beside the route.

Layout
======

===================================  ================  ===============================================
stage                                wall time         figure
===================================  ================  ===============================================
synthesis to global route            1 h 23 min        global wire 1,001,032 um, setup -0.00 ps, hold -24.76 ps (TNS -1,928.29 ps)
route, iteration 0                   1 h 26 min        25,988 violations
route, iteration 1                   2 h 17 min        2,969 violations, peak 39.1 GB
===================================  ================  ===============================================

The router was in its third iteration when the session had to land, and the landing stopped it.
This machine ran the router at about half R17's pace (iteration 0: 1 h 26 min against 41 min, with 16 h 38 min of CPU time on 12 threads), and the CI run took 18 minutes against R17's 9, so the whole flow would take far longer than a session here.

Against R17 (the RTL before the repairs): global wire 1,001,772 um, setup -0.89 ps (TNS -2.11 ps), hold -34.27 ps at the global route.
The placement after repair has 77,552 standard cells and the tree stage reads setup -0.47 ps and hold -1.14 ps after its hold repair.

B0's frozen grid layers
=======================

B0's sign-off configuration now names the supply-only layers M8, V8, M9 and V7 in its frozen check.
The key was tried with ``signoff run signoff/backstay_mmu_b0.toml --only frozen`` on pairs of A0's floorplan databases of this run, standing in for B0's start and result:

=======================================  ==================================================
start and result                         layers
=======================================  ==================================================
tap cells, then the supply grid drawn    fail on M8, V8, M9 and V7 (VDD and VSS changed)
supply grid, then global placement       pass on all four
=======================================  ==================================================

The same runs failed on items that such a pair cannot meet (pins and pin order absent at the start, the clock gates moved by placement, the except list matching nothing), which B0's real pair does not share.

Not done
========

* The rest of A0's route, its final stage, the three rounds of the routed ECO stage and the Vt swap step, and so A0's final database, GDS, sign-off and views of the repaired RTL. The route's iteration databases stay in the build folder, from which ``make route-continue`` takes the route up if a later session has that folder.
* B0 derived from that database, its route, sign-off (with the new bump feed, frozen layers and ``make b0-macros``) and views.
* Pictures of R18.
