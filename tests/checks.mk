# Scan shift and reset checks

DFT_DIR := build/dft
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: scan-flush scan-flush-selftest
.PHONY: reset-xcheck reset-xcheck-rtl reset-xcheck-netlist reset-xcheck-selftest

# The simulator macros come from tools/tools.mk.
define require_simulator
@$(if $(value $(1)),true,echo "checks: tools/tools.mk defines no $(1)"; exit 1)
endef

# Scan shift
# Chains are traced from the netlist and then shifted through at 100 MHz on both clocks.
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAIN_LIST ?= $(FLOW_DIR)/scan_chains.txt
SCAN_CUT_CHAIN := 5

scan-flush: $(SCAN_NETLIST)
	$(call require_simulator,sim_netlist_command)
	python3 scripts/scan_flush.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_LIST) \
		--platform $(KIT_PLATFORM) --out $(DFT_DIR)/scan
	$(call sim_netlist_command,$(DFT_DIR)/scan/files.f,scan_flush_tb) > $(DFT_DIR)/scan/sim.log 2>&1 \
		|| { tail -25 $(DFT_DIR)/scan/sim.log; exit 1; }
	grep '^scan: chain\|^SCAN FLUSH' $(DFT_DIR)/scan/sim.log
	grep -q '^SCAN FLUSH PASS' $(DFT_DIR)/scan/sim.log

# A copy with one scan input left open must fail on that chain alone.
scan-flush-selftest: $(SCAN_NETLIST)
	$(call require_simulator,sim_netlist_command)
	python3 scripts/scan_flush.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_LIST) \
		--platform $(KIT_PLATFORM) --out $(DFT_DIR)/scan_cut --cut $(SCAN_CUT_CHAIN)
	! $(call sim_netlist_command,$(DFT_DIR)/scan_cut/files.f,scan_flush_tb) > $(DFT_DIR)/scan_cut/sim.log 2>&1
	grep 'FAIL' $(DFT_DIR)/scan_cut/sim.log
	test "$$(grep -c '^scan: chain .*FAIL$$' $(DFT_DIR)/scan_cut/sim.log)" = 1
	grep -q '^scan: chain scan_in\[$(SCAN_CUT_CHAIN)\] .*FAIL$$' $(DFT_DIR)/scan_cut/sim.log

# Four-state reset
XCHECK_NETLIST ?= $(PLACED_NETLIST)
XCHECK_DESIGN ?= $(DESIGN)
XCHECK_MUTANT := rtl/ire_skid.sv:out_valid

reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

reset-xcheck-rtl: $(XCHECK_DESIGN)
	$(call require_simulator,sim_command)
	python3 scripts/reset_xcheck.py --platform $(KIT_PLATFORM) --out $(DFT_DIR)/reset_rtl --design $(XCHECK_DESIGN)
	$(call sim_command,$(DFT_DIR)/reset_rtl/files.f,reset_xcheck_tb) > $(DFT_DIR)/reset_rtl/sim.log 2>&1 \
		|| { tail -25 $(DFT_DIR)/reset_rtl/sim.log; exit 1; }
	grep '^xcheck\|^RESET XCHECK' $(DFT_DIR)/reset_rtl/sim.log
	grep -q '^RESET XCHECK PASS' $(DFT_DIR)/reset_rtl/sim.log

reset-xcheck-netlist: $(XCHECK_NETLIST)
	$(call require_simulator,sim_netlist_command)
	python3 scripts/reset_xcheck.py --platform $(KIT_PLATFORM) --out $(DFT_DIR)/reset_netlist \
		--netlist $(XCHECK_NETLIST)
	$(call sim_netlist_command,$(DFT_DIR)/reset_netlist/files.f,reset_xcheck_tb) \
		> $(DFT_DIR)/reset_netlist/sim.log 2>&1 || { tail -25 $(DFT_DIR)/reset_netlist/sim.log; exit 1; }
	grep '^xcheck\|^RESET XCHECK' $(DFT_DIR)/reset_netlist/sim.log
	grep -q '^RESET XCHECK PASS' $(DFT_DIR)/reset_netlist/sim.log

# A copy of the RTL with one output valid left out of reset must fail.
reset-xcheck-selftest:
	$(call require_simulator,sim_command)
	python3 scripts/reset_xcheck.py --platform $(KIT_PLATFORM) --out $(DFT_DIR)/reset_mutant \
		--drop-reset $(XCHECK_MUTANT)
	! $(call sim_command,$(DFT_DIR)/reset_mutant/files.f,reset_xcheck_tb) > $(DFT_DIR)/reset_mutant/sim.log 2>&1
	grep -m 4 '^xcheck: idle cycle .* is x$$' $(DFT_DIR)/reset_mutant/sim.log
	grep -q 'RESET XCHECK FAIL' $(DFT_DIR)/reset_mutant/sim.log

# Spare cells
# The listing fails when a spare or tie cell is lost, unplaced or of another master, or when fewer
# spares are left unused than the targets ask for (a half of all, a third of each master).
.PHONY: spare-list spare-list-selftest

SPARE_DEF ?= $(FLOW_DIR)/final.def
SPARE_MANIFEST ?= $(FLOW_DIR)/spares.txt
SPARE_REPORT ?= $(FLOW_DIR)/reports/spare_list.txt
SPARE_LIST_FLAGS ?= --min-unused 0.5 --min-unused-master 0.3333

spare-list: $(SPARE_DEF)
	mkdir -p $(dir $(SPARE_REPORT))
	python3 scripts/spare_list.py --def $(SPARE_DEF) --manifest $(SPARE_MANIFEST) $(SPARE_LIST_FLAGS) \
		-o $(SPARE_REPORT)

# A copy of the DEF without the first spare flop of the manifest must fail, and only on that flop.
SPARE_CUT_DIR := build/ci/spare_cut
SPARE_CUT = $(shell awk '$$2 ~ /^SDF/ { print $$1; exit }' $(SPARE_MANIFEST))
SPARE_CUT_AWK := '/^COMPONENTS / { inside = 1; $$2 = $$2 - 1 } \
	inside && $$1 == "-" && $$2 == cut { dropping = 1; removed++ } \
	dropping { if (/;[[:space:]]*$$/) dropping = 0; next } \
	/^END COMPONENTS/ { inside = 0 } \
	{ print } \
	END { if (removed != 1) { print "spare-list-selftest: " cut " found " removed + 0 " times" > "/dev/stderr"; exit 1 } }'

spare-list-selftest: $(SPARE_DEF)
	test -n "$(SPARE_CUT)" || { echo "spare-list-selftest: no spare flop in $(SPARE_MANIFEST)"; exit 1; }
	mkdir -p $(SPARE_CUT_DIR)
	awk -v cut=$(SPARE_CUT) $(SPARE_CUT_AWK) $(SPARE_DEF) > $(SPARE_CUT_DIR)/cut.def
	! python3 scripts/spare_list.py --def $(SPARE_CUT_DIR)/cut.def --manifest $(SPARE_MANIFEST) \
		> $(SPARE_CUT_DIR)/spare_list.log
	grep 'FAIL' $(SPARE_CUT_DIR)/spare_list.log
	grep -q '^spare_list: FAIL $(SPARE_CUT) is missing from the DEF' $(SPARE_CUT_DIR)/spare_list.log
	! grep '^spare_list: FAIL' $(SPARE_CUT_DIR)/spare_list.log | grep -v '$(SPARE_CUT) '

# Standard-cell area of a final DEF with the spares' share, used and unused apart, from the spare list
# of the same DEF (run records "Spare cells on route-F1" and "ECO 1 on metal only").
.PHONY: cell-area
cell-area: spare-list
	$(FLOW_ENV) && python3 scripts/cell_area.py --def $(SPARE_DEF) --spare-report $(SPARE_REPORT) \
	  --lef $$(ls $$PLATFORM_DIR/lef/asap7sc7p5t_28_*_1x_*.lef | grep -v SRAM)
