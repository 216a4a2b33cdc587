# ECO 2 on eco2-K2, on metal only: patched sources, the layout patch and its sign-off
# The top Makefile includes this file at commit 37f62dc, after ECO 1's include, whose copy, stage and
# checks it builds on. Since route-G1 it is not part of the build.

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_DESIGN := $(ECO2_SRC)/design.json
ECO2_CONFIG := signoff/$(TOP)_eco2.toml

.PHONY: eco2-sources eco2-bench eco2-synth

# Patched copy
# The released sources take ECO 1's patches and then ECO 2's, in a copy of their own.
stamp_inputs_eco2_sources = rtl tb model tests design.json $(ECO_PATCHES) $(ECO2_PATCHES) eco/sources.py

$(ECO2_DESIGN): $(STAMPS)/eco2_sources.sum
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model tests design.json $(ECO2_SRC)/
	for patch_file in $(ECO_PATCHES) $(ECO2_PATCHES); do \
	  patch -s -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	python3 eco/sources.py --copy $(ECO2_SRC)

eco2-sources: $(ECO2_DESIGN)

eco2-bench: $(ECO2_DESIGN)
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out $(ECO2_DIR)/ci/bench

# Synthesis of the RTL with both patches
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL))
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH_RUN := $(ECO2_SYNTH_DIR)/run
ECO2_NETLIST := $(ECO2_SYNTH_DIR)/$(TOP).v
stamp_inputs_eco2_synth = --text "$(SYNTH_VERSION)" $(RTL) design.json $(ECO_PATCHES) $(ECO2_PATCHES) \
  constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk

eco2-synth: $(ECO2_NETLIST)

$(ECO2_SYNTH_RUN)/done: $(STAMPS)/eco2_synth.sum $(ECO2_DESIGN)
	rm -rf $(ECO2_SYNTH_RUN)
	mkdir -p $(ECO2_SYNTH_RUN)
	$(call synth_command,$(ECO2_SYNTH_RUN),$(TOP),$(ECO2_RTL)) > $(ECO2_SYNTH_RUN)/synth.log 2>&1 \
		|| { tail -40 $(ECO2_SYNTH_RUN)/synth.log; exit 1; }
	grep -h '^\(cells\|registers\|area\|worst\)' $(ECO2_SYNTH_RUN)/results.txt
	cmp -s $(ECO2_SYNTH_RUN)/$(TOP).v $(ECO2_NETLIST) || cp $(ECO2_SYNTH_RUN)/$(TOP).v $(ECO2_NETLIST)
	touch $@

$(ECO2_NETLIST): $(ECO2_SYNTH_RUN)/done ;

# Patch netlist
# ECO 2's own logic, synthesized alone onto the spare masters, and its cells as a list for the layout
# stage. AO22x1 and BUFx4 are left to the cells that the patch names, because ECO 1 left few of them
# (42 and 9) and each master keeps a quarter of its spares after ECO 2.
ECO2_PATCH_DIR := $(ECO2_DIR)/patch
ECO2_CELLS := $(ECO2_PATCH_DIR)/cells.tcl
ECO2_NETS := $(ECO2_PATCH_DIR)/nets.tcl
ECO2_PATCH_CELLS := $(filter-out AO22x1_% BUFx4_%,$(PATCH_CELLS))
stamp_inputs_eco2_patch = --text "$(SYNTH_VERSION) $(ECO2_PATCH_CELLS)" eco/eco2/patch.sv eco/eco2/patch.sdc \
  tools/patch_synth.tcl tools/tools.mk

$(ECO2_PATCH_DIR)/eco2_patch.v: $(STAMPS)/eco2_patch.sum
	rm -rf $(ECO2_PATCH_DIR)/run
	mkdir -p $(ECO2_PATCH_DIR)/run
	$(call patch_synth_command,$(ECO2_PATCH_DIR)/run,eco2_patch,eco/eco2/patch.sdc,eco/eco2/patch.sv,$(ECO2_PATCH_CELLS)) \
	  > $(ECO2_PATCH_DIR)/run/synth.log 2>&1 || { tail -40 $(ECO2_PATCH_DIR)/run/synth.log; exit 1; }
	grep -h '^\(cells\|registers\|area\|worst\)' $(ECO2_PATCH_DIR)/run/results.txt
	cp $(ECO2_PATCH_DIR)/run/eco2_patch.v $@

$(ECO2_CELLS): $(ECO2_PATCH_DIR)/eco2_patch.v $(ECO2_NETLIST) eco/patch_netlist.py
	python3 eco/patch_netlist.py --prefix eco2 --patch $(ECO2_PATCH_DIR)/eco2_patch.v --block $(ECO2_NETLIST) -o $@

# Nets of the released logic and of ECO 1 that the patch reads or changes, found by their function in
# eco2-K2's netlist
$(ECO2_NETS): $(ECO_FLOW_DIR)/final.v eco/eco2/nets.py eco/find_nets.py
	mkdir -p $(ECO2_PATCH_DIR)
	$(FLOW_ENV) && python3 eco/find_nets.py --netlist $(ECO_FLOW_DIR)/final.v --liberty $$FAST_LIB_FILES \
	  --table eco/eco2/nets.py -o $@ > $(ECO2_PATCH_DIR)/nets.log || { tail -20 $(ECO2_PATCH_DIR)/nets.log; exit 1; }
	grep '^find_nets' $(ECO2_PATCH_DIR)/nets.log

.PHONY: eco2-patch
eco2-patch: $(ECO2_CELLS) $(ECO2_NETS)

# Layout
# The stage starts from ECO 1's routed database and the chains as ECO 1 left them.
ECO2_FLOW_DIR := $(ECO2_DIR)/flow
ECO2_FINAL := $(ECO2_FLOW_DIR)/final.def
.PHONY: eco2 eco2-gds eco2-picture

eco2: $(ECO2_FINAL)
eco2-gds: $(ECO2_FLOW_DIR)/final.gds
eco2-picture: $(ECO2_FLOW_DIR)/final.png

$(ECO2_FLOW_DIR)/%: export SCAN_PINS_FREE := 1
stamp_inputs_eco2_layout = --text 'ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)'

$(ECO2_FLOW_DIR)/9_final.odb $(ECO2_FINAL) $(ECO2_FLOW_DIR)/final.v $(ECO2_FLOW_DIR)/final.sdc \
  $(ECO2_FLOW_DIR)/scan_chains.txt &: $(ECO_FLOW_DIR)/9_final.odb $(FLOW_DIR)/final.sdc $(FLOW_DIR)/rules.tcl \
  $(ECO_FLOW_DIR)/scan_chains.txt \
  $(ECO2_CELLS) $(ECO2_NETS) flow/eco2.tcl eco/assign_spares.py $(STAMPS)/backend.sum $(STAMPS)/eco2_layout.sum
	mkdir -p $(ECO2_FLOW_DIR)/reports
	$(FLOW_ENV) $(BACKEND_ENV) FLOW_DIR=$(abspath $(ECO2_FLOW_DIR)) ECO_START=$(abspath $(ECO_FLOW_DIR))/9_final.odb \
	  ECO_RULES=$(abspath $(FLOW_DIR))/rules.tcl ECO_CELLS=$(abspath $(ECO2_CELLS)) ECO2_NETS=$(abspath $(ECO2_NETS)) \
	  ECO_CHAINS_IN=$(abspath $(ECO_FLOW_DIR))/scan_chains.txt ECO_ASSIGN=$(abspath eco/assign_spares.py) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_PROBE_PNR="$(PNR_PROBE)" $(PNR) $(abspath flow/eco2.tcl) > $(ECO2_FLOW_DIR)/eco2.log 2>&1 || { tail -40 $(ECO2_FLOW_DIR)/eco2.log; exit 1; }
	cp $(FLOW_DIR)/final.sdc $(FLOW_DIR)/vars.sh $(FLOW_DIR)/rules.tcl $(ECO2_FLOW_DIR)/
	touch $(ECO2_FLOW_DIR)/scan_chains.txt
	cat $(ECO2_FLOW_DIR)/reports/eco2.txt

$(ECO2_FLOW_DIR)/final.gds: $(ECO2_FINAL) flow/gds.py
	$(FLOW_ENV) && $(KLAYOUT_PYTHON) flow/gds.py --def $(ECO2_FINAL) \
	  --lyt "$$PLATFORM_DIR/KLayout/$$PLATFORM.lyt" -o $@ > $(ECO2_FLOW_DIR)/gds.log 2>&1 || \
	  { tail -20 $(ECO2_FLOW_DIR)/gds.log; exit 1; }

# ECO 2's spares are marked apart from ECO 1's, whose list comes from ECO 1's picture.
$(ECO2_FLOW_DIR)/final.png: $(ECO2_FINAL) $(ECO_FLOW_DIR)/final.png scripts/layout_picture.py
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -python scripts/layout_picture.py \
	  $(ECO2_FINAL) $@ 330 --spares --earlier $(ECO_FLOW_DIR)/spares_used.txt > $(ECO2_FLOW_DIR)/final_picture.log 2>&1 || \
	  { tail -20 $(ECO2_FLOW_DIR)/final_picture.log; exit 1; }

# The project's own checks of ECO 2's layout, as for ECO 1's. After ECO 2 a half of all spares and a
# quarter of each master must be left unused.
ECO2_DFT_DIR := $(ECO2_DIR)/dft
ECO2_SPARE_FLAGS := --min-unused 0.5 --min-unused-master 0.25
.PHONY: eco2-checks eco2-rule-check eco2-hold-cells eco2-mutants eco2-layers

eco2-checks: $(ECO2_FINAL) $(ECO2_DESIGN)
	status=0; \
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(ECO2_FLOW_DIR)/final.v \
	  SCAN_CHAIN_LIST=$(ECO2_FLOW_DIR)/scan_chains.txt DFT_DIR=$(ECO2_DFT_DIR) || status=1; \
	$(MAKE) --no-print-directory reset-xcheck XCHECK_NETLIST=$(ECO2_FLOW_DIR)/final.v \
	  XCHECK_DESIGN=$(ECO2_DESIGN) DFT_DIR=$(ECO2_DFT_DIR) || status=1; \
	$(MAKE) --no-print-directory eco2-rule-check || status=1; \
	python3 scripts/vt_share.py $(ECO2_FINAL) || status=1; \
	$(MAKE) --no-print-directory spare-list SPARE_DEF=$(ECO2_FINAL) SPARE_LIST_FLAGS="$(ECO2_SPARE_FLAGS)" \
	  SPARE_REPORT=$(ECO2_FLOW_DIR)/reports/spare_list.txt || status=1; \
	$(MAKE) --no-print-directory eco2-mutants || status=1; \
	exit $$status

define eco2_rule_report
	mkdir -p $(ECO2_FLOW_DIR)/reports
	$(FLOW_ENV) && python3 flow/rule_report.py --def $(ECO2_FINAL) --rules $(FLOW_DIR)/rules.tcl \
	  -o $(ECO2_FLOW_DIR)/reports/rule_report.log; status=$$?; \
	  if [ $$status -eq 0 ]; then cp $(ECO2_FLOW_DIR)/reports/rule_report.log $(ECO2_FLOW_DIR)/reports/rule_report.txt; fi; \
	  exit $$status
endef

$(ECO2_FLOW_DIR)/reports/rule_report.txt: $(ECO2_FINAL) $(FLOW_DIR)/rules.tcl flow/rule_report.py
	$(eco2_rule_report)

eco2-rule-check: $(ECO2_FINAL) $(FLOW_DIR)/rules.tcl
	$(eco2_rule_report)

eco2-hold-cells: $(ECO2_FLOW_DIR)/9_final.odb scripts/hold_cells.tcl
	mkdir -p $(ECO2_FLOW_DIR)/hold
	$(FLOW_ENV) HOLD_DB=$(abspath $(ECO2_FLOW_DIR))/9_final.odb HOLD_REPORT=$(abspath $(ECO2_FLOW_DIR))/hold/hold_cells.txt \
	  HOLD_SPARE_REPORT="$(abspath $(ECO_FLOW_DIR))/reports/eco1.txt $(abspath $(ECO2_FLOW_DIR))/reports/eco2.txt" \
	  $(PNR) $(abspath scripts/hold_cells.tcl) > $(ECO2_FLOW_DIR)/hold/hold_cells.log 2>&1 || \
	  { tail -20 $(ECO2_FLOW_DIR)/hold/hold_cells.log; exit 1; }
	cat $(ECO2_FLOW_DIR)/hold/hold_cells.txt

# Hand-written mutations of ECO 2's logic, each of which ECO 2's directed runs must catch
eco2-mutants: $(ECO2_DESIGN) eco/mutants.py eco/eco2/mutants.py
	MUTANT_RUN='$(mutant_run_command)' python3 eco/mutants.py --source $(ECO2_SRC) --work $(ECO2_DIR)/mutants \
	  --list eco/eco2/mutants.py --jobs 8

eco2-layers: $(ECO2_FINAL) $(ECO_FINAL) scripts/layer_changes.py
	python3 scripts/layer_changes.py $(ECO_FINAL) $(ECO2_FINAL) -o $(ECO2_FLOW_DIR)/reports/layer_changes.txt

# Spares left by master and region on route-F1, after ECO 1 and after ECO 2, for the integration
# notes, from the spare lists that the whole run writes
.PHONY: spare-table
spare-table: scripts/spare_table.py
	python3 scripts/spare_table.py $(FLOW_DIR)/reports/spare_list.txt $(ECO_FLOW_DIR)/reports/spare_list.txt \
	  $(ECO2_FLOW_DIR)/reports/spare_list.txt --labels route-F1 "after ECO 1" "after ECO 2" \
	  --run "$(SPARE_TABLE_RUN)" -o doc/spares.inc

# Port arcs of ECO 2's SS Liberty that moved from ECO 1's (release 1.3), for the integration notes. ECO 1's
# views come from make handoff HANDOFF_FLOW=build/eco/flow.
.PHONY: eco2-port-arcs
eco2-port-arcs: $(ECO2_FLOW_DIR)/views/$(TOP)_ss.lib $(ECO_FLOW_DIR)/views/$(TOP)_ss.lib scripts/liberty_compare.py
	python3 scripts/liberty_compare.py $(ECO_FLOW_DIR)/views/$(TOP)_ss.lib $(ECO2_FLOW_DIR)/views/$(TOP)_ss.lib \
	  --limit 5 --run "eco2-K2 to rewrite-D at SS, both on the ports' operating point (20 ps, 4 fF)" -o doc/port_arcs.inc
