=====================================================
R16: A0 rebuilt from an empty build folder
=====================================================

The machine was replaced before this run, and its build folder was empty.
R16 rebuilds A0 with ``make eco2`` from commit b8e2e49, on 15 cores and 47 GB, with nothing else heavy on the machine during the route.
The stages up to the final stage read the same files at b8e2e49 as at the commits after it in this session, which change only the routed ECO stage, its Vt swap step and the documents.
The run was stopped by hand when the final stage ended, since the first round of the routed ECO stage (about two hours with its route) could not end within the session.

Stages
======

===================================  ================  ===============================================
stage                                wall time         figure
===================================  ================  ===============================================
synthesis to global route            about 38 min      global wire 1,001,772 um, setup -0.89 ps (TNS -2.11 ps), hold -34.27 ps
route, iteration 0                   39 min 29 s       25,951 violations
route, iteration 1                   1 h 4 min 59 s    3,145 violations
route, iterations 2 to 8             about 1 h 9 min   0 violations after the ninth iteration
route call in all                    2 h 55 min 56 s   912,126 vias, 835,209 um of wire
final stage                          about 6 min       setup -41.59 ps (TNS -277.84 ps), hold -33.26 ps (TNS -2,777.52 ps)
===================================  ================  ===============================================

The global route equals R6's, R10's and R11's, the router's first two iterations left R11's counts, and the routed database has R11's via count and gives R11's final report to the hundredth of a picosecond.
So the flow repeats exactly on a new machine of the same kind at its pinned thread counts through the final stage.
The route call took 14 minutes longer than R11's (2 h 41 min 39 s), on the same thread count.

The route stage's script ran its own tail to the end this time (R11's had stopped after writing the routed database with "invalid command name", and its last steps ran by hand), so the stage was marked by make.

ECO route on the unchanged database
===================================

Every ECO route so far started with a marker pass of about 45 minutes and a first repair row of about 40 minutes, whatever the change, and R12's first session met a pin without access point (DRT-1231) on a net that the round had not touched.
To tell the session's own cost from the change's, the route-stage database went through the ECO's route steps with no change at all: fill cells removed, as the repair session does, and then one router session with pin access and the marker pass (``route_steps.tcl``, 12 threads).

* The first session met DRT-1231 on the scan-enable pin of lane 1's write manager ``g_slot[10].address[8]`` register, the same pin as in R11's and R12's ECO routes, and stopped at 20% of the die after 10 min 27 s. So the pin fails in any new session on this database, not because of a change.
* The second session started again from the same database without that net's wires (as the stage's route attempts do) and ran the marker pass: 2,406 violations at 30% of the die and 3,743 at 60%. The session ended before the pass did, so its final count and its violations by type were not read.

So a new router session on this database finds thousands of violations in a route that its own session ended at zero, and spends its marker pass and first repair row on them, with no change made.
The cost of each round's route (R13: marker pass about 50 minutes, first repair row about 47 minutes) therefore comes mostly from the new session itself, not from the round's changes.
Which shapes the new session reads as violations (pin access recomputed, the rail via arrays, or the via definitions that the router generates) is not known yet.

Vt swap step, trial on the route-stage database
===============================================

The Vt swap step (``flow/eco_vt.tcl``) ran once as a trial on R16's route-stage result with the flow's final parasitics, 3 threads, outside the stage sequence (``make run RUN_SCRIPT=eco_vt.tcl``, results in a folder of its own):

===================================  ========================================================
figure                               value
===================================  ========================================================
before                               setup -41.59 ps, hold -33.26 ps, 44 slew or capacitance misses
steps                                1,000, the step limit (about 44 minutes)
swaps kept                           384 (375 LVT to RVT, 9 SLVT to LVT)
swaps undone                         51 (41 for hold elsewhere, 10 for setup)
endpoints with no cell left          566, most of them scan-in paths between registers
after                                setup -41.59 ps, hold -33.26 ps (the worst is a scan-in path)
===================================  ========================================================

Examples of kept swaps: the BUFx2 of input ``b_taken_resp[1]`` (LVT to RVT) moved its endpoint from -24.15 to -17.32 ps, and an AO21x1 in front of ``head[50]`` from -20.43 to -18.18 ps.
The trial shows the step's checks at work on a full-size database: it keeps only swaps that leave setup, design rules and every other endpoint as they were, and it ends with the limit's message.
On this database, before any ECO round, swaps cannot end the hold misses: about 1,400 endpoints miss by more than 3 ps, and the scan-in paths have only a register between them.
The step is meant for the few misses that a round's route leaves (R15: 8 endpoints below -1.5 ps).

Not done
========

* The routed ECO stage's three rounds and the Vt swap step on R16's database: they need about 6 h 30 min, and the machine was replaced after the session.
* Sign-off, own measures and pictures on R16's database.
* The classification of the unchanged database's marker-pass violations.
