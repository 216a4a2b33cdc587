# ECO 1 on route-F1, on metal only: patched sources, the layout patch and its sign-off
# The top Makefile includes this file at commit 37f62dc and earlier, after the layout stages, whose
# FLOW_ENV, PNR and stamps it uses. Since route-G1 it is not part of the build.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_CONFIG := signoff/$(TOP)_eco1.toml

.PHONY: eco-sources eco-bench

# Patched copy
# The released sources are copied under build/ and patched there, so rtl/, tb/, tests/ and model/ keep
# building route-E1.
stamp_inputs_eco_sources = rtl tb model tests design.json $(ECO_PATCHES) eco/sources.py

$(ECO_DESIGN): $(STAMPS)/eco_sources.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	  patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	python3 eco/sources.py --copy $(ECO_SRC)

eco-sources: $(ECO_DESIGN)

eco-bench: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_DIR)/ci/bench

# Synthesis of the patched RTL
# Sign-off's equivalence compares the ECO's final netlist with this one, register by register.
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_RUN := $(ECO_SYNTH_DIR)/run
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
stamp_inputs_eco_synth = --text "$(SYNTH_VERSION)" $(RTL) design.json $(ECO_PATCHES) constraints/func.sdc \
  $(SYNTH_SCRIPT) tools/tools.mk

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH_RUN)/done: $(STAMPS)/eco_synth.sum $(ECO_DESIGN)
	rm -rf $(ECO_SYNTH_RUN)
	mkdir -p $(ECO_SYNTH_RUN)
	$(call synth_command,$(ECO_SYNTH_RUN),$(TOP),$(ECO_RTL)) > $(ECO_SYNTH_RUN)/synth.log 2>&1 \
		|| { tail -40 $(ECO_SYNTH_RUN)/synth.log; exit 1; }
	grep -h '^\(cells\|registers\|area\|worst\)' $(ECO_SYNTH_RUN)/results.txt
	cmp -s $(ECO_SYNTH_RUN)/$(TOP).v $(ECO_NETLIST) || cp $(ECO_SYNTH_RUN)/$(TOP).v $(ECO_NETLIST)
	touch $@

$(ECO_NETLIST): $(ECO_SYNTH_RUN)/done ;

# Patch netlist
# The ECO's own logic, synthesized alone, and its cells as a list for the layout stage, with the
# new registers under the names that synthesis of the patched RTL gives them
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_CELLS := $(ECO_PATCH_DIR)/cells.tcl
# The patch maps onto the spare cells' masters alone, with the plain flop standing for the spare scan
# flop, which the layout stage takes in its place.
SPARE_VT := $(shell sed -n 's/^export SPARE_VT *= *//p' flow/config.mk)
SPARE_NAMES := $(shell sed -n 's/^export SPARE_GROUP_\(LOGIC\|DRIVE\|REGISTER\) *= *//p' flow/config.mk)
PATCH_CELLS := $(sort $(foreach name,$(subst SDFHx1,DFFHQNx1,$(SPARE_NAMES)),$(name)_ASAP7_75t_$(SPARE_VT)))
stamp_inputs_eco_patch = --text "$(SYNTH_VERSION) $(PATCH_CELLS)" eco/patch.sv eco/patch.sdc tools/patch_synth.tcl \
  tools/tools.mk

$(ECO_PATCH_DIR)/eco1_patch.v: $(STAMPS)/eco_patch.sum
	rm -rf $(ECO_PATCH_DIR)
	mkdir -p $(ECO_PATCH_DIR)
	$(call patch_synth_command,$(ECO_PATCH_DIR),eco1_patch,eco/patch.sdc,eco/patch.sv,$(PATCH_CELLS)) \
	  > $(ECO_PATCH_DIR)/synth.log 2>&1 || { tail -40 $(ECO_PATCH_DIR)/synth.log; exit 1; }
	grep -h '^\(cells\|registers\|area\|worst\)' $(ECO_PATCH_DIR)/results.txt

$(ECO_CELLS): $(ECO_PATCH_DIR)/eco1_patch.v $(ECO_NETLIST) eco/patch_netlist.py
	python3 eco/patch_netlist.py --patch $(ECO_PATCH_DIR)/eco1_patch.v --block $(ECO_NETLIST) -o $@

# Layout
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_FINAL := $(ECO_FLOW_DIR)/final.def
.PHONY: eco eco-gds eco-picture

eco: $(ECO_FINAL)
eco-gds: $(ECO_FLOW_DIR)/final.gds
eco-picture: $(ECO_FLOW_DIR)/final.png

$(ECO_FLOW_DIR)/%: export SCAN_PINS_FREE := 1
# Paths short of this setup slack (ps) get spare repeaters: the locked floor of ECO 1 at SS.
ECO_SETUP_MARGIN := 30
# The stage's own settings count as its inputs, by content.
stamp_inputs_eco_layout = --text 'ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)'

$(ECO_FLOW_DIR)/9_final.odb $(ECO_FINAL) $(ECO_FLOW_DIR)/final.v $(ECO_FLOW_DIR)/final.sdc \
  $(ECO_FLOW_DIR)/scan_chains.txt &: $(FLOW_DIR)/9_final.odb $(FLOW_DIR)/final.sdc $(FLOW_DIR)/rules.tcl \
  $(FLOW_DIR)/scan_chains.txt \
  $(ECO_CELLS) flow/eco1.tcl eco/assign_spares.py $(STAMPS)/backend.sum $(STAMPS)/eco_layout.sum
	mkdir -p $(ECO_FLOW_DIR)/reports
	$(FLOW_ENV) $(BACKEND_ENV) FLOW_DIR=$(abspath $(ECO_FLOW_DIR)) ECO_START=$(abspath $(FLOW_DIR))/9_final.odb \
	  ECO_RULES=$(abspath $(FLOW_DIR))/rules.tcl ECO_CELLS=$(abspath $(ECO_CELLS)) \
	  ECO_CHAINS_IN=$(abspath $(FLOW_DIR))/scan_chains.txt ECO_ASSIGN=$(abspath eco/assign_spares.py) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_PROBE_PNR="$(PNR_PROBE)" $(PNR) $(abspath flow/eco1.tcl) > $(ECO_FLOW_DIR)/eco1.log 2>&1 || { tail -40 $(ECO_FLOW_DIR)/eco1.log; exit 1; }
	cp $(FLOW_DIR)/final.sdc $(FLOW_DIR)/vars.sh $(FLOW_DIR)/rules.tcl $(ECO_FLOW_DIR)/
	# The stage copies the chain list with its old date, which left that target older than route-F1's
	# database, so every later make ran the stage again.
	touch $(ECO_FLOW_DIR)/scan_chains.txt
	cat $(ECO_FLOW_DIR)/reports/eco1.txt

$(ECO_FLOW_DIR)/final.gds: $(ECO_FINAL) flow/gds.py
	$(FLOW_ENV) && $(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_FINAL) \
	  --lyt "$$PLATFORM_DIR/KLayout/$$PLATFORM.lyt" -o $@ > $(ECO_FLOW_DIR)/gds.log 2>&1 || \
	  { tail -20 $(ECO_FLOW_DIR)/gds.log; exit 1; }

$(ECO_FLOW_DIR)/final.png: $(ECO_FINAL) scripts/layout_picture.py
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -python scripts/layout_picture.py \
	  $(ECO_FINAL) $@ 330 --spares --used-list $(ECO_FLOW_DIR)/spares_used.txt > $(ECO_FLOW_DIR)/final_picture.log 2>&1 || \
	  { tail -20 $(ECO_FLOW_DIR)/final_picture.log; exit 1; }

# The project's own checks of the ECO layout, as make signoff runs them for route-E1
ECO_DFT_DIR := $(ECO_DIR)/dft
.PHONY: eco-checks eco-rule-check

eco-checks: $(ECO_FINAL) $(ECO_DESIGN)
	status=0; \
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(ECO_FLOW_DIR)/final.v \
	  SCAN_CHAIN_LIST=$(ECO_FLOW_DIR)/scan_chains.txt DFT_DIR=$(ECO_DFT_DIR) || status=1; \
	$(MAKE) --no-print-directory reset-xcheck XCHECK_NETLIST=$(ECO_FLOW_DIR)/final.v \
	  XCHECK_DESIGN=$(ECO_DESIGN) DFT_DIR=$(ECO_DFT_DIR) || status=1; \
	$(MAKE) --no-print-directory eco-rule-check || status=1; \
	python3 scripts/vt_share.py $(ECO_FINAL) || status=1; \
	$(MAKE) --no-print-directory spare-list SPARE_DEF=$(ECO_FINAL) \
	  SPARE_REPORT=$(ECO_FLOW_DIR)/reports/spare_list.txt || status=1; \
	$(MAKE) --no-print-directory eco-mutants || status=1; \
	exit $$status

# As for route-E1, only a passing report becomes rule_report.txt, the file that the hand-off copies.
define eco_rule_report
	mkdir -p $(ECO_FLOW_DIR)/reports
	$(FLOW_ENV) && python3 flow/rule_report.py --def $(ECO_FINAL) --rules $(FLOW_DIR)/rules.tcl \
	  -o $(ECO_FLOW_DIR)/reports/rule_report.log; status=$$?; \
	  if [ $$status -eq 0 ]; then cp $(ECO_FLOW_DIR)/reports/rule_report.log $(ECO_FLOW_DIR)/reports/rule_report.txt; fi; \
	  exit $$status
endef

$(ECO_FLOW_DIR)/reports/rule_report.txt: $(ECO_FINAL) $(FLOW_DIR)/rules.tcl flow/rule_report.py
	$(eco_rule_report)

eco-rule-check: $(ECO_FINAL) $(FLOW_DIR)/rules.tcl
	$(eco_rule_report)

# Hold cells of the ECO layout, by the endpoints they serve, as make hold-cells gives them for route-E1
.PHONY: eco-hold-cells
eco-hold-cells: $(ECO_FLOW_DIR)/9_final.odb scripts/hold_cells.tcl
	mkdir -p $(ECO_FLOW_DIR)/hold
	$(FLOW_ENV) HOLD_DB=$(abspath $(ECO_FLOW_DIR))/9_final.odb HOLD_REPORT=$(abspath $(ECO_FLOW_DIR))/hold/hold_cells.txt \
	  HOLD_SPARE_REPORT=$(abspath $(ECO_FLOW_DIR))/reports/eco1.txt \
	  $(PNR) $(abspath scripts/hold_cells.tcl) > $(ECO_FLOW_DIR)/hold/hold_cells.log 2>&1 || \
	  { tail -20 $(ECO_FLOW_DIR)/hold/hold_cells.log; exit 1; }
	cat $(ECO_FLOW_DIR)/hold/hold_cells.txt

# Hand-written mutations of the new logic, each of which the two directed runs must catch
.PHONY: eco-mutants
eco-mutants: $(ECO_DESIGN) eco/mutants.py
	MUTANT_RUN='$(mutant_run_command)' python3 eco/mutants.py --source $(ECO_SRC) --work $(ECO_DIR)/mutants --jobs 8

# Port arcs of the ECO's SS Liberty that moved from route-E1's, for the integration notes. Route-E1's
# views come from make handoff HANDOFF_FLOW=build/flow.
.PHONY: eco-port-arcs
eco-port-arcs: $(ECO_FLOW_DIR)/views/$(TOP)_ss.lib build/flow/views/$(TOP)_ss.lib scripts/liberty_compare.py
	python3 scripts/liberty_compare.py build/flow/views/$(TOP)_ss.lib $(ECO_FLOW_DIR)/views/$(TOP)_ss.lib \
	  --limit 5 --run "route-F1 to eco2-K2 at SS, both on the ports' operating point (20 ps, 4 fF)" -o doc/port_arcs.inc

# Release 1.1's targets on the ECO layout, from the whole run's figures and the ECO's final DEF
.PHONY: eco-release-targets
eco-release-targets: $(ECO_FINAL)
	python3 scripts/release_targets.py --report build/signoff/$(TOP)_eco1/report.json --def $(ECO_FINAL)

# Wire and via shapes by layer, route-F1 against the ECO layout, for the record of the changed layers
.PHONY: eco-layers
eco-layers: $(ECO_FINAL) $(FLOW_DIR)/final.def scripts/layer_changes.py
	python3 scripts/layer_changes.py $(FLOW_DIR)/final.def $(ECO_FINAL) -o $(ECO_FLOW_DIR)/reports/layer_changes.txt
