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
XCHECK_DESIGN ?= design.json
XCHECK_MUTANT := rtl/ire_skid.sv:out_valid

reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

reset-xcheck-rtl:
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
