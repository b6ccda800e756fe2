=====================================================================
R17: A0 rebuilt again, and the routed ECO's route without stale rules
=====================================================================

The machine was replaced again before this session, and its build folder was empty.
R17 rebuilds A0 with ``make gds`` from commit 1524ddd (the stages up to the final stage read the same files as at b8e2e49), on 15 cores and 47 GB, and takes it into the first round of the routed ECO stage with the change of commit fbc611f, which the round reads when it starts.

Why a new router session finds violations in a finished route
=============================================================

Run R16 showed that a new router session on an unchanged route-stage database, which its own session had ended at zero violations, finds thousands of violations in its marker pass (3,743 at 60% of the die) and meets a pin without access point (DRT-1231) on lane 1's write manager ``g_slot[10].address[8]`` register.

The same effect was reproduced on the flow's example design (gcd, in the kit's flow, 2 threads), whose route also ended at zero:

==========================================================  ==========================================
session on the routed example design                        violations
==========================================================  ==========================================
route session, router's own count at its end                0
new session, marker pass (``route_steps.tcl``)              4, all M1 metal spacing, on ``clknet_0_clk``
new session, marker pass, non-default rules taken off       0
==========================================================  ==========================================

``clknet_0_clk`` is the root of the example's tree and has the tree builder's non-default rule (``CTS_NDR_0``, double spacing).
Its four violations lie between the net's pin shapes and the buffers that it drives, where no shape can stand at double spacing inside a cell.
The route session let them stand at the default spacing; a new session reads every shape of the net under the rule.

A0's tree stage gives such rules to the top nets of every tree that it builds below the taps and the gate clones: on R17's tree-stage database 1,267 rules of the tree builder (double spacing on M1 to M7, for example 36 nm against 18 nm on M1 to M3) on 2,591 nets, and the trunk's own rule ``clock_trunk`` on 28 nets, 2,619 nets with 6,569 pins in all.
That is of the order of the thousands of marker-pass violations that R12, R13 and R16 met.
The register whose scan-enable pin has no access point in a new session stands in one row with three BUFx24 buffers of the tree whose input or output nets carry such a rule (``clkbuf_0_...g_slot[13]...`` and ``...g_slot[15]...`` at 1.6 to 2.0 um from it), which fits the same cause; that is not shown yet.

The route session of each round now takes the rule off every net that keeps its wires and puts it back before the database is written (``release_routed_ndrs`` and ``restore_ndrs`` in ``route_steps.tcl``, specification, section After the route; ``make restore-ndrs`` and its failing case).
On the example design with ten nets' wires removed, the round's route script found 15 violations after its marker pass before the change (4 of them the root's M1 spacing) and 11 after it, and both ended at zero; the written database keeps both rules.

Rebuild
=======

===================================  ================  ===============================================
stage                                wall time         figure
===================================  ================  ===============================================
synthesis to global route            about 41 min      global wire 1,001,772 um, setup -0.89 ps (TNS -2.11 ps), hold -34.27 ps
route, iteration 0                   41 min 20 s       25,951 violations
route, iteration 1                   1 h 8 min 31 s    3,145 violations
route, iteration 2                   39 min 40 s       1,842 violations
route, to its end                    about 3 h 13 min  0 violations after the ninth iteration, 912,126 vias, 835,209 um
final stage                          about 6 min       setup -41.59 ps, hold -33.26 ps (TNS -2,777.52 ps)
===================================  ================  ===============================================

Every figure equals R16's and R11's. The route call took about 17 minutes longer than R16's; a CI run from a clone of commit 9044cd1 shared the machine for its first 9 minutes.

The first two rounds of the routed ECO stage
============================================

``make gds`` went on into the routed ECO stage's first round (``eco``) and second round (``eco2``) with the rules taken off in each route session, and was stopped by hand once the second round was marked, because the third round and the Vt swap step could not end before the session had to land.

====================================  ============================  ============================
item                                  round 1 (eco)                 round 2 (eco2)
====================================  ============================  ============================
repairs                               6 leaf nets split for slew,   1 split, 1 delayed, 1 slew
                                      47 delayed for skew, 4 slew   buffer, 41 hold cells
                                      buffers, 1,247 hold cells
touched nets, wires removed           2,658 and 1,342               99 and 52
after repair, estimates (flow)        setup +5.10, hold +2.01 ps    setup +5.10, hold +2.01 ps
route attempt 1                       6 min, DRT-1231 on lane 1's   6 min, DRT-1231 on lane 3's
                                      ``g_slot[10].address[8]/SE``  ``g_entry[2].ppn[15]/SE``
marker pass                           2,247 violations, 8 min 24 s  138 violations, 8 min 26 s
repair rows                           1,051, 17, 1, 1, 0            54, 0
route attempt 2 in all                25 min                        20 min
round in all (with final report)      44 min                        36 min
final report (flow)                   setup +4.47 ps, hold          setup -7.18 ps (1 endpoint),
                                      -18.15 ps (TNS -65.76 ps)     hold -3.67 ps (TNS -6.83 ps)
====================================  ============================  ============================

Against the same rounds before the change (R12 on R11's identical database, and R13): R12's marker pass found 8,259 violations in 44 min 27 s, most of them M1 and M2 spacing (1,938 and 4,114), its first repair row took 40 min 19 s, and its route took 2 h 50 min; R17's marker pass found one M1 spacing violation among 2,247, all of the others on the layers of the newly routed nets (shorts, end-of-line and cut spacing on M2 to M6).
The three rounds and the Vt swap step had been reckoned at about 6 h 30 min from the final stage; the first two rounds now took 80 minutes.

The route also took less of the repairs back.
R12's round 1 went from setup +5.62 and hold +2.00 ps on estimates to -8.89 and -23.25 ps in the flow's final report, and R17's round 1 from +5.10 and +2.01 ps to +4.47 and -18.15 ps.
R13's round 2 read hold -12.9 ps in the flow's report after the route (2.6 ps of it from the stale reference register that rounds now read again); R17's round 2 reads -3.67 ps.
So part of what review row G2 found (a round's route takes back hold that its repair made on estimates) came from the route's repair rows rerouting the clock nets with non-default rules, which the old marker pass had flagged at their pins. Round 1 still loses about 20 ps of hold, as its new clock buffers' nets route faster than estimated (R12's finding), and round 2 lost 7 ps of setup on one endpoint.

The pin without access point (DRT-1231) is not explained by the rules: it came again on the same pin with the rules off, and round 2 met it on another scan-enable pin. Each costs about 6 minutes now.

Sign-off on the second round
============================

``signoff run signoff/backstay_mmu.toml -D flow=build/flow -D round=eco2 -j 13 --record --out build/signoff/r17`` (26 min) gives SIGNOFF FAIL, 25 checks pass; open: slack; drc and lvs ended in errors, since the flow writes no GDS for the second round's database.

* slack: setup -10.1 ps on 1 of 36,560 endpoints at SS (``bin0_addr[24]`` to lane 0's input-stage ``head[21]``, whose clock the first round delayed for port-register skew); hold -4.8 ps at FF on 7 endpoints (``axi_wr0_awready`` to lane 0's write manager ``b_write_pointer[1]``), no hold miss at SS or TT.
* clocks, electrical, IR, routing, parasitics, corners and the rest pass; ``runs/signoff.csv`` holds this run's figures.
* Against R13 (the same round before the change): setup -0.4 ps on 2 endpoints, hold -10.1 / -11.7 / -15.5 ps at SS / TT / FF.

Not done
========

* The third round, its extraction and the Vt swap step on R17's database, and so A0's final database, GDS, drc, lvs and views: the session had to land.
* Pictures of R17's databases.
* The cause of the DRT-1231 pins.
