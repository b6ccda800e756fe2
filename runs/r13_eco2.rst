================================================
R13: the second round of the routed ECO stage
================================================

Run R13 repeats the routed ECO stage on R12's result (the eco variant's final database and SPEF), where every net, the first round's new clock and hold buffers included, is extracted.
Its result, the eco2 variant, is A0's final database from commit 8451a66 on.
The route stage's key still does not match R11's database, so the round ran by the stage's recipe by hand, as R12 did.
The repair session ran at the end of the session before (same ``eco.tcl`` logic as commit 8451a66, report names aside), and its database was routed here.

Repairs
=======

The repairs read R12's SPEF over placement estimates, as in the first round.

==========================================  ====================  ====================
figure (flow, slow and fast corners)        before                after, on estimates
==========================================  ====================  ====================
setup                                       -8.89 ps              +5.80 ps
hold                                        -23.25 ps             +2.00 ps
register clock pins over 55 ps (SS)         2 (71.3 ps)           0 (51.6 ps)
port registers beyond 45 ps of the mean     25 of 2,858           18 of 2,858
==========================================  ====================  ====================

Two clock leaf nets behind lane 0's skew buffers were split by place (3 and 2 buffers), one leaf got a skew buffer, one data pin a slew buffer, the setup repair resized 3 cells, and the hold repair added 122 cells.
268 nets were touched, 139 of them with wires.
The hold repair spent most of its passes on ``g_lane[0].lane_unit.input_stage.spare[21]/D``, whose slack stayed at -8.5 ps for over 100 iterations before the repair ended at +2.0 ps.

Route
=====

The first attempt met a pin without access point in the marker pass, on ``walk_manager.ar_entry_1[21]/SE`` (DRT-1231), at about 55% of the die, as the try at the end of the session before had.
The router finished that pass and then stopped.
Its retry in the same process ended the failed session, which wrote the session's partial routes to the database, removed the scan-enable net's wires and started a new session.
That session's marker pass ran to its end (45 min 50 s), and then the router's connectivity check found 63 nets with a pin that their wires did not reach (``pin not visited``, ``checkConnectivity break``) and OpenROAD stopped with a segmentation fault.

Fix: a DRT-1231 now ends the attempt, the net is written to the round's restart list, and the next attempt starts from the repaired database with that net's wires removed (commit 6ed2f6d, up to four attempts).

=====================================  ==============  ==========  ===========
step of the second attempt             elapsed         violations  peak memory
=====================================  ==============  ==========  ===========
pin access and track assignment        3 min 30 s      -           2.6 GB
marker pass                            50 min 35 s     4,308       37.9 GB
row 3                                  47 min 8 s      145         38.8 GB
row 4                                  3 min 55 s      1           38.8 GB
row 5                                  4 min 21 s      0           38.8 GB
=====================================  ==============  ==========  ===========

The attempt took 1 h 50 min on 12 threads, and the failed first attempt 1 h 32 min before it.

Sign-off
========

``signoff run --record`` on the eco2 variant's final database (28 min, 8 cores): SIGNOFF FAIL with 25 checks passing.
Failed are clocks and electrical, and only because their pending rows no longer fail (clock-pin slew and slew); both rows were removed.
Open is slack.

=====================================  =============================  =============================
figure (sign-off)                      R12, one round                 R13, two rounds
=====================================  =============================  =============================
setup, SS                              -10.5 ps, 3 endpoints          -0.4 ps, 2 endpoints
hold SS / TT / FF                      -23.3 / -18.9 / -15.7 ps       -10.1 / -11.7 / -15.5 ps
hold endpoints missing at FF           90                             33
clock-pin slew, TT                     67.8 ps on 2 pins              50.0 ps, none over 60
port-register skew SS / TT / FF        46.4 / 37.5 / 32.4 ps          46.2 / 37.2 / 32.1 ps
pins over the slew limit               2 at SS                        none
mean insertion delay, SS               568.2 ps                       568.5 ps
static IR drop VDD / VSS               1.61 / 1.72%                   1.61 / 1.72%
power, TT                              111.6 mW                       111.6 mW
placed standard cells                  83,584                         83,713
routing, DRC, LVS                      pass                           pass
=====================================  =============================  =============================

The worst setup path runs from ``bin3_addr[26]`` to lane 3's input-stage ``head[18]``, and the worst hold paths from ``bin3_addr[28]`` to lane 3's input-stage ``spare[195]``, both port inputs.
The flow's own final report of the round reads setup +0.86 ps and hold -12.92 ps, so the round's hold misses show in the flow too: the nets that the round changed routed differently from their placement estimates, as in R12.

The worst hold path at FF, from sign-off's report:

::

  0.3517 ^ g_lane[0].lane_unit.decision.decision_data[85]$_DFF_P_/CLK   (the ports' reference register)
  0.3527 v bin3_addr[28] (in)
  0.4098 v g_lane[3].lane_unit.input_stage.spare[195]$_DFF_P_/D
  0.4136 ^ g_lane[3].lane_unit.input_stage.spare[195]$_DFF_P_/CLK
  -0.0155   slack (VIOLATED)

The input delays count from the reference register, which the constraints pick near the mean arrival at SS.
At FF it is clocked at 351.7 ps against a mean of 378.3 ps, while lane 3's input-stage spare registers lie 62 ps after it, so an input path of 57 ps misses.
The round's hold repair judged these paths at +2.0 ps before the route; what changed on them in the route was not traced.

Not done
========

* A third round, or a hold fix on the routed database for the 33 FF endpoints, has not been tried.
* The hold repair's long stay on one endpoint was not traced.
* A0 has not been rebuilt from a clean checkout with the two-round stage.
