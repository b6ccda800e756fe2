======================================
B0 try 2: the ECO on R3's database
======================================

The B0 ECO (``make b0``) ran on run R3's routed database up to its detailed route (``B0_STOP_BEFORE_ROUTE=1``), with the patch from the A0 and B0 synthesized netlists (16 registers, 160 gates, 20 cut nets, equal to B0 at 20,567 endpoints by random simulation).
Timing is the script's own report on global-route parasitics at SS and FF.

Cause
=====

The first try left -549.95 ps of setup on bank 0's way write data.
The worst path started at lane 3's ``l2_key[0]`` register (x = 321 um), passed A0's gate at x = 235, then the new fill-deferral cells at x = 372 in bank 3's channel, and came back through A0's write-data buffer tree (root at x = 177) to bank 0's SRAM pins (x = 84).
The script had given each new cell the bank whose registers it met on its nets. Every bank reads all four backlog flags, so those nets carried votes for several banks, and bank 3's cells, assigned first, pulled banks 0 to 2's cells into its channel.
Holding each bank's cells in its own channel would not have served either, because the placed A0 keeps bank 0's arbiter registers and the root of its write-data tree at x = 175 to 210 um, far from the channel at 69 to 86 um.

Fix
===

Each new cell now goes to the free sites nearest the mean place of the cells it connects to, in any row. No existing cell moves, and only filler under a new cell is taken out.

=======================================  =====================  =====================
figure                                   try 1                  try 2
=======================================  =====================  =====================
setup at SS (TNS)                        -549.95 ps (-192,696)  +29.49 ps (0)
hold at SS (TNS)                         -98.77 ps (-7,714)     -98.77 ps (-7,722)
hold at FF (TNS)                         -69.70 ps (-12,311)    -69.70 ps (-12,438)
hold through the new cells               17.30 ps               16.33 ps
cells added, moved, removed, resized     176, 0, 24, 0          176, 0, 24, 0
disturbance (added plus moved)           176                    176
=======================================  =====================  =====================

The worst hold is the same in both tries and lies off the new cells' paths: it is R3's own, which the routed A0 ECO stage repairs before B0 is derived.
A variant that left new registers' outputs out of the placement aims gave -10.54 ps and was dropped.

Checks on the result
====================

* ``make scan-shift-b0``: all 8 chains (2,411, 2,416, 2,413, 2,419, 2,412, 2,411, 2,410 and 106 flops) shift their full length with no mismatch.
* ``make four-state-b0``: fails with 4,152 unknown samples, all on ``scan_out[0]`` to ``scan_out[3]``, whose chains end on registers without reset. The same check on R3's A0 netlist gives the same 4,152, so it comes from A0's chain order. The flow stitches chains to end on a register that reset makes known from commit 2b10940 on.
* New flops are stitched between two chain flops, never at a chain's end.

Not run: the detailed route, B0's final report and GDS, and the B0 sign-off checks on this placement.

============================================================
B0 try 3: the ECO on R12's routed database, before its route
============================================================

The B0 ECO (commit 3dfe484) ran on run R12's final database (the first round of the routed ECO stage) with ``B0_STOP_BEFORE_ROUTE=1`` on 4 threads.
R12 is a routed database, so the global router's incremental mode no longer serves: the script reads A0's SPEF without the touched nets over placement estimates, and the touched nets get guides from a global route of those nets alone.

Cause
=====

Three faults showed on the routed start.

* The chain trace stopped at ``scan_in[0]``, whose first cell is now an RVT hold delay cell (HB4xp67) in front of the port buffer. It followed only BUF cells, and now follows delay cells too.
* The paths through the new cells missed hold at FF by up to 25.6 ps, among them the scan path from a new register into ``hub.entry_age[1]``. The flow's hold repair would work on every A0 endpoint, so endpoints behind new cells that miss 10 ps get an RVT delay cell in front of them. ``insert_buffer`` stopped the session with a segmentation fault, and path objects read after an edit aborted it, so the cells are made in the database and every figure is read before the first edit.
* Setup through the new cells read -11.18 ps at SS. The new INVx8s (4.4 fF of input) slowed the A0 gates in front of them, an AND4x1 taking 93.8 ps into 4.9 fF. New gates are now sized by their load.

A setup repair by the resizer, with A0 dont_touch and only sizing and Vt moves, took the worst slack to -102.94 ps before its first move and ended at -85.03 ps. It was dropped.

Result
======

=========================================  ======================  ======================
figure (placement estimates on new nets)   strongest drive rule    load rule, hold cells
=========================================  ======================  ======================
setup through the new cells, SS            -11.18 ps               +22.43 ps
worst setup, SS                            -11.18 ps               -8.89 ps (A0's own)
hold through the new cells, FF             -25.59 ps               +10.23 ps
worst hold, SS / FF                        -23.25 / -25.59 ps      -23.25 / -15.30 ps
cells added, moved, removed                176, 0, 24              187, 0, 24
hold delay cells                           0                       11
nets touched                               363                     377
=========================================  ======================  ======================

The worst hold and setup that remain lie on A0's own paths, which the second round of the routed ECO stage repairs before the final B0 is derived.
A second run on the same database and thread count gave the same database before the route (``make b0-compare``, 0 differing DEF lines).
The detailed route, the final report and the sign-off checks were not run on this try.

After the script's review (rows F1 to F8, commit 610718b), the same database gave 185 cells added (9 hold delay cells), none moved and 24 removed, since the new registers now take their sites first and the hold fix also judges the new registers' D and SI pins.

=====================================================
B0 try 4: the ECO on R13's database, before its route
=====================================================

The script of commit 610718b ran on run R13's final database, A0's final database after the second round of the routed ECO stage, with ``B0_STOP_BEFORE_ROUTE=1`` on the route's 12 threads.

=========================================  ==========================
figure (placement estimates on new nets)   R13 start
=========================================  ==========================
cells added, moved, removed                185, 0, 24
hold delay cells                           9
nets touched                               373 (196 with wires)
setup through the new cells, SS            +23.13 ps
hold through the new cells, FF             +10.23 ps
worst setup, SS                            +0.86 ps (A0's own)
worst hold, SS / FF                        -7.21 / -12.92 ps (A0's own)
B0 scan chains                             2412, 2411, 2410, 2422, 2416, 2411, 2410, 106
=========================================  ==========================

On that database, renamed as variant ``b0_groute``, ``signoff run --only frozen,equiv,rtl,structure`` passes all four checks.
``make scan-shift-b0`` passes (8 chains, 0 mismatches) and ``make four-state-b0`` passes (1,038 core and 221 fabric samples, none unknown), both with ``B0_CHECK_DB`` on the repaired database.
The detailed route (``make b0-route``, 12 threads) was started after R13's sign-off run. Its marker pass over the die left 6,587 violations (R13's own route 4,308), and its first repair row had brought them to 2,366 at 90% of the die after 48 minutes when the session's end stopped it.
This record therefore has no routed B0, no final report and no full sign-off run.
