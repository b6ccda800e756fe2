==================================================
Run R10: A0 rebuilt on a new machine to the router
==================================================

R10 rebuilds A0 from an empty build folder on a machine of the same kind that held nothing of the earlier runs, from commit 6a4a5aa (flow as of commit a92fb75), with ``make global_route`` and then ``make route``.

From the committed files to the global route
============================================

The whole flow, synthesis to global route, took 38 min 22 s of wall time (91 min 42 s of user CPU).

=========================  ==========
stage (flow log)           wall time
=========================  ==========
synthesis                  1 min 30 s
global placement           5 min 54 s
placement repair           2 min 53 s
detailed placement         3 min 36 s
clock tree                 10 min 2 s
global route               11 min 16 s
=========================  ==========

At the global route R10 gives exactly R6's figures from the flow's own report (commit 51aec37, record ``r6_route.rst``): 1,001,772 um of global wire, setup -0.89 ps (TNS -2.11 ps) and hold -34.27 ps (TNS -2,818.35 ps), on global-route parasitics.
So the flow repeats from the committed files on a new machine at its pinned thread counts.

Router
======

The route stage started at 15:22 as one router call on 12 threads (the flow's ``ROUTE_CORES``), with no other work on the machine.

============  ==========  ============  ===========  ============
iteration     violations  wall time     CPU time     peak memory
============  ==========  ============  ===========  ============
pin access    -           3 min 0 s     35 min 31 s  1.4 GB
0             25,961      45 min 32 s   8 h 52 min   35.1 GB
============  ==========  ============  ===========  ============

The first iteration left exactly R6's and R8's count (25,961), in 45 min 32 s against R8's 1 h 24 min for the same work, with about half of R8's CPU time: this machine is about 1.8 times as fast a thread, and nothing ran beside the router.
The second iteration had reached 50% of the die after 38 min 14 s with 19,288 violations still counted; at that pace it ends after about 75 minutes, against R8's 2 h 31 min.
The call was stopped at the end of the working session, inside the second iteration; the first iteration's database is kept beside the build folder for a continuation.

What R10 does not show
======================

R10 adds no new route result: its counts are R8's.
It shows that the flow repeats on a new machine and gives the router's times at full speed, on which the next session can plan: the global route in about 40 minutes, the first two iterations in about 2 hours.
Why this block's router iterations cost several times the CPU time per cell of a stock ASAP7 block of similar size is not yet known; its peak memory (35 GB on 12 threads) is part of the same question, and none of the router's settings was changed here.

A first lead, read from R10's global-route database with an own count of the grid's via shapes and not yet tested: the M1 to M2 connection of each full row rail is one via array of 12,553 cuts at a 36 nm pitch across the 452 um core (190 such arrays, besides shorter ones beside the macros), and the M2 to M5 stacks add 21,039 V2, 21,039 V3 and 27,383 V4 arrays.
The stock ASAP7 grid has the same M1 to M2 connection, but on stock blocks, which are a fraction of this core's width, each such array holds a few thousand cuts.
If the router's workers load a whole array wherever a clip touches it, their cost and memory grow with the die's width; the test is the router's first iteration on this block with the same rails connected by shorter arrays.

The power grid's M6 to M7 vias were checked against the deck's cut spacing while R10 ran: V6 cuts are 32 nm wide, and the grid's cut pitch of 78 nm leaves 46 nm between them, against the 45 nm of the deck, so the grid was not changed.
