# Backstay-MMU

Backstay-MMU is the parameter-buffer memory management unit of a tile-based GPU.
It takes the binning stage's heap writes on four 128-bit ports, translates them through micro-TLBs and a four-bank L2 translation cache, grants physical pages on demand from a local free stack, and issues the writes on four 128-bit AXI4 managers.
A 64-bit AXI4 manager carries page walks, entry writes and pool refills, and an AHB-Lite port on its own clock holds the heap table and fault status.
The block is one flat level, `backstay_mmu`, in ASAP7 with a 933 MHz core clock and 16 SRAM macros.
It comes in two revisions: A0, the frozen design, and B0, whose L2 bank arbiters let a lane with a replay backlog win over a walker fill (specification, section ECO B0).

![Routed layout of run R19, A0 of the current RTL after the route fix](runs/pictures/r19_routing.png)

Neither revision is signed off.
A0 of the current RTL is laid out to its final database (run R19, record `runs/r19_route.rst`) and judged by sign-off: SIGNOFF FAIL, 24 checks pass. It misses hold on scan-in pins (down to -5.1 ps at FF), slew on one net (328.5 ps against 320 ps at SS), clock-pin slew on one pin (61.8 ps against 60 ps at TT) and the die area (47,802 um2 against 47,797), and each miss is in the pending list with its cause.
On it the own checks pass: scan shift (8 chains), the netlist's four-state simulation (1,259 samples, none unknown) and the measures, and its hand-off views build and pass their read-back check (`make views`, VIEWS PASS).
B0 is derived from that database by the ECO script: 181 cells added (12 of them hold delay cells), none moved and 21 removed, so the disturbance is 181 of 400.
B0 is routed with no router violation, and its scan shift, netlist four-state simulation and macro comparison pass, but the flow's final report reads setup -147.15 ps at SS (TNS -20.3 ns), on paths from the lanes' lookup requests through the new arbiter cells to the L2 SRAMs' address pins, where the ECO's own estimate had read +5.29 ps; its sign-off run finds that setup miss (-147.15 ps on 319 endpoints), A0's scan-in hold misses and slew on 23 pins of the new cells' nets (up to 395 ps at SS); that run had not ended at this commit, so B0's verdict is open. B0's views build and pass their read-back check (`make views-b0`, VIEWS PASS).
The RTL of both revisions is complete and passes its bench, coverage, mutants and models (section Closed).

## Targets and results

| target | specification | A0 measured | run | commit |
|---|---|---|---|---|
| core clock, SS, func | 1.0718 ns, WNS >= 0 after routing | sign-off: +4.75 ps at SS, setup met at every corner in both modes; flow after the Vt steps +5.29 ps (after the route -11.16 ps) | R19 | ec56dfc |
| hold, every corner | >= 0 | sign-off: -2.4 ps SS (2 endpoints), -2.3 ps TT (2), -5.1 ps FF (18), in both modes, all on scan-in pins | R19 | ec56dfc |
| throughput on micro-TLB hits | 59.7 GB/s | 59.71 GB/s (B0 59.71) | bench | 9e146f1 |
| micro-TLB hit latency | <= 4 cycles | 3 (B0 3) | bench | 9e146f1 |
| L2 hit latency | <= 8 cycles | worst case 8 (B0 8), in the contention test `r05_fill_contention` (three other ports and a fill in the same bank); the workload's longest 7 (B0 7) | bench | 9e146f1 |
| size | about 50,000 instances; planned about 79,000 routed (specification, section Units) | 84,124 standard cells and 5,704 tap cells in A0's final database; 69,284 after synthesis. Each 128-bit lane holds about 2,800 flops and a miss-queue entry about 890 cells, so the requirement's 50,000 is not reachable at MQ_DEPTH 24 | R19, R4 | ec56dfc, 080155c |
| hold buffers | at most 4,000, by cause | 5,366 in A0's final database (own measure), 3,193 from the tree stage and 2,173 from the hold repair at the global route. By cause on R4's tree stage: 786 port inputs, 147 SRAM inputs, 422 register to register, 2,374 scan (`make hold-causes`) | R19, R4 | ec56dfc, 080155c |
| utilization at the start | 54% | 54.1% at the floorplan (own measure) | R19 | ec56dfc |
| aspect ratio | 4.5:1 | 4.500 (core) | R19 | ec56dfc |
| die area | at most 47,797 um2 | 456.30 x 104.76 = 47,802 um2, a miss: the floorplan derives the outline from the netlist, and the repaired RTL gives one site more width than R4 to R13's 456.25 um (47,796 um2) | R19 | ec56dfc |
| SLVT share | <= 28% of cells | 0.4% (364 of 84,124, own measure) | R19 | ec56dfc |
| insertion delay | mean at most 450 ps at SS | own measure on the final extraction: mean 539.6 ps at SS (registers 487.4 to 578.9 ps) | R19 | ec56dfc |
| taps | within 10 ps | 308.1 to 448.5 ps at the tree stage: the builder pads taps on the lane nets (review row C1) | R4 | 080155c |
| port-register skew | within 5% of the period (53.6 ps) at every corner | sign-off: 41.2 ps at worst, 0 registers over, without the routed ECO's leaf buffers | R19 | ec56dfc |
| clock-pin slew at TT | <= 60 ps | sign-off: 61.8 ps on 1 of 16,982 pins (lane 3's `decision_data[5]`) | R19 | ec56dfc |
| slew, capacitance, fanout | no miss at any corner | sign-off: 4 pins at 328.5 ps against 320 ps at SS on one net, no capacitance miss; fanout has no limit in Liberty or the SDC | R19 | ec56dfc |
| power | reported | 110.8 mW at TT on the workload, 90.2 mW of it in the SRAMs (sign-off) | R19 | ec56dfc |
| static IR drop | <= 2.5% a rail | sign-off: VDD 1.62% (11.3 mV), VSS 1.72% (12.1 mV), with a V1 rail cut every 0.432 um | R19 | ec56dfc |
| route, DRC, LVS | clean | sign-off: routing (no router violation), DRC and LVS pass (the DRC deck on 102 of the die's 506 windows, 89,747 markers in 17 rules that stock blocks break not judged; LVS by trace, no LVS deck in the kit) | R19 | ec56dfc |
| ECO B0 disturbance | at most 400 cells | 181 added (12 of them hold delay cells), 0 moved, 21 removed, on A0's final database | R19 | ec56dfc |
| CI time | about 20 minutes | 13.5 minutes on an idle machine; 16 min 23 s beside R19's route (`.ci/run` from a clone, empty HOME) | CI | eaa05ff, 9e59efb |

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
| `synth`, `floorplan`, `global_place`, `place`, `cts`, `global_route`, `route`, `final`, `setup_vt`, `hold_vt`, `route_fix`, `gds` | A0's flow stages; a stage reruns when the content of its inputs changes. `setup_vt` and `hold_vt` swap cells on the worst setup and then hold paths of the route stage's database to a faster or slower Vt and route nothing; `route_fix` routes again the signal nets that the route's violation report names. Its result is A0's final database (the route_fix variant) that sign-off, the views and B0 read |
| `eco`, `eco2`, `eco3-parasitics`, `eco3` | the routed ECO stage's three rounds (clock leaf buffers, data slew buffers, setup and hold repair on extracted parasitics, incremental route), outside A0's chain; `VT_START=eco3` starts the Vt steps from the third round. They last ran on run R17 (commit 9044cd1) |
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

Release 1.0 is not declared: neither revision passes sign-off, so no `--release` run was made on the current RTL's databases.
The verdicts of the plain runs (`signoff run --record`) on them:

| revision, database | verdict | open rows and reasons |
|---|---|---|
| A0, run R19, route fix (commit ec56dfc) | SIGNOFF FAIL, 24 checks pass, 6 not applicable | slack (hold on scan-in pins, down to -5.1 ps at FF), electrical (4 pins at 328.5 ps against 320 ps at SS), clocks (one clock pin at 61.8 ps against 60 ps at TT), goals (die area 47,802 against 47,797 um2) |
| B0, derived from R19's A0 by the ECO script and routed | not ended at this commit | setup -147.15 ps on 319 endpoints, hold as A0's, slew on 23 pins of the new cells' nets (up to 395 ps at SS) in the checks that had ended |

A `--release` run judges every check without the pending list. The pending list (`signoff/pending`) gives each open item's latest figure for the plain run.

## Closed

- Full-size RTL with MQ_DEPTH 24, lint clean. The outline that 54% utilization and 4.5:1 give for the netlist before commit 9e146f1 is derived in the specification, section Floorplan: core 451.93 x 100.44 um, die 456.25 x 104.76 um (47,796 um2); the repaired RTL's netlist gives one site more (section Open).
- Specification, interface, integration notes and review table, reference model, and Murphi models with seeded faults, including the B0 arbitration rule and faulted entries.
- Bench at commit cf16ca9: nine runs pass on A0 and ten on B0, among them `pool_stop_held_refill` and `fault_walks_again`, which fail on the RTL before commit 9e146f1. Mutants: 29 of 30 and 20 of 20 caught in the default draw (cf16ca9), 28 of 30 and 19 of 20 with `--seed 2` (3077152); the survivors change no port (section Known weaknesses of the tests). Coverage: 99.7% of lines (1,192 of 1,196), 98.9% of branches (539 of 545), at cf16ca9.
- CI at pinned thread counts through a plain global placement (section Test command).
- Flow from an empty build folder under make, with stage keys that cover each stage's inputs and expanded recipe (review row E15). It repeats exactly on a new machine at a fixed thread count (R16 equalled R11 through the final stage; R19 equalled R18 through the tree stage). R19 ran it to A0's final database, its detailed route taken up once by `make route-continue` after a session's end.
- Floorplan, macro and pin placement, supply mesh with feed points generated from the bump plan, scan swap and stitching, clock trunk, taps and gate clones, hold repair with RVT delay cells after the tree and at the global route.
- Routed ECO stage of three rounds (`make eco`, `eco2`, `eco3`) and the Vt steps after the route (`make setup_vt`, `hold_vt`), in the order of the reference document on timing ECO fixes (section on the recommended order; specification, section After the route).
- The route steps: `flow/split_rail_vias.tcl` (`make split-rail-vias` and its failing case), the route sessions' release and restore of non-default rules (`make restore-ndrs` and its failing case), `make route-continue` from the router's iteration databases, the route fix after the Vt steps (`make route_fix`: R19's 5 router violations on two nets to none), and the restart after a pin without access point.
- B0: RTL and testbench patches, `make bench-b0`, B0 synthesis and the ECO script on a routed A0 (`make b0`), and its sign-off configuration with the frozen table (ports, pins, pin order, outline, clock tree, the supply-only layers M8, V8, M9 and V7), the IR sources of the bump plan (`make bump-feed`) and `make b0-macros` for the macros' places.
- Own checks, each with a failing case: scan shift, four-state simulation of RTL and netlist, measures, hold cells by cause, floorplan and scan targets, router violation summary, SPEF filter, guides, views read-back.

## Open

- B0's setup. The routed B0 misses setup by up to 147.15 ps at SS in the flow's final report (worst: lane 3's `l2_request` register through the new arbiter gates and the inverter of bank 3's way 0 `write_data[42]` to that SRAM's `addr_in[7]`, 1,005 ps of data path), against the ECO script's +5.29 ps on A0's extraction and placement estimates of the touched nets. Why the estimate and the routed result differ by 150 ps has not been traced. The new cells' nets also break the slew limit at 23 pins (up to 395 ps at SS). B0's sign-off verdict is open; its views are built (VIEWS PASS).
- A0's sign-off misses: hold on scan-in pins and slew on one net (below), clock-pin slew on one pin, and the die area, which exceeds its limit by 5 um2 because the floorplan still derives the outline from the netlist and the repaired RTL's netlist gives one site more width (456.30 um against 456.25). The pending list gives each miss's figure and cause.
- Hold on scan-in paths. Each runs from a register's output to the next register's scan input with no logic cell, only RVT delay cells, which have no slower flavor, so the Vt step cannot slow it, and A0's chain runs no routed hold repair (review row J3). Sign-off of R19: -2.4 ps at SS (2 endpoints), -2.3 ps at TT (2) and -5.1 ps at FF (18), in both modes.
- Slew: 4 pins read 328.5 ps at SS against 320 ps (`_064087_/B`, `_064114_/B` and two more), on nets that the route made longer than their estimates and that no routed repair in A0's chain shortens.
- A0's chain runs no routed ECO round, so the clock leaf fixes that brought R13's port-register skew and clock-pin slew within their bars are not made (review row J1). In R19 the port registers stay within the bar (41.2 ps at worst, sign-off), but one register clock pin reads 61.8 ps of slew at TT against 60 ps (lane 3's `decision_data[5]`).
- Hold cells: 5,366 in R19 (3,193 from the tree stage, 2,173 from the hold repair at the global route) against 4,000 (review row J2); the hold repair at the global route has no cap.
- Clock tree: mean insertion delay 539.6 ps at SS (R19, own measure) against 450 ps, and tap arrivals 308 to 449 ps against 10 ps at the tree stage of R4, because the tree builder balances the taps with delay buffers on the lane nets (review row C1). The SRAM clock leads are 24 to 96 ps against the planned 50 (review row C3).
- Size: 84,124 standard cells in R19's final database, against the specification's plan of about 79,000 and the requirement's about 50,000 (pending row `size_against_specification`).
- Route time. A router session that reads the clock nets' non-default rules spends most of its time on them: on R19's third iteration's database, the continued route's marker pass took 19 h 28 min of CPU time with the rules kept and 2 h 33 min with them taken off the routed nets. The first detailed route routes those nets under their rules from the start, and a flow from an empty build folder still takes longer than a working session on this machine.
- The continued route and the route fix route again, without their non-default rule, any clock net whose wires they rip up; how many clock nets R19's continued route touched has not been counted.
- A pin without access point (DRT-1231) stopped the route fix's first two attempts, each time on a register's scan-enable pin of a net that the fix had not touched (the third attempt, without those nets' wires, routed clean); the cause is not known. The resizer's first move in a routed ECO round's repair session stopped with a segmentation fault on R13's database, and the cause is not known either.
- The flow's constraints leave `scan_en` free, so its paths are timed at the core clock, while sign-off holds it constant in both modes. A multicycle bound on `scan_en` in the flow needs a settling rule for the enable in the specification first, with its proof.
- A write manager holds at most 16 writes awaiting B, so full throughput needs B responses within about 16 cycles.
- No bump plan is given for the block, so the feed points for the IR drop check are our own (specification, section Power).
- Review rows E1, E3, E11, E14, F5, F6, G5, J1, J2 and J3 stay open (doc/design_review.rst).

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
- The route's restart after a pin without access points (DRT-1231) served in R13's second attempt and in R19's route fix, whose third attempt routed clean; the restart list only grows, so a pin that fails again with its net already without wires stops the round after four attempts. The stop after four steps without fewer violations is a chosen figure, not a measured one.
- A snapshot between router steps set the repair back in the trial (row 4 left 200 violations after a restart and 2 without), so a continued route that is stopped again loses the steps since its last snapshot.
- The route fix's two stops (a report source it cannot read, violations with no signal net) were each seen once on a hand-written report against R19's route database; those reports are not kept as cases and no make target runs them.
- B0's flow final report and sign-off are the first to see its routed setup: the ECO script's own figure on placement estimates read 152 ps better.
- CI does not run the flow's own timing- and routability-driven global placement, so a fault that only that mode shows (an SDC object lost to a removed buffer, an open supply on a repair buffer) is found only by `make place` or `make signoff`.

Figures in this file come from commits ec56dfc (run R19: A0 of the current RTL to its final database, its sign-off and own measures, and B0 derived from it and routed), 9e59efb (the CI run beside R19's route), cf16ca9 (bench, coverage, mutants and models of the current RTL), 8451a66 (run R13, before the RTL repairs), 080155c (run R4), 3077152 (mutants with `--seed 2`) and eaa05ff (CI time), as each row of the table says. The run records in runs/ hold the history of each figure.
