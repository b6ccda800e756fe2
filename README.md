# Backstay-MMU

Backstay-MMU is the parameter-buffer memory management unit of a tile-based GPU.
It takes the binning stage's heap writes on four 128-bit ports, translates them through micro-TLBs and a four-bank L2 translation cache, grants physical pages on demand from a local free stack, and issues the writes on four 128-bit AXI4 managers.
A 64-bit AXI4 manager carries page walks, entry writes and pool refills, and an AHB-Lite port on its own clock holds the heap table and fault status.
The block is one flat level, `backstay_mmu`, in ASAP7 with a 933 MHz core clock and 16 SRAM macros.
It comes in two revisions: A0, the frozen design, and B0, whose L2 bank arbiters let a lane with a replay backlog win over a walker fill (specification, section ECO B0).

![Routed layout, run R13 (after the second round of the routed ECO stage, A0's best database)](runs/pictures/r13_routing.png)

Neither revision is signed off.

Both revisions carry two RTL repairs since commit 9e146f1 (specification, sections Free stack and pool and Miss-queue entries): a pool stop takes effect only once the refill read in flight has been pushed or has failed, so POOL_CONSUMER never moves while STATUS shows the pool stopped, and a faulted miss-queue entry leaves the pending check after `LEAVE_DELAY` edges, so a later miss of its page walks again however long another port's replays keep the entry live.
The bench (with a new test for each repair, both failing on the RTL before it), coverage, mutants, B0's bench and the Murphi models pass on the repaired RTL.
Every layout, sign-off and view figure below comes from runs of the RTL before the repairs; none of them holds for the repaired RTL until its layout is made and judged again.
Run R18 (commit 9e146f1, record `runs/r18_repair.rst`) rebuilds A0 from the repaired RTL: its global route (1,001,032 um, setup -0.00 ps, hold -24.76 ps) is close to R17's, and its router left 25,988 and then 2,969 violations after its first two iterations (R17: 25,951 and 3,145). This machine ran the router at about half R17's pace (2 h 17 min for the second iteration), and the end of the session stopped the route in its third iteration, so no database of the repaired RTL has been routed, extracted or signed off, and B0 has not been derived from one.

The machine was replaced before each of the last four sessions, and every database of the earlier runs went with it.
Run R17 (commits 1524ddd to 9044cd1, record `runs/r17_ndr.rst`) rebuilt A0 with `make gds` from an empty build folder, equal to R16 and R11 through the final stage (3 h 45 min), and ran the first two rounds of the routed ECO stage under make in 80 minutes, where R12's and R13's had taken close to three hours each.
The cause was found on the flow's example design: a new router session reads a clock net's non-default spacing rule at its pin shapes, where the session that routed it had let them stand, so every round's marker pass flagged thousands of spacing violations at the pins of A0's 2,619 clock nets with such rules, and its repair rows rerouted those clock nets.
The route session now takes the rules off the nets that keep their wires and puts them back before writing: R17's marker pass found 2,247 and then 138 violations, in 8.5 minutes each.
The route also took less of the rounds' repairs back: after the second round the flow's final report reads setup -7.18 ps on one endpoint and hold -3.67 ps (R13: -0.74 and -12.9 ps).
`signoff run --record` on the second round's database (`-D round=eco2`, 26 min) gives SIGNOFF FAIL with 25 checks passing: clocks, electrical, IR, routing and the rest pass; slack is open with setup -10.1 ps on 1 of 36,560 endpoints at SS (`bin0_addr[24]` to lane 0's input-stage `head[21]`) and hold -4.8 ps at FF on 7 endpoints (`axi_wr0_awready` to lane 0's write manager `b_write_pointer[1]`), none at SS or TT; drc and lvs could not run, because the flow writes GDS only for the final round's database.
The third round and the Vt swap step did not run before the session had to land, so A0's final database (the Vt swap step's) and `make signoff` from a clean checkout are still not made; at R17's pace the whole flow would take about 6 h from an empty build folder.

The best A0 figures on record come from databases that no longer exist.
Run R13 (commit 8451a66, record `runs/r13_eco2.rst`), the second round of the routed ECO stage, was judged by `signoff run --record`: SIGNOFF FAIL with 25 checks passing and slack alone open (setup -0.4 ps on 2 endpoints at SS, hold -10.1 ps SS, -11.7 ps TT and -15.5 ps FF, all on lane 3's binning-port inputs).
Run R15 (commit b8e2e49, record `runs/r15_eco3_route.rst`) routed the third round to zero violations; the flow's final report read setup +4.88 ps and hold -8.28 ps at FF (sign-off did not run on it).
The route took back about 10 ps of the hold that the round had repaired on placement estimates, as in R13 (review row G2), so the stage now ends with a Vt swap step (`make hold_vt`, `flow/eco_vt.tcl`): cells on the worst hold paths go to a slower Vt of the same footprint, which changes no wire (specification, section After the route).
On R15's database one such swap moved the worst endpoint from -8.28 to -6.20 ps. The step's review (rows H1 to H7) ran it on the flow's example design, and on R16's route-stage database it ran as a trial (record `runs/r16_rebuild.rst`).

B0 has been derived from R13 up to its detailed route (`make b0-eco B0_STOP_BEFORE_ROUTE=1`): 185 cells added, none moved, 24 removed, so the disturbance is 185 against 400.
On that database the sign-off checks frozen, equiv, rtl and structure pass, and the B0 scan shift simulation passes; B0's detailed route, final report and full sign-off have not run (record `runs/b0_try.rst`, try 4).

Earlier runs: R12 (de56c4c) was the first round of the routed ECO stage, on R11's route (record `runs/r12_eco.rst`); R11 (0b50824) was the first complete route, signed off on its route-stage database with 22 checks passing; R3 (commit 568c8a2) was the last full sign-off run in both modes on an unfinished route (record `runs/r3_signoff.rst`); R4 (080155c) brought the new clock tree, hold repair with delay cells and the wider supply mesh (record `runs/r4_signoff.rst`); R6 (51aec37) and R8 (a92fb75) moved to a placement density of 0.50 and ran the router's first two iterations (25,961 and 3,107 violations, records `runs/r6_route.rst` and `runs/r8_route.rst`); R10 (6a4a5aa) showed that the flow repeats exactly on a new machine (record `runs/r10_rebuild.rst`).

## Targets and results

| target | specification | A0 measured | run | commit |
|---|---|---|---|---|
| core clock, SS, func | 1.0718 ns, WNS >= 0 after routing | sign-off: setup -0.4 ps, 2 of 36,560 endpoints, `bin3_addr[26]` to lane 3's input-stage head register, after the second round of the routed ECO stage (R12 after one round: -10.5 ps on 3; R11 before the stage: -42.1 ps on 25; R3: -81.4 ps) | R13 (R12, R11, R3) | 8451a66 (de56c4c, 0b50824, 568c8a2) |
| hold, every corner | >= 0 | sign-off: -10.1 ps SS (1 endpoint), -11.7 ps TT (1), -15.5 ps FF (33), `bin3_addr[28]` to lane 3's input-stage spare register, after the second round (R12: -23.3, -18.9, -15.7 ps, 90 at FF; R11: -33.3, -25.6, -22.0 ps, 724 at FF) | R13 (R12, R11) | 8451a66 (de56c4c, 0b50824) |
| throughput on micro-TLB hits | 59.7 GB/s | 59.71 GB/s (B0 59.71) | bench | 9e146f1 |
| micro-TLB hit latency | <= 4 cycles | 3 (B0 3) | bench | 9e146f1 |
| L2 hit latency | <= 8 cycles | worst case 8 (B0 8), in the contention test `r05_fill_contention` (three other ports and a fill in the same bank); the workload's longest 7 (B0 7) | bench | 9e146f1 |
| size | about 50,000 instances; planned about 79,000 routed (specification, section Units) | 83,713 standard cells and 5,704 tap cells in R13's routed database (R12: 83,584; R11 before the ECO: 82,343; R3: 95,604); 69,284 after synthesis. Each 128-bit lane holds about 2,800 flops and a miss-queue entry about 890 cells, so the requirement's 50,000 is not reachable at MQ_DEPTH 24 | R13, R4 | 8451a66, 080155c |
| hold buffers | at most 4,000, by cause | R13: 4,842 in the routed database (own measure), 3,545 from the tree stage and 1,297 from the two rounds of the routed ECO stage (1,175 and 122, not counted by cause). R6: 3,545 at the tree stage. R4: 3,729 (3,727 HB4xp67), 786 port inputs, 147 SRAM inputs, 422 register to register, 2,374 scan (`make hold-causes`); R3 17,635 BUFx2 | R13, R6, R4 | 8451a66, 51aec37, 080155c |
| utilization at the start | 54% | 54.0% at the floorplan | R3, R4 | 568c8a2 |
| aspect ratio | 4.5:1 | 4.499 (core) | R3, R4 | 568c8a2 |
| die area | at most 47,797 um2 | 456.25 x 104.76 = 47,796 um2 | R4 | 080155c |
| SLVT share | <= 28% of cells | R13: 0.5% (389 of 83,713, own measure); R3: 0.4% | R13, R3 | 8451a66, 568c8a2 |
| insertion delay | mean at most 450 ps at SS | R13 sign-off: mean 568.5 ps at SS, and the own measure the same (registers 471.0 to 622.8 ps); R11 sign-off: mean 566.1 ps at SS; R4 sign-off mean 543 ps (R3: 735 ps). R6 tree stage 609.3 ps (R4 584.9) | R13, R4, R6 | 8451a66, 080155c, 51aec37 |
| taps | within 10 ps | 308.1 to 448.5 ps at the tree stage: the builder pads taps on the lane nets (review row C1) | R4 | 080155c |
| port-register skew | within 5% of the period (53.6 ps) at every corner | sign-off: 46.2 ps at SS, 37.2 ps at TT, 32.1 ps at FF, 0 of 2,858 over (the own measure on the same database: 46.2 ps over the same 2,858 registers); the routed ECO stage delayed early leaf nets (R11 before it: 67.7 ps SS, 198 over; R3: 77.0 ps SS) | R13 (R11, R3) | 8451a66 (0b50824) |
| clock-pin slew at TT | <= 60 ps | sign-off: 50.0 ps, no pin over, after the second round split the two leaf nets behind lane 0's skew buffers (R12: 67.8 ps on 2 pins; R11 before the stage: 107.8 ps on 23; R3: 74.8 ps on 6) | R13 (R12, R11, R3) | 8451a66 (de56c4c, 0b50824) |
| slew, capacitance, fanout | no miss at any corner | sign-off: no slew or capacitance miss at any corner, and fanout has no limit in Liberty or the SDC (R12: 2 pins at SS; R11 before the ECO: 44 scan-enable pins at FF; R3: 239 pins at SS) | R13 (R12, R11, R3) | 8451a66 (de56c4c, 0b50824) |
| power | reported | 111.6 mW at TT on the workload (R11: 111.5 mW) | R13 (R11) | 8451a66 (0b50824) |
| static IR drop | <= 2.5% a rail | sign-off: VDD 1.61%, VSS 1.72% (R4: 1.63%, 1.74%; R3: 5.21%, 5.65%) | R13 (R4, R3) | 8451a66 (080155c) |
| route, DRC, LVS | clean | sign-off: routing, DRC and LVS pass (0 router violations after the ECO's route; the DRC deck on a drawn subset of the die's windows, 17 rules that stock blocks break not judged; LVS by trace, no LVS deck in the kit) | R13 (R12, R11) | 8451a66 (de56c4c, 0b50824) |
| ECO B0 disturbance | at most 400 cells | 185 added (9 of them hold delay cells), 0 moved, 24 removed, on R13's database before B0's detailed route; hold through the new cells +10.2 ps at FF and setup +23.1 ps at SS, on A0's extraction and placement estimates of the touched nets | B0 try 4 | 610718b |
| CI time | about 20 minutes | 13.5 minutes | CI | eaa05ff |

Figures marked sign-off come from `signoff run` on the final database (extracted parasitics, 5% OCV); the others from the flow's reports and the own measures (records in runs/).

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command of this machine. It is the project's sign-off, and only its verdict SIGNOFF PASS counts as signed off. The project does not copy or wrap its checks.
- OpenROAD-flow-scripts at `$FLOW_HOME`, with OpenROAD and Yosys (read_slang built in).
- Verilator and Icarus Verilog.
- rumur (Debian package), for `make model` only.
- ImageMagick `convert`, for `make pictures` only.

## Test command

```
make ci
```

`.ci/run` calls it from an empty build folder and installs make, git and Icarus Verilog where they are missing.
`make ci` runs these parts side by side, each with a pinned thread count, and fails when any of them fails.

| part | runs | threads |
|---|---|---|
| function | `signoff run --only lock,design,bench,coverage` | 2 |
| mutants | `signoff run --only mutants` | 2 |
| flow | synthesis, floorplan and a plain global placement, which stop on an SDC object that matches nothing, an illegal macro, an open supply or an unconstrained endpoint; `check-global-place` repeats the last three on the placed database | 4 |
| placed design | on the global placement database: `signoff run --early`, the floorplan and scan target check, the placed measures and the scan shift simulation | 4 for early, 1 each |
| cases | the four-state reset simulation, and each own check's failing case | 1 each |

At most 9 threads are busy at once.
CI's global placement runs without the timing- and routability-driven modes, so its database keeps synthesis's buffers, has no repair buffers and is not spread for congestion. Its stage key differs from the flow's, so `make place` never reuses it.
Legal detailed placement, with its own checks and the floorplan check of the arbiter channels after the partial blockages are released, runs in `make signoff` only.
A run from an empty build folder and an empty HOME passed in 13.5 minutes on a shared machine (load average 1.6 to 4.8), with the CI part of commit eaa05ff. The flow took 11 minutes of it (global placement 4.6), and the placed-design checks 2.4 more.

## Make targets

| target | does |
|---|---|
| `lint` | Verilator lint of the RTL |
| `bench`, `mutants`, `coverage` | the sign-off command's function checks |
| `model` | Murphi models of the replay protocol and pipeline, A0 and B0 (outside CI) |
| `synth`, `floorplan`, `global_place`, `place`, `cts`, `global_route`, `route`, `final`, `eco`, `eco2`, `eco3-parasitics`, `eco3`, `hold_vt`, `gds` | flow stages; a stage reruns when the content of its inputs changes. `eco` is the routed timing ECO on the final database, `eco2` its second round on the first round's result, and `eco3` its third round on sign-off's extraction of the second round's result (`eco3-parasitics`); `hold_vt` swaps cells on the third round's worst hold paths to a slower Vt and routes nothing; its result is A0's final database (the hold_vt variant) that sign-off, the views and B0 read |
| `signoff` | the whole flow to GDS, then `signoff run` with `--record` and the own checks on the final database |
| `early`, `check-floorplan`, `check-global-place`, `report-placed`, `pictures` | checks and reports on the placed design; `PLACED_STAGE=global_place` points the placed checks at global placement |
| `four-state`, `four-state-netlist`, `scan-shift`, `measure`, `hold-causes` and their `-bad` cases | the project's own checks |
| `scan-shift-b0`, `four-state-b0` | the scan shift and netlist four-state simulations on B0 |
| `split-rail-vias`, `split-rail-vias-bad` | the rail via split on a one-via case, and its failing case |
| `check-guides`, `check-guides-bad` | the routed ECO's check that every net without wires has global-route guides, on a two-buffer case with and without a guide |
| `drc-summary`, `drc-summary-bad` | the detailed router's violations by type, layer, place and (from the placed DEF) the master under each M2 marker, and its failing case |
| `route-continue` | takes a stopped detailed route up from its newest iteration database (`ROUTE_CONTINUE_DB` names another) and finishes the route stage |
| `b0-rtl`, `lint-b0`, `bench-b0`, `b0-patch`, `b0-tb-patch` | stepping B0 as patches on copies of `rtl/` and `tb/` (`eco/README.rst`) |
| `b0`, `b0-eco`, `b0-route`, `b0-compare`, `b0-compare-bad` | B0's synthesis and ECO on A0's final database, its route from the repaired database alone, and the comparison of two B0 results by their DEF with its failing case |
| `bump-feed`, `bump-feed-bad` | the check that both sign-off configurations hold the IR sources that `scripts/bump_feed.py` writes from the bump plan, and its failing case |
| `b0-macros`, `b0-macros-bad` | the comparison of B0's macros with its start database (masters, places, orientations, status), and its failing case |
| `spef-filter`, `spef-filter-bad` | the B0 ECO's SPEF copy without the touched nets, on a two-net case, and its failing case |
| `views`, `views-b0`, `views-check-bad` | hand-off views of a revision and the check that reads them back (`doc/integration.rst`) |

## Repository

- `rtl/` the A0 design, `tb/` the testbench and SRAM models, `model/` the reference model and Murphi models
- `eco/` stepping B0 (RTL and testbench patches, make targets)
- `doc/` specification, interface, integration notes, models and the design review table
- `constraints/` SDC by mode, `flow/` the flow configuration, hooks and the routed ECO stage, `scripts/` own checks
- `signoff/` the sign-off configurations of A0 and B0, the locked limits and the pending list, `runs/` run records

## Release 1.0

Release 1.0 is not declared: neither revision passes `signoff run --release`. The verdicts as they stand, all on databases of the RTL before the repairs of commit 9e146f1, with the reason for each open row:

| revision, database | verdict | open rows and reasons |
|---|---|---|
| A0, run R13 (the best routed database), configuration of commit 6ba5bd2 with `-D round=eco2` | SIGNOFF FAIL, 28 checks pass, 5 not applicable | slack alone: setup -0.4 ps on 2 endpoints at SS and hold down to -15.5 ps at FF, all on lane 3's binning-port inputs (pending rows `slack:setup/func/SS` and `slack:hold/*`) |
| A0, run R3 (the last taken to GDS), configuration of commit 20d00d6 | SIGNOFF FAIL, 22 checks pass | routing, drc and lvs: R3's router stopped after its first iteration (29,045 violations, 1,548 shorted net groups). slack: setup -81.4 ps and hold -27.4 to -30.9 ps, before any routed ECO. clocks: port registers 77.0 ps from the mean at SS, clock-pin slew 74.8 ps at TT. electrical: 239 pins over the slew limit at SS, fixed in the flow since R4. ir: error, the bump feed points lie on the mesh of R4 and later, not on R3's |
| B0 (RTL patch of commit 20d00d6), derived from R3 and stopped before its detailed route | SIGNOFF FAIL, 6 checks pass | lock, size, design, bench (14 of 14), coverage and mutants pass. Every check of the database stops with an error, since B0's final database is derived from a routed A0 and none exists yet |

The latest `--record` run, on R13's database (A0 after the second round of the routed ECO stage, record `runs/r13_eco2.rst`), gives SIGNOFF FAIL with 25 checks passing; failed: clocks and electrical, each only on its stale pending row (removed since); open: slack (setup -0.4 ps on 2 endpoints, hold -10.1 to -15.5 ps). `--release` on R13's database (37 min) gives the same verdict with slack the only failed check; it has not run on any B0 database derived from R13.
A `--release` run judges every check without the pending list. The pending list (`signoff/pending`) gives each open item's latest figure for the plain run.

## Closed

- The routed ECO stage's route session takes the non-default rules off the nets that keep their wires and restores them before writing (`make restore-ndrs` and its failing case): a new router session had read the rules at the clock nets' pin shapes, and the marker pass then flagged thousands of violations there. R17's first two rounds took 44 and 36 minutes with their routes (R12's round alone 2 h 50 min), and their marker passes found 2,247 and 138 violations in about 8.5 minutes each.
- Each flow stage's key covers its recipe as make expands it, thread counts included, and the SDC check reads only the logs that the stage wrote since its start (review row E15).
- A0 rebuilds exactly from an empty build folder on a new machine through the final stage (R16 equals R11: global route, router iteration counts, vias and final report), and the route stage's script now runs to its own end and is marked by make (R11's had stopped after writing its database).
- A complete route of A0 (R11): the router ends its own schedule at zero violations after nine iterations (2 h 42 min on 12 threads), and sign-off's routing, DRC, LVS and IR items pass on it. Before the router reads the grid, `flow/split_rail_vias.tcl` splits the rail via arrays into arrays of at most 64 cuts and checks that every cut stays in place (`make split-rail-vias` and its failing case); R11's first router iteration took 36 min 26 s against R10's 45 min 32 s without the split.
- Specification, interface, integration notes and review table (R01 to R17, S1 to S5, C1 to C9), reference model, Murphi models with seeded faults, including the B0 arbitration rule.
- Full-size RTL with MQ_DEPTH 24, lint clean, frozen as of commit 08083d5. The outline that 54% utilization and 4.5:1 give for that netlist is derived in the specification, section Floorplan: core 451.93 x 100.44 um, die 456.25 x 104.76 um (47,796 um2).
- Bench: nine runs pass on A0 and ten on B0 (the B0 run `arbitration` checks the new rule cycle by cycle), with `pool_stop_held_refill` and `fault_walks_again` among them (bench at commit cf16ca9 on both revisions). Mutants: 29 of 30 and 20 of 20 caught in the default draw (cf16ca9, the survivor `context_idle[7]` as before), 28 of 30 and 19 of 20 with `--seed 2` (3077152); the four survivors change no port (section Known weaknesses of the tests). Coverage: 99.7% of lines (1,192 of 1,196), 98.9% of branches (539 of 545), at cf16ca9.
- RTL repairs of both revisions: a pool stop takes effect (STATUS pool stopped, the POOL_BASE and POOL_SIZE writes) only once the refill read in flight has been pushed or has failed, so POOL_CONSUMER never moves under a driver that moves the ring; a FAULT entry done for `LEAVE_DELAY` edges leaves the pending check, so a later miss of its page walks again however long another lane's replays keep the entry live. Each has a bench test that fails on the RTL before the repair (`pool_stop_held_refill`: STATUS stopped with the read held, POOL_CONSUMER 3 to 4 while stopped, the new ring's word skipped; `fault_walks_again`: 117 writes discarded, no walk and no second record) and passes after it. The Murphi models and the Python reference model follow the second repair (section Faulted entries of the models document).
- B0's sign-off configuration takes its IR sources from the bump plan through the same generator as A0's (`make bump-feed` checks both, in CI), its frozen check covers the supply-only layers M8, V8, M9 and V7, and `make b0-macros` compares the macros' masters, places and orientations with the start database (each with a failing case in CI). The grid's straps on M5 to M7 and its rails on M1 and M2 share their layers with signal wires, so neither check compares them, and B0's sign-off leaves them unchecked. The layers key was tried on R18's floorplan stages (record `runs/r18_repair.rst`): it fails on the step that draws the grid and passes on placement, which leaves the grid alone.
- CI in 13.5 minutes at pinned thread counts, through a plain global placement (section Test command).
- Full sign-off run of A0 in `func` and `shift` on run R3 (`runs/signoff.csv`): lock, size, placement, structure, grid, design, bench, crossings, coverage, equiv, parasitics, corners, gatesim, power, macros, rtl, mutants, constrained, exceptions, sdc and goals pass.
- Clock tree and hold: taps by sink count, the binary tree kept from the tree builder, ICGx4 gates, regional `scan_en` buffers for the gate test enables, and hold repair with RVT delay cells: mean insertion delay 585 ps at the tree stage (R3 741 ps) and 3,729 hold cells (R3 17,635), run R4.
- Supply mesh of trial I1 in the flow, with feed points generated from the bump plan.
- Routed ECO stage (`make eco`, `make eco2`) in the order of the reference document on timing ECO fixes (section on the recommended order), run twice: on R11 (run R12) and on R12's result (run R13). Its repairs read the extracted parasitics over placement estimates, clock leaf nets get a buffer level by place for slew and by arrival for port-register skew, touched nets get guides from a global route of those nets alone (`make check-guides` and its failing case), and the incremental route runs in a session of its own, starting again from the repaired database when a pin has no access point. After the second round, sign-off's clock-pin slew (50.0 ps), port-register skew (46.2 ps at SS) and slew limits pass, and setup misses by 0.4 ps. Each round now reads the SDC after its parasitics (`flow/eco_sdc.tcl`), and on R13's database the flow then reads the worst slacks that sign-off reads within 0.4 ps (setup -0.74 ps, hold -15.53 ps). Review rows E1 to E16 and G1 to G8.
- Scan chains end on a register that reset makes known, so `scan_out` is known after reset on the netlist too (on R4's placement, 4,152 unknown samples before and 0 after; on R13's routed database 0 of 1,259 samples unknown, `make four-state-netlist`).
- Hold cells counted by cause (`make hold-causes`).
- Stepped router: `make route-continue` takes a stopped route up, and the routed ECO and the B0 ECO route their changes with one marker pass and the router's repair rows instead of three whole-die passes (a trial block of 5,247 cells: 14:01 to 0 violations against 14:39 uninterrupted, record `runs/r8_route.rst`).
- Own measure of port-register skew counts the registers that the specification names (R3: 77.0 ps over 2,859 registers, the same figure as sign-off's).
- B0: RTL and testbench patches, `make bench-b0`, B0 synthesis and the ECO script (`make b0`), its sign-off configuration with the frozen table and the disturbance goal. The script now starts from a routed A0: it reads A0's SPEF without the touched nets over placement estimates, gives the touched nets guides from a global route of those nets alone, sizes new gates by their load and puts RVT delay cells in front of endpoints behind new cells that miss 10 ps of hold (review rows F1 to F8). On R13's database it adds 185 cells and moves none, and frozen, equiv, rtl and structure pass on its result before detailed routing, as do the B0 scan shift and netlist four-state simulations (record `runs/b0_try.rst`, try 4). Two runs on the same database gave the same result before the route (`make b0-compare`).
- Hand-off views (`make views`): built and read back on R13's database (VIEWS PASS); earlier on R3's (65 judged items pass).

## Open

- The layouts of the repaired RTL: A0 from synthesis to its final database (the Vt swap step's), B0 derived from it, both signed off again, with their views. R18 stopped in its route's third iteration (2,969 violations after the second); the whole flow from an empty build folder takes about 7 h at R17's pace and far longer on this session's machine, more than a session's landing window, so it can finish only where a later session keeps the build folder (`make route-continue` then takes up the route). No metal ECO script or patch became unused with the repairs: B0's patch and ECO script and the routed ECO stage run on the new A0 database as they did on the old.
- Timing: slack is open. After the second round of the routed ECO stage with the rules change (R17), the flow's final report reads setup -7.18 ps on one endpoint and hold -3.67 ps (TNS -6.83 ps); sign-off on it reads setup -10.1 ps on 1 endpoint at SS and hold -4.8 ps at FF on 7 endpoints, none at SS or TT (drc and lvs not run: no GDS for that round). Before the change, R13's second round had setup -0.4 ps on 2 endpoints at SS and hold -10.1 ps SS, -11.7 ps TT and -15.5 ps FF at sign-off, and R15's third round read setup +4.88 ps and hold -8.28 ps at FF in the flow's report. The third round and the Vt swap step have not run on R17's database, and the Vt swap step has run only on the flow's example design and as a trial on R16's route-stage database. Review row G2 (the route takes back hold repaired on estimates) is smaller with the change, but round 1 still lost about 20 ps of hold to its new clock buffers' routes and round 2 lost 7 ps of setup on one endpoint. The flow's one reference register for two corners stays open (row G5). The stage does not stop when its own after-repair figures miss (review row E1), and its data slew split puts the buffer at the far end of a long wire (row E3).
- The resizer's first move in a round's repair session stops the session with a segmentation fault in the global router's callback on R13's database. The round places its first hold cell by `insert_buffer` first, after which the repair runs (R14); the cause is not known, and a round with no hold miss would meet the crash again.
- `make eco` and `make eco2` ran no route from commit 6ed2f6d to 73b9a05, because the route attempts' loop came out empty in the flow stages (review row G1); R13 to R15 ran the recipe by hand. R17 ran both rounds under make, each with two route attempts; the third round has not run under make.
- The routed ECO stage's route: with the clock nets' non-default rules taken off for the session (R17), each round's marker pass takes about 8.5 minutes and the round 36 to 44 minutes, where R13's marker pass took about 50 minutes and its first repair row 47. A pin without access point (DRT-1231) still meets each round's first attempt on a net that the round did not touch (round 1: lane 1's write manager `g_slot[10].address[8]/SE`, as in every run since R11; round 2: lane 3's micro-TLB `g_entry[2].ppn[15]/SE`), and the next attempt starts without that net's wires, for about 6 minutes an attempt. Its cause is not the rules and is not known.
- A0 has not been rebuilt from a clean checkout to its final database (`make signoff`). R17 rebuilt it with make through the final stage in 3 h 45 min and through the second round of the routed ECO stage in 5 h 20 min; the third round, its extraction and the Vt swap step remain, and no session has yet had room for all of them with sign-off.
- Hold cells: 4,842 in R13's database (3,545 from the tree stage, 1,297 from the two ECO rounds) against the plan's 4,000; the ECO's are not counted by cause.
- The route stage takes about 2 h 45 min and 38 GB on 12 threads, after about 37 minutes to the global route; profiling of the router's first iteration shows most worker time entering the fixed shapes of each window (`FlexDRWorker::initMazeCost_fixedObj`), and the grid's 3.16 million V1 rail cuts are the most numerous of them. A sparser M1 to M2 cut pitch is the next lead, to be judged with sign-off's IR check.
- The flow's constraints leave `scan_en` free, so its paths are timed at the core clock, while sign-off holds it constant in both modes. At density 0.45 (R7) the placement repair met 7,200 failing endpoints at its start, the worst at every step a scan-enable pin, and ended at -12.0 ps on 103. A multicycle bound on `scan_en` in the flow needs a settling rule for the enable in the specification first (the tester's dead cycles around each change), with its proof; it is open, and the flow stays at 0.50.
- Clock tree: mean insertion delay 581 ps (R4 after extraction; R6's tree stage 609 ps on its wider placement) against the 450 ps target, and tap arrivals 306 to 436 ps against 10 ps, because the tree builder still balances the taps with delay buffers on the lane nets (review row C1). Record T2 splits R4's 585 ps into 137 ps of trunk, 213 ps from the root to the taps and 235 ps below them, and none of three tree tries (best 516 ps) kept the port-register skew and clock-pin slew in bounds. The SRAM clock leads are 24 to 96 ps against the planned 50 (review row C3). The routed ECO stage mends the leaves after the route (R12: port registers within the bar at every corner, clock-pin slew 67.8 ps on 2 pins), but the causes stay in the tree stage: a gate clone's registers can span a lane's height, and the early gated leaves of lanes 0 and 3 are not traced.
- Size: 83,713 standard cells in R13's routed database (83,584 in R12's, 82,343 in R11's before the ECO), against the specification's corrected plan of about 79,000 and the requirement's about 50,000 (pending row `size_against_specification`).
- B0: B0 now starts from the Vt swap step's result, which does not exist yet. The detailed route of the script's result on R13, B0's final report, GDS, views and full sign-off have not been made; the route (`make b0-route`) was started at the end of the session and stopped by it in its first repair row (marker pass 6,587 violations, 2,366 at 90% of that row), so it needs about 1 h 45 min of its own. Through the new cells, setup reads +23.1 ps at SS and hold +10.2 ps at FF on placement estimates of the touched nets only. On B0's RTL, coverage (99.7% of lines, 98.9% of branches) and mutants (29 of 30 and 20 of 20, the survivor `context_idle[7]` as on A0) pass in its release run; gate-level simulation ran on its synthesized netlist only. A cut net's A0 driver that A0's repair cloned would keep A0's function on the clone's loads; only sign-off's equiv shows that (passing on R13's B0 before the route, review row F5).
- B0's hand-off views have not been built, since no routed B0 exists.
- A write manager holds at most 16 writes awaiting B, so full throughput needs B responses within about 16 cycles.
- No bump plan is given for the block, so the feed points for the IR drop check are our own (specification, section Power).

## Known weaknesses of the tests

- Four mutants survive the two draws we run (one in the default draw, three with `--seed 2`). We reasoned that none of them can change a port, and each one-line mutated copy of the RTL passed all nine runs.
  - `walker.context_idle[7]` stuck at 1. The walker's idle flag reaches only STATUS idle, which also needs LIVE_HEAPS to read 0. A walker context is busy only while its miss-queue entry is live. The hub allocates the entry one edge before the context leaves IDLE, and marks it done only after the context has gone back to IDLE. The entry then stays live for at least four more edges. Both flags are registered once, so STATUS idle already reads 0 whenever context 7 is busy.
  - `accept` stuck at 1 in the head load of lane 2's input stage. The head register then also loads without a handshake, but only when the head is empty or leaving with nothing behind it. So the head is not valid after such a load, and the next handshake loads it again. Every use of the head payload is qualified by the head's valid bit or by a pending-check match, whose match bit the hub clears for an invalid key.
  - The clock of the even-slot free-stack SRAM inverted. The macro then performs the same operations in the same order half a cycle early. Only the popped word is read, one cycle after the pop. Pops are at least two cycles apart, and a page return or refill in the cycle after an even pop addresses the popped row. The macro therefore returns that row's old word, which is the popped page.
  - `!sched_heap_on` stuck at 0 in the walker's `sched_free`. A context that needs a read is picked only when no read is scheduled and the read register is free. In that cycle neither a walk read nor a refill read can load the register, so `sched_free` is 1 in every reachable state.
- A mutated copy changes a module in every instance, so the head-load copy mutates all four lanes, where the draw mutates lane 2 alone.
- `pool_stop_held_refill` holds one refill read and answers it OKAY; a stop against a held read that then fails is not tested. It runs one seed, and its FREE_COUNT balance alone would not catch a lost word (the old fault pushed as many words as the new RTL does); the per-word log and the POOL_CONSUMER checks catch it.
- `fault_walks_again` lets a write be discarded if it is offered within 16 core edges of the failing level-2 response, looser than the interface's bound of 5 cycles after the fault sets IRQ_STATUS, so a window a few cycles too long would pass. Its second read of the page fails and its third succeeds, because once a walk succeeds the page sits in the L2 and the micro-TLBs. It requires at least three walks of the page, not exactly three.
- The Murphi models count discards as legal, so a pending check that still matched a faulted entry would break no property; only the cover of a page walked again while its faulted entry is live fails then (checked once on `replay_pipeline_faults`). The Python reference model makes faulted entries only by cause 4 or a disable, after which a new miss meets the heap's error state or its disable, so it never walks a faulted page again.
- `status_idle_hit_sweep` assumes that a register read samples STATUS at the same core edge whenever the two clocks have the same phase at its start. That holds in simulation, where synchronizers never resolve late.
- `enable_cancel_race` brings the cancel onto the start of a sweep in one trial only (offset 29 of 22 to 37 on A0). If the timing of the entry's leave moves that point outside the trials, the test fails on its "both outcomes" check rather than passing silently.
- The new mutant tests ran under coverage and mutants on B0's RTL in its release run; they have not run under gate-level simulation of a final netlist.
- The B0 tests cannot see the cycle in which a lane's 49th replay is appended, so the one-cycle lag of the flag behind the count is not checked. Their expected cycles come from a reference arbiter in the bench and a measured 4-cycle delay from a walk's level-2 response to its fill.
- Gate-level simulation has not run on a final B0 netlist.
- The bench judges the 4- and 8-cycle latency bounds only on writes that it can tell from the ports issued directly, and the random run judges no micro-TLB hits.
- The own port-register skew measure judges SS only, and on placement estimates it reads far less than on extracted parasitics (R3's tree stage 40.4 ps, its final database 77.0 ps).
- The router's violation report of run R3 held exactly 10,000 recheck markers, so it may be capped, and `make drc-summary` counts only what the report holds.
- The bench requires `scan_out` only to be known in functional mode, so the RTL's tie-low is no longer tested (the interface gives 0 in RTL and stitched chains in layout).
- The views' read-back check does not read the SDC files back, and the GDS is only copied.
- The route's restart after a pin without access points (DRT-1231) served once (R13's second attempt); the restart list only grows, so a pin that fails again with its net already without wires stops the round after four attempts. The stop after four steps without fewer violations is a chosen figure, not a measured one.
- A snapshot between router steps set the repair back in the trial (row 4 left 200 violations after a restart and 2 without), so a continued route that is stopped again loses the steps since its last snapshot.
- CI does not run the flow's own timing- and routability-driven global placement, so a fault that only that mode shows (an SDC object lost to a removed buffer, an open supply on a repair buffer) is found only by `make place` or `make signoff`.

Figures in this file come from commits 9e146f1 to cf16ca9 (run R18's global route and first route iterations, the bench, coverage, mutants and models on the repaired RTL, and the CI run of c6af8b9), 9044cd1 (run R17, the rebuild, the first two rounds with the rules change and the sign-off run on the second), b8e2e49 (runs R15 and R16, the third round's route, the rebuild and the Vt swap step's trial), 6ba5bd2 (the `--release` run on R13's database), 73b9a05 (run R14, the third round's repairs and its stopped route) and d317b01 (the repairs again with the guides kept), 8451a66 (run R13, the second round of the routed ECO stage, its `--record` sign-off run, the own measure, scan shift, four-state and views on its database), 610718b (B0 try 4 on R13's database), de56c4c (run R12, the first round on R11 and its `--record` sign-off run), 0b50824 (run R11, the complete route and its sign-off run), 6a4a5aa (run R10, the rebuild on a new machine), a92fb75 (run R8 and the routing row), faea792 (trial R9), 9cd2de6 (the stepped router trial), 080155c (run R4 and its partial sign-off run), 568c8a2 (run R3 and its full sign-off run), 51aec37 (run R6), 20d00d6 (both `--release` runs, and B0's coverage and mutants), 3077152 (bench, mutants and B0 bench), eaa05ff (CI time), 1d4ad61 (the B0 ECO try on R3's database) and 6b52abb (hold cells by cause), as each row of the table says.
