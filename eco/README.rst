===========
Stepping B0
===========

B0 is A0 with the bank arbiter change of Backstay-MMU Specification, section ECO B0.
The A0 sources in ``rtl/`` and ``tb/`` stay as they are, so that make rebuilds the A0 database from them.

* ``b0_rtl.patch`` turns a copy of ``rtl/`` into B0 (``patch -p1`` from the repository root). It touches ``mmu_l2_bank``, the bank instances in ``backstay_mmu`` and REVISION in ``mmu_pkg``.
* ``b0_tb.patch`` is applied in the same way to a copy of ``tb/``. It adds ``tb/b0_arbitration.svh`` with the B0 arbitration tests and changes the one line of ``backstay_mmu_tb.sv`` that starts a run, so that it still applies while other tests are added to ``tb/``.
* ``b0_design.py`` writes ``build/b0/design.json`` from ``design.json`` with the file paths moved into ``build/b0``. With the testbench patch it also adds the run ``+test=arbitration``.
* ``b0.mk`` holds the make targets below. The top Makefile includes it.

==================  ===================================================================================
target              does
==================  ===================================================================================
``b0-rtl``          copies ``rtl/`` (and ``tb/`` with its patch) to ``build/b0``, applies the patches and
                    writes ``build/b0/design.json``
``lint-b0``         Verilator lint of the B0 copy, with the options of ``make lint``
``bench-b0``        ``signoff run signoff/backstay_mmu_b0.toml --only lock,design,bench``
``b0-patch``        regenerates ``b0_rtl.patch``
``b0-tb-patch``     regenerates ``b0_tb.patch``
==================  ===================================================================================

The patches are generated, not written by hand.
To change the RTL patch, run ``make b0-rtl``, edit the copy in ``build/b0/rtl``, and run ``make b0-patch``.
That target runs ``diff -ruN a/rtl b/rtl`` on copies of ``rtl/`` and ``build/b0/rtl`` and drops the timestamps from the file lines.
The testbench patch is changed in the same way, by editing ``build/b0/tb`` and running ``make b0-tb-patch``.
Note that ``make b0-rtl`` copies ``tb/`` afresh and so discards edits in ``build/b0/tb``, and that the copy must be made from the current ``tb/``, or the diff also reverses the tests added there since.

Arbitration tests
=================

The run ``+test=arbitration`` exists only in the B0 bench and checks the rule of Backstay-MMU Interface, section Revisions, and the cycles of Backstay-MMU Specification, section ECO B0.
Every lookup that issues directly is compared with a reference of the B0 arbiter in the bench, which replays the bank's eligible lookups, the lanes' flags and the fill cycle by cycle and gives the edge at which AWVALID must rise.
The delay from a walk's level-2 R handshake to its fill's first due cycle is not part of the rule, so ``fill_due_calibration`` measures it first with a lone lookup from a port without a backlog.
It finds 4 cycles, and exactly one offset must lose one cycle to the fill.

========================  ==============================================================================
test                      checks
========================  ==============================================================================
``backlog_threshold``     port 0 holds exactly 48 replays and then 49, and it and port 3 meet the fill of a
                          walk in bank 1 at 11 offsets. At 48 the fill wins, at 49 port 0 wins in 4 cycles,
                          and every lookup issues at the edge the reference gives.
``flagged_lanes``         ports 1 and 2 hold 50 replays, and all four ports meet a fill in bank 1 at 12
                          offsets with the pointer on lane 0. The offset at which all four meet the due
                          fill must give the worked case of the specification (4, 5, 7 and 8 cycles).
``forced_fill``           all four ports hold 50 replays and stream L2 hits into bank 2, so a flagged
                          lookup is eligible in every cycle. Each of four fills must be written in its
                          fifth due cycle, and all 480 lookups must issue as the reference gives.
``delayed_fill_lookups``  ports 1 and 2 hold 50 replays. At 8 offsets around the due cycle, ports 1 and 3
                          look up the page that the fill writes and port 2 another page of its set. A
                          lookup of the fill's page granted before the write must not issue as a hit,
                          and one granted after it must hit. The other page must hit on the old contents
                          before the write, and after it either hit or be walked again. The fill's
                          level-2 entry must be read once, and every write must issue to its one PPN
                          once the backlogs are released.
========================  ==============================================================================

The throughput and latency goals are checked on B0 by the bench's own ``workload`` run under ``make bench-b0``.
Run on the A0 RTL, all four tests fail. In copies of the B0 RTL, ``forced_fill`` fails with the fill wait limit lowered to 3, and ``backlog_threshold`` fails with the flag set above 47 replays.
The tests cannot see the cycle in which a lane's 49th replay is appended, so the one-cycle lag of the flag behind the count is not checked.
