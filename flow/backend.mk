# Layout stages from the placed design to GDS, the hand-off views and the rule report
# Included by the top Makefile after flow/stages.mk, whose FLOW_ENV, FLOW_DIR and PNR it uses.

# Clock tree
# tools/tools.mk holds the router's own settings: PNR_CTS_ARGS for the tree builder, the skew bound
# among them, and PRE_GLOBAL_ROUTE_TCL, which holds the clock trunks to their layers.
MACRO_CLOCK_GATE := ICGx4_ASAP7_75t_L
SETUP_MARGIN := 10
# Hold margins follow the flow's own estimates against the extraction after them (run records "Hold
# cells" and "Clock structure of release 1.1"). The tree and global routes repair only ends that their
# estimate reads short, and the ECO on extracted wires, which reads within 4.2 ps of sign-off near hold,
# adds the rest. A 7 ps margin on global routes, the estimate's 99th percentile near hold, padded ends
# that the extraction then showed were met: 471 hold cells there against 80 with no margin.
CTS_HOLD_MARGIN := 0
ROUTE_HOLD_MARGIN := 0

# Routing
ROUTE_ADJUSTMENTS := M2 0.2 M3 0.2 M4 0.2 M5 0.2 M6 0.1
ROUTE_SLACK_LIMIT := 30
ROUTE_THREADS := 8

# ECO and finish
# The flow's extraction reads hold within 5.6 ps of sign-off's at 99.9% of the endpoints, and within
# 4.2 ps at every endpoint near hold (route-D1). Release 1.1 keeps at least release 1.0's +2.3 ps at
# sign-off, so the ECO kept 7 ps. With 5 ps a trial of route-E1 ended at +2.2 ps. On route-F1, 7 ps
# left +1.1 ps at sign-off on a scan input that the flow read at 6.5 ps, against release 1.3's +2.3 ps.
# On route-G1, 9 ps left -1.1 ps at sign-off on a west data input that the flow read at 9.1 ps, so the
# margin is 13 ps (run record Whole sign-off run of route-G1).
ECO_HOLD_MARGIN := 13
# Setup is repaired on the extracted wires up to this margin (ps). The flow's extraction reads setup
# about 6 ps below sign-off's near the worst path (route-F1: 22.1 ps against +28.1 ps), and release
# 1.3 asks +30 ps at sign-off.
ECO_BASE_SETUP_MARGIN := 30
# Each threshold flavour takes fillers of its own implant.
FINISH_FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

BACKEND_ENV = CTS_ARGS="$(PNR_CTS_ARGS)" HOLD_ARGS="$(PNR_HOLD_ARGS)" PRE_GLOBAL_ROUTE_TCL="$(PRE_GLOBAL_ROUTE_TCL)" \
  MACRO_CLOCK_GATE=$(MACRO_CLOCK_GATE) \
  SETUP_MARGIN=$(SETUP_MARGIN) CTS_HOLD_MARGIN=$(CTS_HOLD_MARGIN) ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_BASE_SETUP_MARGIN=$(ECO_BASE_SETUP_MARGIN) \
  ROUTE_ADJUSTMENTS="$(ROUTE_ADJUSTMENTS)" ROUTE_SLACK_LIMIT=$(ROUTE_SLACK_LIMIT) \
  ROUTE_THREADS=$(ROUTE_THREADS) FINISH_FILL_CELLS="$(FINISH_FILL_CELLS)"
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# The settings above count as inputs of the clock tree and every stage after it.
stamp_inputs_backend = --text '$(BACKEND_ENV)'

# Run one stage: script, extra environment, log name
define late_stage
	mkdir -p $(FLOW_DIR)/reports
	$(FLOW_ENV) $(BACKEND_ENV) $(2) $(PNR) $(abspath flow/$(1).tcl) > $(FLOW_DIR)/$(3).log 2>&1 || \
	  { tail -40 $(FLOW_DIR)/$(3).log; exit 1; }
endef

.PHONY: cts global-route detailed-route eco finish gds final-picture rule-report rule-check views handoff

cts: $(FLOW_DIR)/5_cts.odb
global-route: $(FLOW_DIR)/6_groute.odb
detailed-route: $(FLOW_DIR)/7_route.odb
eco: $(FLOW_DIR)/8_eco.odb
finish: $(FLOW_DIR)/final.def
gds: $(FLOW_DIR)/final.gds
final-picture: $(FLOW_DIR)/final.png
rule-report: $(FLOW_DIR)/reports/rule_report.txt

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_place.odb $(FLOW_DIR)/rules.tcl flow/cts.tcl flow/scan_reorder.tcl \
  $(STAMPS)/backend.sum
	$(call late_stage,cts,,cts)

$(FLOW_DIR)/6_groute.odb: $(FLOW_DIR)/5_cts.odb flow/route.tcl
	$(call late_stage,route,ROUTE_STEP=global,groute)

$(FLOW_DIR)/7_route.odb $(FLOW_DIR)/7_route.def &: $(FLOW_DIR)/6_groute.odb flow/route.tcl
	$(call late_stage,route,ROUTE_STEP=detailed,route)

$(FLOW_DIR)/8_eco.odb $(FLOW_DIR)/8_eco.def &: $(FLOW_DIR)/7_route.odb flow/eco.tcl
	$(call late_stage,eco,,eco)

$(FLOW_DIR)/9_final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.sdc &: \
  $(FLOW_DIR)/8_eco.odb flow/finish.tcl
	$(call late_stage,finish,,finish)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py
	$(FLOW_ENV) && $(KLAYOUT_PYTHON) flow/gds.py --def $(FLOW_DIR)/final.def \
	  --lyt "$$PLATFORM_DIR/KLayout/$$PLATFORM.lyt" -o $@ > $(FLOW_DIR)/gds.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/gds.log; exit 1; }

# The README's picture, about 480 px high
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def scripts/layout_picture.py
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -python scripts/layout_picture.py \
	  $(FLOW_DIR)/final.def $@ 330 --spares > $(FLOW_DIR)/final_picture.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/final_picture.log; exit 1; }

# Rule report of the final DEF
# The report is written before the exit status counts, so a failing one stays readable. Only a passing
# one becomes rule_report.txt, the file that the hand-off copies.
define rule_report
	mkdir -p $(FLOW_DIR)/reports
	$(FLOW_ENV) && python3 flow/rule_report.py --def $(FLOW_DIR)/final.def --rules $(FLOW_DIR)/rules.tcl \
	  -o $(FLOW_DIR)/reports/rule_report.log; status=$$?; \
	  if [ $$status -eq 0 ]; then cp $(FLOW_DIR)/reports/rule_report.log $(FLOW_DIR)/reports/rule_report.txt; fi; \
	  exit $$status
endef

$(FLOW_DIR)/reports/rule_report.txt: $(FLOW_DIR)/final.def $(FLOW_DIR)/rules.tcl flow/rule_report.py
	$(rule_report)

# make signoff calls this one. It runs every time, because the file target above prints nothing when
# make handoff has just written the report, and the sign-off log must show the verdict.
rule-check:
	$(rule_report)

# Hold analysis
# hold-cells breaks the final hold cells down by the endpoints they serve. hold-correlation compares
# each stage's hold estimate with the extraction after it and with sign-off's parasitics, which
# make signoff writes first.
HOLD_DIR := $(FLOW_DIR)/hold
SIGNOFF_FAST_SPEF := build/signoff/$(TOP)/parasitics/FF.spef
.PHONY: hold-cells hold-correlation

# Release 1.1 allows at most this many hold cells in the final DEF.
HOLD_CELL_TARGET := 1200

hold-cells: $(FLOW_DIR)/9_final.odb scripts/hold_cells.tcl
	mkdir -p $(HOLD_DIR)
	$(FLOW_ENV) HOLD_REPORT=$(abspath $(HOLD_DIR))/hold_cells.txt $(PNR) $(abspath scripts/hold_cells.tcl) \
	  > $(HOLD_DIR)/hold_cells.log 2>&1 || { tail -20 $(HOLD_DIR)/hold_cells.log; exit 1; }
	cat $(HOLD_DIR)/hold_cells.txt
	@count=$$(sed -n 's/^hold cells \([0-9]*\)$$/\1/p' $(HOLD_DIR)/hold_cells.txt); \
	  if [ -z "$$count" ]; then echo "hold-cells: no count in $(HOLD_DIR)/hold_cells.txt"; exit 1; fi; \
	  if [ $$count -le $(HOLD_CELL_TARGET) ]; then verdict=PASS; else verdict=MISS; fi; \
	  echo "hold-cells: $$count hold cells, target at most $(HOLD_CELL_TARGET): $$verdict"; [ $$verdict = PASS ]

# Stage, parasitics, name
define hold_slacks
	$(FLOW_ENV) HOLD_STAGE=$(1) HOLD_PARASITICS=$(2) HOLD_SLACKS=$(abspath $(HOLD_DIR))/$(3).txt \
	  GLOBAL_ROUTE_ESTIMATE_TCL=$(GLOBAL_ROUTE_ESTIMATE_TCL) \
	  $(PNR) $(abspath scripts/hold_slacks.tcl) > $(HOLD_DIR)/$(3).log 2>&1 || { tail -20 $(HOLD_DIR)/$(3).log; exit 1; }
endef

hold-correlation: $(FLOW_DIR)/9_final.odb scripts/hold_slacks.tcl scripts/hold_correlation.py
	test -f $(SIGNOFF_FAST_SPEF) || { echo "hold-correlation: $(SIGNOFF_FAST_SPEF) is missing, run make signoff first"; exit 1; }
	mkdir -p $(HOLD_DIR)
	$(call hold_slacks,6_groute,placement,groute_placement)
	$(call hold_slacks,6_groute,global_routing,groute_global)
	$(call hold_slacks,7_route,extract,route_extracted)
	$(call hold_slacks,9_final,extract,final_extracted)
	$(call hold_slacks,9_final,$(abspath $(SIGNOFF_FAST_SPEF)),final_signoff)
	cd $(HOLD_DIR) && for pair in "groute_placement route_extracted" "groute_global route_extracted" \
	  "final_extracted final_signoff"; do \
	  set -- $$pair; echo "$$1 against $$2"; python3 $(abspath scripts/hold_correlation.py) $$1.txt $$2.txt || exit 1; \
	done | tee correlation.txt

# Hand-off views
# The rules stand in their own file, with the LEF, Liberty, SDC and readback checks.
include flow/handoff.mk
