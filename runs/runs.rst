====
Runs
====

Each row is one flow run that decided something.
WNS and TNS are setup slack at the slow corner in mode ``func``, hold is the worst hold slack, overflow is the global routing overflow, and area is the die.

=====  ==========  ==============  ===============  ==========  ===========  ==========  =========  ============  ============================
run    RTL         stage reached   cells            WNS (ps)    TNS (ps)     hold (ps)   overflow   DRC count     area (um2)
=====  ==========  ==============  ===============  ==========  ===========  ==========  =========  ============  ============================
P1     trial       placement       79,244 placed    -6.1        -19.0        +7.8 ideal  123.7 GP   not routed    465.59 x 106.92 = 49,781
P2     55c5f59     placement       71,803 placed    +1.9        0            +7.8 ideal  not kept   not routed    456.08 x 104.76 = 47,779
P3     08083d5     placement       71,240 placed    +14.4       0            +7.9 ideal  63.2 GP    not routed    456.25 x 104.76 = 47,796
C1     trial       clock tree      not counted      -108.8      -25,959      -87.8       none GR    not routed    465.59 x 106.92 = 49,781
C2a    08083d5     clock tree      failed in DPL    -34.8       -34.8        not known   -          -             456.25 x 104.76 = 47,796
C2b    af8be92     clock tree      95,528           -36.8       -2,284       -31.9       -          -             456.25 x 104.76 = 47,796
R1     af8be92     detailed route  95,528           -55.9       -7,831       -37.0       0          40,465 (1st)  456.25 x 104.76 = 47,796
R2     6f87bf8     GDS, sign-off   95,528           -77.1       -5,938       -33.5       0          29,325 (1st)  456.25 x 104.76 = 47,796
R3     568c8a2     GDS, sign-off   95,604           -81.4       -5,401       -30.9       0          29,045 (1st)  456.25 x 104.76 = 47,796
R4a    7fd2f58     clock tree      84,459           -3.5        -5.5         -3.3        -          -             456.25 x 104.76 = 47,796
R4b    4cca0b4     global route    not counted      -61.9       -6,544       -48.6       0          -             456.25 x 104.76 = 47,796
R4     080155c     1st route iter  81,913           -24.5       not kept     -37.4       0          28,235 (1st)  456.25 x 104.76 = 47,796
R5     23b9a5c+    global route    not counted      -0.8        -1.0         -25.5       0          -             456.25 x 104.76 = 47,796
R6     51aec37     1st route iter  not counted      -0.9        -2.1         -34.3       0          25,961 (1st)  456.25 x 104.76 = 47,796
R7     7188c9e     placement       not counted      -12.0       -380.7       not known   -          -             456.25 x 104.76 = 47,796
R8     a92fb75     2nd route iter  not counted      -0.9        -2.1         -34.3       0          3,107 (2nd)   456.25 x 104.76 = 47,796
R9     faea792+    clock tree      69,003 synth     -137.4      -33,172      not known   -          -             456.25 x 104.76 = 47,796
R10    6a4a5aa     2nd route iter  not counted      -0.9        -2.1         -34.3       0          25,961 (1st)  456.25 x 104.76 = 47,796
R11    0b50824     complete route  82,343           -42.1       -279.4       -33.3       0          0 (9th)       456.25 x 104.76 = 47,796
R12    de56c4c     routed ECO      83,584           -10.5       -23.0        -23.3       0          0 (ECO)       456.25 x 104.76 = 47,796
R13    8451a66     2nd routed ECO  83,713           -0.4        -0.7         -15.5       0          0 (ECO)       456.25 x 104.76 = 47,796
R14    73b9a05     3rd ECO, row 3  not counted      +5.1 est.   0            +2.0 est.   0          3,897 row 3   456.25 x 104.76 = 47,796
R15    b8e2e49     3rd routed ECO  not counted      +4.9 flow   0            -8.3 flow   0          0 (ECO)       456.25 x 104.76 = 47,796
R16    b8e2e49     final stage     not counted      -41.6 flow  -277.8 flow  -33.3 flow  0          0 (9th)       456.25 x 104.76 = 47,796
R17a   9044cd1     routed ECO      not counted      +4.5 flow   0            -18.2 flow  0          0 (ECO)       456.25 x 104.76 = 47,796
R17b   9044cd1     2nd routed ECO  not counted      -7.2 flow   -7.2 flow    -3.7 flow   0          0 (ECO)       456.25 x 104.76 = 47,796
R18    9e146f1     2nd route iter  77,552 placed    -0.0        -0.0         -24.8       0          2,969 (2nd)   456.25 x 104.76 = 47,796
R19    9e146f1     GDS, sign-off   84,124           +4.8        0            -5.1        0          0 (fix)       456.25 x 104.76 = 47,796
=====  ==========  ==============  ===============  ==========  ===========  ==========  =========  ============  ============================

P1 is the trial netlist at MQ_DEPTH 32, between commits 3dad46b and a17c29d, before the first bench fixes (record ``p1_trial_place.rst``).
P2 is MQ_DEPTH 24 (record ``p2_place_mq24.rst``).
P3 adds the registered drain and B paths and LVT-only synthesis (record ``p3_place_lvt.rst``).
A CI run of commit 8d7d26f from an empty build folder reproduced P2's placement exactly (77,523 instances, flow WNS +1.86 ps).
C1 is the first clock tree, on P1's database (record ``c1_cts_trial.rst``); its global routing ran as a trial outside the flow.
C2a and C2b split the clock gates into clones of 16 registers on P3's placement (record ``c2_clock_gate_clones.rst``).
From C2b on, the clock-tree figures use placement parasitics with propagated clocks, and the hold figure is at 0 ps margin over both corners.
R1 takes C2b through global routing (timing with global-route parasitics) and into detailed routing, which was stopped in its second pass with 40,465 violations after the first (record ``r1_route.rst``).
R2 derates M2 to M4 more at global route and stops the detailed router after its first pass, then fills, writes GDS and starts a full sign-off run, which the machine's shutdown cut off (record ``r2_route.rst``). Its timing figures are the flow's own after extraction.
R3 rebuilds A0 from an empty build folder with a design repair after the tree and is judged in full by ``signoff run`` in both modes (record ``r3_signoff.rst``). Its timing figures are sign-off's: WNS and TNS (the sum over the 285 missing endpoints) at SS in func, and hold the worst over every corner.
R4a moves the taps to the sinks, skips the binary tree's nets in the tree builder, uses ICGx4 gates and regroups the gates' test enables, on a new supply mesh, with hold repaired to 0 ps by BUFx2 (record ``r4_signoff.rst``). Its cell count is that of the tree stage.
R4b repeats the tree stage with the RVT delay cells allowed for hold and stops after global routing with design repair only. Its timing is on global-route parasitics.
R4 repeats R4b with setup repair on global-route parasitics and runs the router's first iteration. Its timing figures are sign-off's on that database (``--only``, no routed ECO, record ``r4_signoff.rst``). A second router call from the first iteration's database stopped on pins without access points (DRT-1231), so R4 was not routed further.
R5 is R4's flow with a placement density of 0.50 in place of 0.62, taken to global route in a work tree of its own. Its timing is on global-route parasitics, with 3,793 hold cells at the tree stage and 1,003,922 um of global wire (R4: 953,211). Its congestion map is ``pictures/r5_congestion.png`` (R4's at the same stage: ``pictures/r4_grt_congestion.png``).
R6 rebuilds A0 with that density and with scan chains that end on registers reset makes known (commit 51aec37). Its router call was stopped in its second iteration (record ``r6_route.rst``).
R7 places at a density of 0.45 (commit 7188c9e). Its placement repair ended at -12.0 ps on 103 endpoints after spending most of its time on scan-enable pins, and the end of the session stopped it before its tree stage. Its timing is the repair's own on placement parasitics.
R8 is the flow's route stage on R6's global route, after the density went back to 0.50 (commit a92fb75), which makes R6's stage keys current. Its timing is R6's at global route. The router call was stopped at the start of its third iteration, and the route was taken up with ``make route-continue`` (record ``r8_route.rst``).
R9 keeps eight complex-gate topologies that draw most of the M2 violations out of the whole flow (commit faea792 with that list added), from synthesis on. It was stopped in the tree stage's setup repair, and its timing is that repair's (record ``r8_route.rst``).
R10 rebuilds A0 on a new machine from an empty build folder (commit 6a4a5aa): its global route equals R6's exactly, in 38 min 22 s from synthesis, and its router's first iteration left R6's 25,961 violations in 45 min 32 s; the call was stopped in its second iteration at the end of the session. Its timing is the flow's at global route (record ``r10_rebuild.rst``).
R11 rebuilds A0 on a new machine (equal to R10 at the global route) and routes it with the rail via arrays split (commit 0b50824): the router ends at zero violations after nine iterations, 2 h 42 min on 12 threads. Its timing is sign-off's on the route stage's final database, before the routed ECO stage, and its cell count excludes tap and fill cells (record ``r11_route.rst``).
R12 runs the rewritten routed ECO stage (commit de56c4c) on R11's final database, by the stage's own recipe run by hand, since the route stage's key no longer matches R11's database. Its repairs read the extracted parasitics, its clock leaf buffers brought port-register skew within the bar at every corner, and its incremental route ended at zero violations; its timing is sign-off's (``--record``) on the ECO's final database (record ``r12_eco.rst``).
R13 runs the routed ECO stage a second time (commit 8451a66, make eco2) on R12's final database and SPEF, by the stage's recipe run by hand. Its route met DRT-1231 in its first attempt, whose in-process retry left 63 nets with unreached pins and crashed; the second attempt, started from the repaired database without the pin's net, ended at zero violations. Its timing is sign-off's on the eco2 variant's final database (record ``r13_eco2.rst``).
R14 tries a third round of the routed ECO stage on R13's result (commits 87ac54f and 73b9a05, make eco3), on sign-off's extraction and with the SDC read after the parasitics, by the stage's recipe run by hand. Its timing is the repair's own on placement estimates of the touched nets. With every net's guides cleared, its route's first repair row removed 110 of 4,007 violations, and the route was stopped at a DRT-1231 in the next row (record ``r14_eco3.rst``).
R15 routes R14's repairs, made again with the untouched nets' guides kept (commit b8e2e49, the round's recipe by hand): zero violations after the marker pass (3,934) and two repair rows, in about 1 h 43 min on 12 threads. Its timing is the flow's final report on its own extraction (hold at FF; total hold -38.8 ps). The machine was replaced afterwards and its databases are lost, so no sign-off run was made on it (record ``r15_eco3_route.rst``).
R16 rebuilds A0 with make from an empty build folder on a new machine (commit b8e2e49) through the final stage in 3 h 43 min: its global route, router iteration counts, vias and final report equal R11's, and the route stage's script ran to its end. Its timing is the flow's final report. The routed ECO stage did not run on it; an unchanged copy of its database met DRT-1231 and thousands of marker-pass violations in a new router session, and the Vt swap step ran on it as a trial (record ``r16_rebuild.rst``).
R17 rebuilds A0 once more (equal to R16 through the final stage) and runs the first two rounds of the routed ECO stage under make (commit 9044cd1), with the clock nets' non-default rules taken off for each route session: R17a is the first round (marker pass 2,247 violations in 8 min 24 s, round 44 min), R17b the second (138 violations, round 36 min). Their timing is the flow's final report; R17b was also judged by ``signoff run --record`` (record ``r17_ndr.rst``).
R18 rebuilds A0 from the RTL with the repairs of the pool stop and of faulted entries (commit 9e146f1). Its timing is the flow's at the global route; the end of the session stopped its router in the third iteration (record ``r18_repair.rst``).
R19 builds A0 of the same RTL with the flow of commit 44ea69d: a V1 rail cut every 0.432 um, hold repaired at the global route, and the router on 14 threads. The end of a session stopped its router in the fourth iteration, and a later session took the route up from the third iteration's database with the clock nets' rules taken off (commit 93751c5), then ran the final stage, the Vt steps and the route fix (commit ec56dfc) to A0's final database, and derived B0 from it. Its timing and DRC count are sign-off's (``--record``) on that database, and its cell count excludes tap and fill cells (record ``r19_route.rst``).
