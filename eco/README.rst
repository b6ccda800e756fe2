===========
Stepping B0
===========

B0 is A0 with the bank arbiter change of Backstay-MMU Specification, section ECO B0.
The A0 sources in ``rtl/`` and ``tb/`` stay as they are, so that make rebuilds the A0 database from them.

* ``b0_rtl.patch`` turns a copy of ``rtl/`` into B0 (``patch -p1`` from the repository root). It touches ``mmu_l2_bank``, the bank instances in ``backstay_mmu`` and REVISION in ``mmu_pkg``.
* ``b0_tb.patch``, when it exists, is applied in the same way to a copy of ``tb/``.
* ``b0_design.py`` writes ``build/b0/design.json`` from ``design.json`` with the file paths moved into ``build/b0``.
* ``b0.mk`` holds the make targets below. The top Makefile includes it.

==================  ===================================================================================
target              does
==================  ===================================================================================
``b0-rtl``          copies ``rtl/`` (and ``tb/`` with its patch) to ``build/b0``, applies the patches and
                    writes ``build/b0/design.json``
``lint-b0``         Verilator lint of the B0 copy, with the options of ``make lint``
``bench-b0``        ``signoff run signoff/backstay_mmu_b0.toml --only lock,design,bench``
``b0-patch``        regenerates ``b0_rtl.patch``
==================  ===================================================================================

The patch is generated, not written by hand.
To change it, run ``make b0-rtl``, edit the copy in ``build/b0/rtl``, and run ``make b0-patch``.
That target runs ``diff -ruN a/rtl b/rtl`` on copies of ``rtl/`` and ``build/b0/rtl`` and drops the timestamps from the file lines.
