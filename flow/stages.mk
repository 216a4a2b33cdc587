# Layout stages from the synthesized netlist to detailed placement
# Included by the top Makefile, which defines PNR (the place-and-route command, run as PNR SCRIPT) and
# OPENROAD (the open tool that draws the pictures).

FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/synth/dhole_ire.v
FLOW_SDC ?= constraints/func.sdc
FLOW_VARS := $(FLOW_DIR)/vars.sh

# The platform sets its own list, so ours goes on the command line. DFFHQx4 and DFFLQx4 have no scan
# twin, and scan flops stay free so that repair can size them. FAx1 has an arc from output CON to output
# SN that the timing views leave out, so repair may not bring it back.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* DFFHQx4* DFFLQx4*

FLOW_ENV = set -a && . $(abspath $(FLOW_VARS)) && set +a && \
  FLOW_DIR=$(abspath $(FLOW_DIR)) FLOW_SCRIPTS=$(abspath flow) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC))

# Run one stage, keep its log, and show the end of it on failure
define flow_stage
	mkdir -p $(FLOW_DIR)
	$(FLOW_ENV) $(PNR) $(abspath flow/$(1).tcl) > $(FLOW_DIR)/$(1).log 2>&1 || \
	  { tail -40 $(FLOW_DIR)/$(1).log; exit 1; }
endef

.PHONY: flow-vars floorplan pdn global-place place place-picture congestion check-targets

flow-vars: $(FLOW_VARS)
floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
global-place: $(FLOW_DIR)/3_global_place.odb
place: $(FLOW_DIR)/4_place.def
place-picture: $(FLOW_DIR)/4_place.png
congestion: $(FLOW_DIR)/reports/congestion.txt

$(FLOW_VARS): flow/config.mk
	mkdir -p $(FLOW_DIR)
	$(MAKE) --no-print-directory -f flow/config.mk -f $(FLOW_HOME)/scripts/variables.mk \
	  WORK_HOME=$(abspath $(FLOW_DIR)) "DONT_USE_CELLS=$(FLOW_DONT_USE)" vars > /dev/null
	cp $(FLOW_DIR)/objects/$(shell sed -n 's/^export PLATFORM *= *//p' flow/config.mk)/dhole_ire/base/vars.sh $@

$(FLOW_DIR)/rules.tcl: flow/rules.py $(FLOW_VARS)
	set -a && . $(abspath $(FLOW_VARS)) && set +a && python3 flow/rules.py -o $@

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_DIR)/rules.tcl flow/open.tcl flow/floorplan.tcl \
  flow/macros.tcl flow/bands.tcl flow/pins.tcl flow/scan_swap.tcl
	$(call flow_stage,floorplan)

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/1_floorplan.odb flow/pdn.tcl flow/pdn_stacks.tcl
	$(call flow_stage,pdn)

$(FLOW_DIR)/3_global_place.odb: $(FLOW_DIR)/2_pdn.odb flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl
	$(call flow_stage,global_place)

$(FLOW_DIR)/4_place.odb $(FLOW_DIR)/4_place.def $(FLOW_DIR)/4_place.v &: $(FLOW_DIR)/3_global_place.odb flow/place.tcl
	$(call flow_stage,place)

$(FLOW_DIR)/reports/congestion.txt: $(FLOW_DIR)/4_place.odb flow/congestion.tcl
	$(call flow_stage,congestion)

$(FLOW_DIR)/4_place.png: $(FLOW_DIR)/4_place.def scripts/layout_picture.py
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -python scripts/layout_picture.py \
	  $(FLOW_DIR)/4_place.def $@ > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

check-targets: $(FLOW_DIR)/4_place.def
	$(FLOW_ENV) python3 scripts/check_targets.py --def $(FLOW_DIR)/4_place.def \
	  --floorplan-def $(FLOW_DIR)/1_floorplan.def --outline $(FLOW_DIR)/outline.txt \
	  --rules $(FLOW_DIR)/rules.tcl --config flow/config.mk
