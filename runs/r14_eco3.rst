===============================================
R14: a third round of the routed ECO stage
===============================================

Run R14 tries the routed ECO stage a third time, on R13's result (the eco2 variant's final database), with sign-off's own extraction of that database and with the SDC read again after the parasitics (commits 87ac54f and 73b9a05, ``make eco3``).
As for R12 and R13, the stage keys do not match R11's database, so the recipe ran by hand.
The route did not finish, and A0's best database is still R13's.

Port budgets and the flow's SDC
===============================

The SDC picks the register nearest the mean clock arrival as the reference of every port budget when it is read.
The flow writes the SDC from stage to stage, so it kept the register picked after the tree stage (the register block's ``discard_events[2]``), while sign-off picks one on the final layout at each corner (on R13 lane 3's micro-TLB ``ppn[22]`` at SS, lane 0's ``decision_data[19]`` at TT and ``decision_data[85]`` at FF).
Each round now loads its parasitics first and reads the SDC after them, in a session of its own (``flow/eco_sdc.tcl``), and the repairs, the route and the final report read the SDC written there.
Its pick on R13's database is lane 3's ``ppn[21]``, one register for both of the flow's corners.

========================================================  ==============  ==============
R13's database                                            setup (ps)      hold (ps)
========================================================  ==============  ==============
flow's final report, flow's SDC                           +0.86           -12.92
SDC read after the flow's SPEF                            -0.74           -15.53
SDC read after sign-off's extraction                      -0.74           -15.53
SDC read before the parasitics (trial)                    +6.37           -20.23
sign-off                                                  -0.4 (SS)       -15.5 (FF)
========================================================  ==============  ==============

Sign-off's extraction (``signoff run --only parasitics``, 293 s, 3 cores) gave the same worst slacks as the flow's SPEF.
So the reference register explains 2.6 ps of the gap between the flow's final report and sign-off on R13.
R13's loss from +2.0 ps on its own estimates to -12.9 ps in its final report, both with the old SDC, came from the route, as the reviewer's row G2 says.

Repairs
=======

The first resizer move of the session (a resize or a pin swap in the setup repair) stopped the session with a segmentation fault in the global router's callback (``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster`` and ``SwapPinsMove``).
Five trials on R13's database gave the same crash with the SDC read in the repair session, with the database loaded through the SDC written beforehand, with every net's guides cleared, with the parasitics read again after the SDC, and with the parasitics source set to placement.
After one ``insert_buffer`` the same repair ran.
So the worst register input that misses hold now gets its RVT delay cell by ``insert_buffer`` before the setup repair, and the setup repair runs without pin swaps.
Earlier rounds started with the clock leaf buffers, which ``insert_buffer`` places too.

==========================================  ====================  ====================
figure (flow, slow and fast corners)        before                after, on estimates
==========================================  ====================  ====================
setup                                       -0.74 ps              +5.12 ps
hold                                        -15.53 ps             +2.01 ps
register clock pins over 55 ps (SS)         0 (51.5 ps)           0 (51.5 ps)
port registers beyond 45 ps of the mean     17 of 2,858           17 of 2,858
==========================================  ====================  ====================

The round changed no clock net.
The first hold cell went in front of lane 3's input-stage ``spare[195]``, the setup repair resized 2 cells, and the hold repair added 105 cells for 123 endpoints.
216 nets were touched, 110 of them with wires.

Route
=====

This try cleared every net's guides in the repair session, and only the touched nets got new ones.

=====================================  ==============  ==========  ===========
step of the first attempt              elapsed         violations  peak memory
=====================================  ==============  ==========  ===========
marker pass                            43 min 5 s      4,007       36.5 GB
row 3                                  42 min 53 s     3,897       37.2 GB
row 4                                  stopped         -           -
=====================================  ==============  ==========  ===========

R13's row 3 removed 4,163 of 4,308 violations.
Here it removed 110, and 1,208 M1 and 2,529 M2 spacing violations stayed.
Row 4 met a pin without access point (DRT-1231) on lane 1's input-stage ``head[204]/SE`` at 20% of the die, so the attempt would have ended and a second attempt would have started with a new marker pass.
The route was stopped there by hand, since a second attempt could not end within the session.

We take the cleared guides for the cause, since the router's repair rows reroute a ripped-up net along its guides, but this has not been tested.
The clearing did not stop the resizer's crash, and it is taken out (commit ae786a5), so that the untouched nets keep their guides as in R13.

The repair session ran again after that change (commit d317b01, in which the first hold cell's candidates are read out before the setup search, since the search inside the loop had left the hold paths stale and stopped the session).
It gave the same figures (setup +5.12 ps, hold +2.01 ps, 216 touched nets, the first hold cell on ``spare[195]``), with the untouched nets' guides kept; its route has not run.

Not done
========

* The third round's route, final report, GDS and sign-off.
* A test of the guides as the cause of the stalled repair row.
* The cause of the resizer's crash in the global router's callback; the first hold cell only avoids it.
* The offsets of the flow's one reference register from each corner's mean are not logged (review row G5).
