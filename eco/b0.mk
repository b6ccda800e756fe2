# STEPPING B0
# B0 is the A0 source with eco/b0_rtl.patch applied to a copy, and eco/b0_tb.patch to a copy of
# the testbench once that patch exists. rtl/ and tb/ stay A0.
B0_BUILD := build/b0
B0_CONFIG := signoff/$(TOP)_b0.toml

.PHONY: b0-rtl lint-b0 bench-b0 b0-patch b0-tb-patch

b0-rtl:
	rm -rf $(B0_BUILD)/rtl $(B0_BUILD)/tb $(B0_BUILD)/design.json
	mkdir -p $(B0_BUILD)
	cp -r rtl $(B0_BUILD)/rtl
	patch -p1 --no-backup-if-mismatch -d $(B0_BUILD) < eco/b0_rtl.patch
	if [ -f eco/b0_tb.patch ]; then \
	  cp -r tb $(B0_BUILD)/tb && patch -p1 --no-backup-if-mismatch -d $(B0_BUILD) < eco/b0_tb.patch; \
	fi
	grep -q "REVISION = 8'hB0" $(B0_BUILD)/rtl/mmu_pkg.sv
	python3 eco/b0_design.py

lint-b0: b0-rtl
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module $(TOP) \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("$(B0_BUILD)/design.json"))["files"]))') \
	  $$(python3 scripts/design_files.py models) tb/cells/ICGx1_ASAP7_75t_L.sv

bench-b0: b0-rtl
	signoff run $(B0_CONFIG) --only lock,design,bench --out build/signoff/bench_b0 -j 2

# REGENERATING THE PATCH
# Edit the copy that b0-rtl made under build/b0/rtl, then run this target. It diffs that copy against
# rtl/ with a/ and b/ prefixes and without timestamps, so the patch applies with patch -p1.
b0-patch:
	test -f $(B0_BUILD)/rtl/mmu_pkg.sv
	rm -rf $(B0_BUILD)/diff
	mkdir -p $(B0_BUILD)/diff/a $(B0_BUILD)/diff/b
	cp -r rtl $(B0_BUILD)/diff/a/rtl
	cp -r $(B0_BUILD)/rtl $(B0_BUILD)/diff/b/rtl
	cd $(B0_BUILD)/diff && { diff -ruN a/rtl b/rtl > b0_rtl.patch; test $$? -eq 1; }
	sed -E 's/^(---|\+\+\+) ([^\t]+)\t.*/\1 \2/' $(B0_BUILD)/diff/b0_rtl.patch > eco/b0_rtl.patch
	rm -rf $(B0_BUILD)/diff

# The same for the testbench. Run b0-rtl first, so that the copy under build/b0/tb starts from the
# current tb/ and the diff holds only the B0 changes.
b0-tb-patch:
	test -f $(B0_BUILD)/tb/backstay_mmu_tb.sv
	rm -rf $(B0_BUILD)/diff
	mkdir -p $(B0_BUILD)/diff/a $(B0_BUILD)/diff/b
	cp -r tb $(B0_BUILD)/diff/a/tb
	cp -r $(B0_BUILD)/tb $(B0_BUILD)/diff/b/tb
	cd $(B0_BUILD)/diff && { diff -ruN a/tb b/tb > b0_tb.patch; test $$? -eq 1; }
	sed -E 's/^(---|\+\+\+) ([^\t]+)\t.*/\1 \2/' $(B0_BUILD)/diff/b0_tb.patch > eco/b0_tb.patch
	rm -rf $(B0_BUILD)/diff
