===========================
Backstay-MMU Design Review
===========================

The plan was reviewed before any design work by reviewers who had no part in it and who worked concrete cases through it.
Rows R01 to R17 are the findings on the first plan, and rows S1 to S5 come from a second review of the miss, disable and reset rules.
The plan carries every fix below.
A test is a testbench run ``+test=NAME``, a model is a run of ``make model`` (Backstay-MMU Models), and a run is a flow or sign-off result.

=====  ===================================================  ========  ===============================================  ==============================
row    failing case                                         severity  fix                                              covered by
=====  ===================================================  ========  ===============================================  ==============================
R01    two lanes miss one fresh page a cycle apart, both    serious   allocate or merge when the L2 miss returns       ``r01_two_lanes_one_page``,
       allocate, two pages granted for one page                                                                        pipeline model
R02    a micro-TLB hit accepted behind a miss waits for it  serious   compare in the handshake cycle, ready low        ``r02_hit_behind_miss``
                                                                      after a miss until it issues or is appended
R03    hits to another page wait behind a 63-word drain     serious   drain with ready low, no append during a drain   ``r03_hits_after_drain``,
                                                                                                                       ``m_append_during_drain``
R04    a live entry sends a hitting port's writes to        serious   replay only for a walk not done or an own        ``r04_heap_alias_stream``,
       replay at half rate                                            reference                                        ``r04_fresh_page_stream``,
                                                                                                                       ``m_own_reference_order``
R05    an A0 fill pushes a contended L2 hit to 9 cycles     moderate  4-cycle L2 path, fills to one bank spaced        ``r05_fill_contention``,
                                                                      apart                                            ``revision_arbitration``
R06    the kit's SRAM models OR a write into the old word   moderate  own overwrite models for all four macros         ``r06_overwrite_models``
R07    clock gates block the synchronous reset of valid     serious   only payload behind gates                        ``r07_reset_awready_low``,
       and state bits                                                                                                  run: sign-off gate-level
                                                                                                                       simulation
R08    a disabled heap's micro-TLB hits reach memory, and   serious   enable checked at the decision, disable faults   ``r08_disable_in_flight``,
       a waiting enable hangs AHB                                     live entries, posted enable                      ``r08_oom_disable_enable``,
                                                                                                                       ``enable_sweep_traffic``
R09    a register access crossing a reset of one side       serious   four-phase handshake, 16-cycle core stretch,     ``r09_core_reset_offsets``,
       completes on a stale acknowledge                               each side waits for the other's line low         ``r09_fabric_reset_offsets``,
                                                                                                                       ``reset_core_mid_traffic``
R10    an entry leaves and is reallocated while a matched   serious   reference counted from the match, leave rule     ``r10_full_fifo_realloc``,
       write waits for a full FIFO                                    allows for the hub's late view of the flags      both models
R11    a refill error pushes PPN 0 twice, an odd pool       serious   error pushes nothing and stops the pool, ring    ``r11_refill_error``,
       grants a word past its end                                     of two-PPN words with split indices              ``r11_odd_pool``
R12    a table rejecting writes leaks a page per miss,      moderate  push the page back, heap error state, count      ``r12_entry_write_error``,
       data-write errors vanish                                       and record data-write errors                     ``r12_data_write_error``
R13    a registered READY presents an AXI transfer twice    serious   READY drives only the pin-stage select           ``r13_ready_toggle``
R14    BREADY and RREADY accept transfers in reset          moderate  low in reset, output lag stated                  ``r14_reset_protocol``
R15    gated flops untimed in shift, crossing hold,         moderate  ``scan_en`` free in the flow, false hold on      ``r15_one_cycle_fault``,
       synchronizer reset, lost interrupt                             crossings, sticky status, new fault wins         ``r15_fault_clear_same_cycle``,
                                                                                                                       run: sign-off shift mode and
                                                                                                                       crossings
R16    a clock trunk fed from one end skews the lanes by    serious   untapped trunk to the centre, balanced tree to   run: tap arrivals and
       about 160 ps                                                   eight taps                                       port-register skew after CTS
R17    SRAM hold buffers (about 8,000 cells) missing from   moderate  SRAM clock pins 50 ps early in the register      run: hold-buffer count by
       the size                                                       tree, size judged after hold repair              type and SRAM after repair
S1     a disable returns a page that its table still maps   serious   WALK and GRANT fault once their read has         ``s1_disable_per_state``
                                                                      returned, a page goes back only if its entry
                                                                      write was never issued, WRITE finishes, DRAIN
                                                                      untouched
S2     two held lanes allocate one page twice               serious   one allocation a cycle over all lanes, merge     ``s2_held_lanes_one_page``,
                                                                      check repeated at each attempt, held misses      both models
                                                                      included
S3     a write held by a full miss queue blocks its own     serious   the held write lets the drain run and is         ``s3_alloc_wait_drain``,
       lane's drain, and the queue never frees                        allocated and appended after it stops            both models
S4     two fills fall in one lookup's wait (4-cycle         moderate  fills to one bank 5 cycles apart, so 4 + 4 = 8   ``s4_fill_spacing``,
       spacing), and a losing fill is dropped                         cycles, a losing fill keeps the fill register    ``r05_fill_contention``
S5     the first AHB access after fabric reset completes    serious   address-phase flops without reset, cleared by    ``s5_ahb_first_access``,
       on stale address flops                                         the bus's IDLE, HREADYOUT high in reset,
                                                                      release-window transfer held and served          ``r09_fabric_reset_offsets``
=====  ===================================================  ========  ===============================================  ==============================

The B0 half of S4 (a fill that loses to lookups meeting the next fill) cannot occur, because the bank's single fill register releases a fill only at its SRAM write and writes the next one no sooner than five cycles later. Its test, ``revision_arbitration``, checks the B0 rule when REVISION reads 0xB0, and passes on the B0 RTL (``make bench-b0``).

We also decided that an enable invalidates every heap's translations, as after reset, and waits until the heap has no live entry (``enable_sweep_traffic``).
The sign-off runs named in the table (gate-level simulation, shift mode, crossings, clock tree and hold repair) have not been made yet, because the flow has not reached them.

Clock tree and supply grid
--------------------------

The redesign of the clock tree and the supply grid after run R3 (specification, sections Clock tree and Power) was reviewed by a reviewer who had no part in it, with the flow scripts and run R4a's tree-stage database.
Rows C1 to C9 are its findings.

=====  ===================================================  ========  ===============================================  ==============================
row    failing case                                         severity  fix                                              covered by
=====  ===================================================  ========  ===============================================  ==============================
C1     taps shared by direct sinks carry 542 to 2,461       serious   open: the builder pads taps on the lane nets,    runs R4a, R4 (tree stage),
       registers, the builder pads taps on the lane nets,             so tap arrivals are not a target that the tap    record T2
       mean 585 ps, taps 308 to 449 ps                                split can meet; stated in the specification.
                                                                      T2 found 11 pads above the taps (42 ps) and
                                                                      four levels and a gate below them; skipping
                                                                      the gated nets gave 540 ps but slow gate-driven
                                                                      clock pins, so it is not in the flow
C2     one BUFx2 does not cover a port input's hold         serious   RVT delay cells freed for hold repair,           runs R4a (6,923 buffers),
       window at FF, 6,923 hold buffers                               derivation corrected                             R4
C3     SRAM clock leads 24 to 96 ps against 50, lane 1's    moderate  open                                             run R4a
       FIFO gets 100 hold buffers, macro clock nets not
       repaired (147 ps of slew at SS)
C4     the size plan counts 1,500 cells for the tree,       moderate  plan restated from run R4a's tree                specification, section Units
       the tree adds 5,236
C5     the ECO's DRT-1231 retry never retries, because      serious   router output to a file, nets of the named       R4's second router call
       the error names no pin                                         pins lose their wires (the B0 ECO too)           (parsing tried on its output:
                                                                                                                       3 pins); the routed ECO's
                                                                                                                       route on R11 (record R12)
C6     the ECO's net signature sorts words, so two loads    moderate  signature a list of pins                         not yet met by a run
       that swap places look unchanged
C7     the budget's clock OCV term assumes 100 ps of        minor     term restated at 290 ps (943.6 ps left)          specification, Timing budgets
       uncommon clock path, the tree has 220 to 290
C8     the tap split fails on a lane with 0 or 1 sinks      minor     no more taps than sinks                          reasoning only
C9     28 gates, clones and scan_en group buffers land      minor     open                                             run R4a
       on macros before legalization and move up to 21 um
=====  ===================================================  ========  ===============================================  ==============================

The reviewer also checked and found sound the feed points (each on an M9 strap of its own rail), the M8 and M9 strap widths and spacings, the new via arrays against the LEF's and the deck's spacing and enclosure rules (by measurement, without running the deck), the tree's spans and track share, the ``scan_en`` regrouping (every gate SE pin traced to ``scan_en``, 3.2 ns to the farthest gate against the 10 ns shift period) and the removal of idle ``scan_en`` buffers.

Routed ECO stage
----------------

The routed ECO stage as rewritten for run R12 (specification, section Clock tree, After the route; ``flow/eco.tcl``, ``flow/eco_clock.tcl``, ``flow/eco_route.tcl``) was reviewed by a reviewer who had no part in it, with the requirements, the scripts, the logs of R12's first two tries and small OpenROAD cases of its own; it did not run the scripts on the design.
Rows E1 to E16 are its findings. The fixes marked R12 went in before R12's final repair session (commit de56c4c); the others are open.

=====  ===================================================  ========  ===============================================  ==============================
row    failing case                                         severity  fix                                              covered by
=====  ===================================================  ========  ===============================================  ==============================
E1     the stage does not check its own clock result: on    serious   open: the stage prints the clock-pin slew and    run R12 (the sign-off run
       R12's estimates two lane 0 pins read 82.8 and 71.7             port-register figures after repair but does      judges the extracted result)
       ps behind new skew buffers and the route started;              not stop on them, because they are placement
       a slew split could push late registers past the                estimates there; the late side is not weighed
       bar unseen
E2     a new clock buffer takes every load of the net,      moderate  only register clock pins move (R12's 60 new      R12 (267 loads, all registers,
       clock gates and SRAM clock pins too                            buffers took 267 loads, all registers, before    before and after the fix)
                                                                      and after the fix)
E3     the data slew split puts its buffer at the loads,    moderate  open: judged on R12's extracted result           run R12
       at the far end of a long wire, and three of the
       four nets are limited by their (hold) drivers
E4     hold repair errors are caught and the stage goes on  moderate  the error stops the stage once the cell lists    R12
                                                                      are restored
E5     each DRT-1231 retry costs a new router session and   moderate  a DRT-1231 ends the attempt, and the next one    R13 (second round)
       marker pass, and the pin met is the same each run              starts from the repaired database without that
                                                                      net's wires (the in-session retry left 63 nets
                                                                      with unreached pins in R13); open: each attempt
                                                                      still costs a marker pass, now about 8.5 min
                                                                      (R17, rules off for the session); the pin's
                                                                      cause is not known
E6     hold repair may spend the setup margin               minor     hold repair gets -setup_margin                   R12
E7     hold cells not counted against the 4,000 target      minor     the stage prints the hold repair's cell count    R12 (1,175 cells; 4,720 in all)
E8     the slew split leaves a design-wide transition       minor     the constraints stay the final stage's (copied)  R12
       limit in the written SDC
E9     a port in the slew report stops the stage            minor     ports are left to the design repair              reasoning only
E10    repair_clock_nets buffers only the designed trunk    minor     dropped (it changed nothing on R12's tries)      R12
E11    the specification's arrival is midway between        minor     open: the stage uses the late arrival at the     specification, After the route
       early and late, the stage uses the late arrival at             slow corner, with margin against sign-off
       the slow corner; every corner against the slow one
E12    check_guides passes a touched net on its stale       minor     touched nets lose their guides before their      R12 (2,513 nets, all guided)
       guides from the base route                                     global route
E13    the ECO's global route sees no other net's wires     minor     said in the script; the router's repair rows do  reasoning only
                                                                      not follow guides
E14    the route's end check tests wires, not opens or      minor     open: left to sign-off's routing and LVS checks  sign-off run of R12
       antennas
E15    the stage key does not cover flow.mk's recipe and    minor     the recipe as make expands it, thread counts     stage.py run by hand on a stale
       thread count; the log check globs a stale log                  included, is written beside the results and      log with an unmatched object
                                                                      joins the key; the SDC check reads only the      (passes, not read), no new log
                                                                      logs written since the stage's start, and        (fails), and a new log with one
                                                                      fails when there is none                         (fails); make -n of every stage
                                                                                                                       writes its recipe
E16    the new buffer's name check is a prefix match        minor     an exact match of the name and its number        R12
=====  ===================================================  ========  ===============================================  ==============================

The reviewer also checked and found sound the units (ps, fF, um against database units), the port-register set (2,858 registers, as sign-off counts), the plain-name lookup of the slew report, the order of the fixes against the reference document on timing ECO fixes (section on the recommended order), the touched-net signatures, the locking around legalization, the repeatability at a fixed thread count, the route loop's rows and stop rules, and the spec's figures against R12's log.
It asked whether the routed ECO falls under the requirement's limit of 400 disturbed instances; that limit belongs to the functional ECO that derives B0 (specification, section ECO B0), and the routed ECO is a stage of A0's implementation.

B0 ECO on a routed start
------------------------

The B0 ECO as changed for a routed A0 database (``eco/b0_eco.tcl``, ``eco/b0.mk``, ``eco/spef_without_nets.py``, ``flow/eco_route.tcl``, ``flow/route_steps.tcl``, ``eco/README.rst``) was reviewed by a reviewer who had no part in it, with the requirements and the specification's section ECO B0. It read the scripts only, ran nothing, and did not read ``b0_patch.py`` in full, the RTL and testbench patches, or any run record.
Rows F1 to F8 are its findings.

=====  ===================================================  ========  ===============================================  ==============================
row    failing case                                         severity  fix                                              covered by
=====  ===================================================  ========  ===============================================  ==============================
F1     a hold delay cell is sized by the shortfall at FF    serious   setup must exceed the margin plus the larger of  B0 try 4 (on R12)
       and may break setup at SS, which nothing judges                40 ps and three times the shortfall, and setup
       again                                                          at every repaired endpoint is judged after each
                                                                      round, the script stopping below the margin
F2     the hold fix sees only paths through new cells,      serious   the new registers' D and SI pins are endpoints   B0 try 4 (on R12)
       not the scan path from an A0 register into a new               too, and the registers on the clock leaves that
       register's SI or the A0 registers on a leaf that               took a new register at the A0 stage's margin;
       took a new sink; that leaf's clock-pin slew is not             open: the leaves' clock-pin slew is left to
       reported                                                       sign-off
F3     a stale routed B0 survives a stopped or failed       moderate  b0-eco deletes the repaired, filled and final    reasoning only
       run and the B0 checks read it                                  databases first
F4     a touched net whose name the SPEF spells             moderate  the filter lists the named nets it did not       B0 try 4 (on R12)
       otherwise keeps A0's parasitics on changed pins,               find, and the script stops on one that still
       unseen                                                         has A0's wires
F5     a cut net's A0 driver cloned by A0's repair keeps    moderate  open: the sign-off check equiv proves B0's       sign-off equiv on B0
       the A0 function on the clone's loads                           final netlist against the B0 RTL
F6     an SRAM load pulls a new cell's aim to the macro's   minor     open                                             reasoning only
       centre, not its pins
F7     each placement pass puts the new cells in name       minor     cells go in the order of their creation,         B0 try 4 (on R12)
       order, so a hold cell can take a new register's                registers first
       place after its clock leaf and chain position were
       chosen
F8     unused code and stale comments; the route bound      minor     removed and corrected; the bound stays a count   reasoning only
       compares counts only                                           (A0's route ends at zero, so B0's must too)
=====  ===================================================  ========  ===============================================  ==============================

The reviewer also checked and found sound the marking of touched nets in every edit, the disturbance count (ties and hold cells counted, removed cells included, the limit judged before the database is written), the filler names, the scan stitching and its length check, the legalizer's site grid and orientation, the failure paths of the make recipes, the route's retry and the order of the Tcl lists.

Third round of the routed ECO stage
-----------------------------------

The third round and the SDC read after the parasitics (``flow/eco_sdc.tcl``, ``flow/eco_parasitics.tcl``, the first hold cell in ``flow/eco.tcl``, ``make eco3``) went to a reviewer who had no part in them, with the requirements.
The reviewer read the change, its logs and the SDCs, and ran ``make -n`` only.
Rows G1 to G8 are its findings.

=====  ===================================================  ========  ===============================================  ==============================
row    failing case                                         severity  fix                                              covered by
=====  ===================================================  ========  ===============================================  ==============================
G1     the route attempts' loop is empty under the flow     serious   the stages pass their commands unexpanded;       make -n eco3
       stages (shell variables expanded twice), so make               ``make -n eco3`` prints the loop whole
       eco and eco2 have not routed since the restart
       was added; R13 and R14 ran the recipe by hand
G2     the flow's SDC alone does not explain R13's loss:    serious   confirmed by R15: the third round changed no     R15 (flow's final report)
       the round read +2.0 ps and its own final report                clock net and read +2.01 ps on estimates and
       -12.9 ps with the same SDC, so most of it came                 -8.28 ps after its route; the new last step
       from the route against the estimates                           (hold_vt) swaps Vt and routes nothing; it has
                                                                      not run on a routed database yet. A cause
                                                                      found after: the route's repair rows rerouted    R17a, R17b (flow's final
                                                                      clock nets whose non-default rules a new         report): round 2 +2.01 to
                                                                      session flags at their pins; with the rules      -3.67 ps, round 1 +2.01 to
                                                                      off for the session (commit fbc611f) the loss    -18.15 ps (R12: to -23.25)
                                                                      is smaller, and round 1 still loses hold to its
                                                                      new clock buffers' routes
G3     a comment named the wrong register for the flow's    minor     corrected: the register block's                  reasoning only
       SDC                                                            discard_events[2]
G4     the first hold cell takes the first path group's     moderate  the worst register input over both clocks that   R14 (same endpoint)
       worst path, not the design's, may sit on an output             misses hold and has 40 ps of setup over the
       port, and is not judged against setup                          margin; none, and the session goes on
G5     the flow picks one reference register for its two    moderate  open: the offsets are not logged; R14's before   R14
       corners, sign-off one a corner, and TT is not                  figures equal sign-off's on R13 within 0.4 ps
       timed in the flow
G6     the extraction's stage key leaves out the locked     minor     the limits join the key; the key still hashes    reasoning only
       limits, and it checks only SS.spef                             the whole sign-off configuration
G7     comments overstate: the SS and FF SPEFs are the      minor     reworded                                         reasoning only
       same file, and sign-off reads func.sdc and
       shift.sdc, not the flow's mode
G8     stale text calls eco2 A0's final database            minor     corrected in the flow, the B0 notes and the      reasoning only
                                                                      README
=====  ===================================================  ========  ===============================================  ==============================

The reviewer also found that the rewritten SDC keeps every constraint of the flow's (no difference once the reference registers are set aside) and that the SDC path given to the loader resolves.

Vt swap step
------------

The Vt swap step after the third round (``flow/eco_vt.tcl``, ``make hold_vt``, specification, section After the route) went to a reviewer who had no part in it, with the requirements.
The reviewer ran the script on the flow's example design for the kit (gcd), routed with the project's three flavors and two corners, with hold misses made by a clock uncertainty (case A) and by a minimum output delay (case B), compared the kit's LEFs and GDS of the three flavors, and computed stage keys on two exports of the repository.
The LEFs of all 212 cells match apart from their implant layers, the GDS differ only in the Vt layer, and the deck's only Vt rule bars overlapping Vt layers, so a lone swapped cell adds no new class of DRC error.
A fresh session on the written database read the same slacks as the session that made the swaps, so the SPEF stays valid.
Rows H1 to H7 are its findings.
While the fixes ran on case A, ``worst_slack -max`` read -666 ps after a swap whose worst path still read +316.6 ps in ``report_checks``, so the step takes its worst slacks from path searches.
The step has not run on a routed database of the block.

=====  ===================================================  ========  ===============================================  ==============================
row    failing case                                         severity  fix                                              covered by
=====  ===================================================  ========  ===============================================  ==============================
H1     any hold or setup miss left after the swaps stopped  serious   the result is written and the misses go to       gcd, case A (exit 0, hold
       the flow, so gds, sign-off, the own checks and B0              sign-off; the step stops only where its result   -10.48 ps)
       never ran (gcd: -10.58 ps, exit 2)                             is worse than its start
H2     an output-port endpoint stopped the script after     moderate  the endpoint is looked up as a pin or a port     gcd, case B (resp_val swapped
       its first swap (get_pins found no pin)                                                                          three times, exit 0)
H3     a slower flavor has 4 to 6% less input capacitance,  minor     a swap is undone where any other endpoint below  gcd, cases A and B (one swap
       so its driver's other loads lose hold unchecked                the margin loses hold or a new one falls below   undone each)
       (-10.480 to -10.583 ps)                                        it
H4     the loop stopped once the 100 worst endpoints of a   minor     every endpoint below the margin is listed; the   reasoning only
       group were all without a cell, and the step cap was            cap prints a line
       silent
H5     the round line of the sign-off configuration is      moderate  that line is left out of the key                 stage.py keys with the line
       part of the extraction's stage key, so changing                                                                 changed (equal) and another
       A0's final round reruns the third round                                                                         line changed (not equal)
H6     the specification said that one cell goes one        minor     reworded                                         reasoning only
       flavor slower and that swapped cells are RVT
H7     a swap's slower output transition was only reported  minor     a swap that adds a slew or capacitance           reasoning only
                                                                      violation at the flow's corners is undone; no
                                                                      margin under the limit, since the parasitics
                                                                      are extracted
=====  ===================================================  ========  ===============================================  ==============================

Route-stage timing steps
------------------------

The hold repair at the global route, the sparser rail cuts, the setup goal of the Vt steps and the chain that leaves out the routed ECO rounds (commits 5923728 and 9bcf066) went to a reviewer who had no part in them, with the requirements.
The reviewer ran the setup goal on the flow's example design with its SLVT cells moved to LVT, computed the chain with ``make -n`` in a copy of the repository for three values of ``VT_START``, and read the rest.
The chain, the stage keys and the B0 route report agreed in each case, and the reviewer found no DRC, IR or frozen-check case against the rail cuts (about 4 uV through the V1 cuts by estimate).
Rows J1 to J7 are its findings.

=====  ===================================================  ========  ===============================================  ==============================
row    failing case                                         severity  fix                                              covered by
=====  ===================================================  ========  ===============================================  ==============================
J1     A0's chain runs no routed ECO round, so the clock    serious   none in this change: the rounds cost over an     open; sign-off's clocks and
       leaf buffers and data slew buffers that brought                hour each on this machine; the specification     electrical checks on the
       R13's skew and clock-pin slew within their bars are            and README list the clock items as open          first database of the chain
       not made (R11 before them: 67.7 ps skew, 107.8 ps
       slew on 23 pins)
J2     the hold repair at the global route has no cap:      moderate  open; a cap as in the tree stage would leave     R19's global route (count on
       5,366 hold cells against 4,000                                 hold misses for the Vt step, which cannot mend   the database)
                                                                      scan-in paths
J3     the route takes back hold that was repaired on       moderate  open; a Vt swap cannot mend a scan-in path (no   open, needs R19's final
       estimates (R13: +2.0 to -12.9 ps), and scan-in                 logic cell), and no routed hold repair follows   report
       paths hold no cell that a Vt swap can move
J4     the setup goal spent most of its steps trying the    moderate  a swap undone for its effect outside its target  example design: 80 steps for
       same refused swaps again for other endpoints                   is not tried again                               -124.4 ps, against 323
       (249 of 364 steps on the example design)
J5     the setup goal had no SLVT share guard (20.8% on     minor     swaps to SLVT stop at 28% of the cells           example design: SLVT count
       the example design)                                                                                              printed at the end
J6     hold buffers named hold* other than delay cells      minor     cells named hold* are left alone by the setup    reasoning only
       could move to a faster flavor                                  goal
J7     the final check allowed no loss where the worst      minor     the check allows 0.01 ps for each kept swap;     reasoning only
       endpoint had no cell left, though a kept swap may              the specification and README describe the
       cost another endpoint up to 0.01 ps; the documents             chain
       still described the old chain
=====  ===================================================  ========  ===============================================  ==============================

The reviewer also found that ``make -n`` in the checkout rewrote the stages' recipe files in the build folder, so a dry run with other variables while a stage ran changed the key that the stage recorded when it ended. That predated this change; a dry run now writes no recipe file (a dry run of ``hold_vt`` in a fresh clone left none, and ``make synth`` there wrote its own).
