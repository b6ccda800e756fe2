==================================================================
Run R4: taps by sink count, delay cells for hold, a wider supply mesh
==================================================================

Run R4 rebuilds A0 from the frozen netlist (synthesis unchanged since run R3) with the flow changes below, and takes it through global routing, the detailed router to its end, the routed ECO stage and ``signoff run``.
Two partial runs decided its settings on the way: R4a (tree stage with BUFx2 hold buffers) and R4b (global routing without setup repair).

Changes
=======

* Supply mesh of trial I1: M8 and M9 straps 2.0 um wide at 7.2 um, M7 strap pairs every 10.8 um, and feed points on every strap of a bump's rail under its 16 um pad (``scripts/bump_feed.py`` writes them into the sign-off configuration).
* Clock tree: taps by sink count (14 taps, 2, 6, 4 and 2 from west to east, of 111 to 423 direct sinks), the binary tree's nets skipped by the tree builder (trial T1), ICGx4 clock gates, and the clock gates' SE pins regrouped by place under 128 BUFx4f hung on ``scan_en``.
* Design repair after the tree with 20% slew and capacitance margin, and again on global-route parasitics.
* Hold repair after the tree to a margin of 0 (15 ps before), with the RVT HB delay cells allowed (from R4 on).
* Setup repair on global-route parasitics (from R4 on).
* The detailed router runs to its end, and a routed ECO stage follows it.

Tree stage
==========

Placement estimates, both corners, from the flow's clock report (``4_1_cts.log``).

==========================================  ===================  ===================  ===================
figure                                      R3                   R4a                  R4
==========================================  ===================  ===================  ===================
mean insertion delay, core registers (SS)   741.5 ps             584.9 ps             584.9 ps
register arrivals, min to max               656.6 to 773.3 ps    492.3 to 635.9 ps    492.3 to 635.9 ps
tap arrivals                                434.6 to 509.8 ps    308.1 to 448.5 ps    308.1 to 448.5 ps
endpoints short of hold before repair       13,038 (15 ps)       4,273 (0 ps)         4,273 (0 ps)
hold buffers                                17,635 (BUFx2)       6,923 (BUFx2)        3,729 (3,727 HB4xp67)
setup / hold after repair                   -36.8 / -31.9 ps     -3.5 / -3.3 ps       -6.8 / -1.8 ps
stage time                                  40 min               18 min               19 min
==========================================  ===================  ===================  ===================

The tree builder skips the binary tree's nets but still balances the taps with delay buffers on the lane nets (123 in R4a, in front of 8 of the 14 taps), so the tap arrivals spread by 140 ps while the registers below them are balanced.
The mean insertion delay fell by 157 ps, and the 5% derate window with it.
With BUFx2 alone a port input needed two to four buffers (R4a, 6,923), and the RVT delay cells took that to 3,729 in R4, under the 4,000 of the plan.
The lane 1 replay FIFO's inputs took 4 hold cells in R4 against 100 in R4a.

Global route
============

======================  ==================  ==================  ==================
figure                  R3                  R4b                 R4
======================  ==================  ==================  ==================
overflow                0                   0                   0
wire length             994,761 um          953,211 um          953,211 um
setup (SS)              -48.2 ps            -61.9 ps            -16.5 ps
hold (FF)               -39.8 ps            -48.6 ps            -48.6 ps
mean insertion delay    not read            619.1 ps            619.1 ps
standard cells          95,604 (final)      not counted         81,913
======================  ==================  ==================  ==================

The global route used M2 and M3 at 42% of their derated capacity and M7 at 2.9%.
R4b's worst setup paths were the clock-gate enables of the lane input stages and the hub's entry ages (``report_checks`` on global-route parasitics), so a setup repair on global-route parasitics went into the stage, and R4 went on to the detailed router at -16.5 ps.
Hold at global route is left to the routed ECO stage, which repairs it on extracted parasitics.

Detailed route
==============

The first attempt ran the router to its end in one call. Its first iteration reached 80% of the die with 15,445 violations in 52 minutes on 12 cores, and it was stopped at that point, because a call that is cut off by the end of a session keeps nothing.
The route stage then ran the router in passes, each from the database of the one before, so that a stopped run would resume from its last pass.
The first pass (one iteration, 12 cores, 33.4 GB) took 84 minutes on a loaded machine and left 28,235 violations (R3: 29,045).
A trial on the platform's small example design showed why three-iteration passes cannot converge. Called again on its routed database (0 violations), the router took up the wires, left 4 violations after its first iteration, kept them through the second and third, and cleared them in the fourth: with wires to take up, its first three iterations only reroute, and repairs start at the fourth.
The route stage then kept the first iteration's database (28,235 violations) and called the router again from it to the end. That call stopped at 20% of its first iteration, after 23 minutes, on three flop pins without an access point (DRT-1231: lane 3's ``micro_tlb.fill_pointer[0]`` SI, lane 3's ``write_manager`` slot 11 address bit 23 and lane 2's ``decision.s1_data[99]``), the trap that the kit notes give for a router called on a routed block.
So the route stage is now one call from the global route to the router's own end, which writes its database after each iteration (``route_iterations/``), and R4 was not routed further. Its placement went on to run R5 instead.

``make drc-summary`` on the first pass (27,946 markers in the report, 10,000 of them rechecks, a capped count):

=======================  ======  ======  ======  ======  ======
type                     M2      M3      M4      M5      total
=======================  ======  ======  ======  ======  ======
end-of-line keep-out     5,934   555     1,268   222     8,039
metal spacing            500     1,651   962     524     4,011
short                    1,314   441     728     502     3,169
cut spacing (V3 to V6)                                   1,268
=======================  ======  ======  ======  ======  ======

By place the markers lie in the north band (y 78.6 to 104.8 um) from x = 91 to 365 um and the south band (y 0 to 26.2 um) from x = 68 to 388 um, 600 to 1,000 in each 22.8 um column, and the ends of the die are nearly clean.
``r4_congestion.png`` (placement estimate) is still over 100% in those bands and in the two upright channels near x = 110 and 342 um, so fewer hold cells alone did not cool them: the logic density of the bands is the cause that the next change has to address (placement padding or density in the bands, and the channel mouths), before the remaining passes.

Sign-off on the first pass
==========================

``signoff run --only size,equiv,structure,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions`` ran on the first pass's final database (``make`` steps fill and final report by hand after the pass, since the route stage was stopped there), with the sign-off configuration's flow folder pointed at it.
The routed ECO stage, GDS, DRC and LVS were not run on it, and the pending rows were those of R3.

==========================  ==============================  ======================================
item                        R3                              R4, first pass
==========================  ==============================  ======================================
setup, SS, func             -81.4 ps, 285 endpoints         -24.5 ps, 30 endpoints
hold SS / TT / FF           -27.4 / -30.3 / -30.9 ps        -37.4 / -24.8 / -34.5 ps (670 at FF)
slew, capacitance, fanout   239 pins at SS, worst 0.550 ns  no miss at any corner
static IR drop VDD / VSS    5.21% / 5.65%                   1.63% / 1.74%
port-register skew SS / TT  77.0 / 64.8 ps (26 over)        78.0 / 62.1 ps (70 over at SS)
clock-pin slew at TT        74.8 ps on 6 pins               75.4 ps on 2 pins
sign-off mean latency       not read                        543 ps
power at TT                 111.8 mW                        111.0 mW
routing check items         4 of 41 pass                    4 of 43 pass
size, placement, grid,      pass                            pass
macros, parasitics,
corners, power, equiv,
structure
==========================  ==============================  ======================================

The hold misses at SS and TT are on lane 0's input-stage spare registers from ``bin0_addr``, and at FF mostly scan inputs in the hub, which the flow's hold repair judged on placement estimates and which the routed ECO stage is there to repair.
The worst setup path runs from the hub's walk key to its entry age register.
IR drop and design rules no longer fail, so their pending rows came off the list. sdc, constrained and exceptions pass; the verdict of the partial run was SIGNOFF FAIL only on those two stale pending rows, with routing, slack and clocks open.

Not run or not finished
=======================

The router's later passes, the routed ECO stage on a routed database, GDS, DRC, LVS, the function checks (unchanged since R3) and the own checks on R4's final database.
