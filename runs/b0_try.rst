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
