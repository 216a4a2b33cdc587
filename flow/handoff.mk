# Hand-off views of the routed block
# Included from flow/backend.mk, whose late_stage, FLOW_ENV and rule-report target it uses.
# HANDOFF_FLOW may point at another flow folder with the same final files.

HANDOFF_FLOW ?= build/flow
VIEW_DIR := $(HANDOFF_FLOW)/views
HANDOFF_DIR := $(HANDOFF_FLOW)/handoff
HANDOFF_ENV = FLOW_DIR=$(abspath $(HANDOFF_FLOW))
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_LIBS_ss := WC_NLDM_LIB_FILES
VIEW_LIBS_tt := TC_NLDM_LIB_FILES
VIEW_LIBS_ff := BC_NLDM_LIB_FILES

VIEWS := $(addprefix $(VIEW_DIR)/$(TOP),.gds .v .lef .spef $(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc)) \
  $(VIEW_DIR)/readback.txt $(VIEW_DIR)/rule_report.txt $(VIEW_DIR)/rules.py $(VIEW_DIR)/rule_report.py

.PHONY: views lef-check lef-check-bloated sdc-check

views: $(VIEWS)

handoff: $(VIEWS) lef-check lef-check-bloated sdc-check
	python3 scripts/view_list.py --dir $(VIEW_DIR) -o $(VIEW_DIR)/views.txt $(notdir $(VIEWS))

# Layout and netlist as signed off
$(VIEW_DIR)/$(TOP).gds: $(HANDOFF_FLOW)/final.gds
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(TOP).v: $(HANDOFF_FLOW)/final.v
	mkdir -p $(VIEW_DIR)
	cp $< $@

# Parasitics and the abstract as the router writes it
# The kit has one set of extraction rules, so one SPEF serves all three corners.
$(VIEW_DIR)/$(TOP).spef $(HANDOFF_DIR)/$(TOP)_bloated.lef &: $(HANDOFF_FLOW)/9_final.odb flow/views_layout.tcl
	mkdir -p $(VIEW_DIR) $(HANDOFF_DIR)
	$(call late_stage,views_layout,$(HANDOFF_ENV) VIEW_DIR=$(abspath $(VIEW_DIR)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)),views_layout)

# Reserved M7 tracks
# The router's abstract covers every used layer whole, M7 too. The M7 cover is swapped for one over the
# free tracks between the reserved ones, so the top can route on those.
$(VIEW_DIR)/$(TOP).lef: $(HANDOFF_DIR)/$(TOP)_bloated.lef $(HANDOFF_FLOW)/final.def $(FLOW_DIR)/rules.tcl \
  scripts/lef_tracks.py scripts/lef_check.py flow/rule_report.py
	$(FLOW_ENV) && python3 scripts/lef_tracks.py $< --def $(HANDOFF_FLOW)/final.def --rules $(FLOW_DIR)/rules.tcl -o $@

lef-check: $(VIEW_DIR)/$(TOP).lef
	$(FLOW_ENV) && python3 scripts/lef_check.py $< --rules $(FLOW_DIR)/rules.tcl

# The check must fail on the router's own abstract.
lef-check-bloated: $(HANDOFF_DIR)/$(TOP)_bloated.lef
	$(FLOW_ENV) && if python3 scripts/lef_check.py $< --rules $(FLOW_DIR)/rules.tcl; then \
	  echo "lef-check passed the bloated abstract"; exit 1; fi

# Constraints for the views
# A timing model counts the clock port's driving cell into every arc, which makes hold at the top look
# about 25 ps better than flat timing. The views are written from copies without set_driving_cell, blanked
# rather than deleted so that line numbers still point into the source.
$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(HANDOFF_DIR)
	if grep -q '^\s*set_driving_cell.*\\$$' $<; then echo "$<: set_driving_cell runs on"; exit 1; fi
	sed 's/^\s*set_driving_cell\b.*//' $< > $@

# Liberty, one corner a session
# With several corners loaded, the fast view took the slow clock-to-output. SS picks the port arcs that
# the readback compares, and TT and FF time the same ones.
$(VIEW_DIR)/$(TOP)_ss.lib $(HANDOFF_DIR)/arcs.tsv $(HANDOFF_DIR)/block_ss.tsv &: $(HANDOFF_FLOW)/9_final.odb \
  $(VIEW_DIR)/$(TOP).spef $(HANDOFF_DIR)/func.sdc flow/views.tcl
	$(call late_stage,views,$(HANDOFF_ENV) VIEW_CORNER=ss VIEW_LIBS=$(VIEW_LIBS_ss) VIEW_DIR=$(abspath $(VIEW_DIR)) \
	  HANDOFF_DIR=$(abspath $(HANDOFF_DIR)),views_ss)

$(VIEW_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/block_%.tsv &: $(HANDOFF_FLOW)/9_final.odb $(VIEW_DIR)/$(TOP).spef \
  $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/arcs.tsv flow/views.tcl
	$(call late_stage,views,$(HANDOFF_ENV) VIEW_CORNER=$* VIEW_LIBS=$(VIEW_LIBS_$*) VIEW_DIR=$(abspath $(VIEW_DIR)) \
	  HANDOFF_DIR=$(abspath $(HANDOFF_DIR)),views_$*)

# Each Liberty read back by the open timer, against the block's own timing of the same arcs
$(HANDOFF_DIR)/readback_%.tsv: $(VIEW_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/block_%.tsv $(VIEW_DIR)/$(TOP).lef \
  scripts/liberty_readback.tcl
	$(FLOW_ENV) VIEW_CORNER=$* VIEW_DIR=$(abspath $(VIEW_DIR)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	  $(OPENROAD) scripts/liberty_readback.tcl > $(HANDOFF_DIR)/readback_$*.log 2>&1 || \
	  { tail -20 $(HANDOFF_DIR)/readback_$*.log; exit 1; }

$(VIEW_DIR)/readback.txt: $(VIEW_CORNERS:%=$(HANDOFF_DIR)/readback_%.tsv) scripts/readback_table.py
	python3 scripts/readback_table.py $(VIEW_CORNERS:%=$(HANDOFF_DIR)/readback_%.tsv) -o $@

# Constraints as the integrator reads them, after the tree, with the test pins held as in sign-off
$(VIEW_DIR)/$(TOP)_%.sdc: $(HANDOFF_FLOW)/9_final.odb $(VIEW_DIR)/$(TOP).spef $(HANDOFF_DIR)/%.sdc flow/views_sdc.tcl \
  scripts/sdc_reasons.py
	$(call late_stage,views_sdc,$(HANDOFF_ENV) VIEW_MODE=$* VIEW_DIR=$(abspath $(VIEW_DIR)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)),views_sdc_$*)
	python3 scripts/sdc_reasons.py --source constraints/$*.sdc --calls $(HANDOFF_DIR)/$*_calls.tsv \
	  $(HANDOFF_DIR)/$*_written.sdc -o $@

# Each SDC read alone by the open timer against the hand-off netlist, where any warning fails it
sdc-check: $(VIEW_MODES:%=$(VIEW_DIR)/$(TOP)_%.sdc) $(VIEW_DIR)/$(TOP).v scripts/sdc_readback.tcl
	for mode in $(VIEW_MODES); do \
	  log=$(HANDOFF_DIR)/sdc_readback_$$mode.log; \
	  $(FLOW_ENV) VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_SDC=$(abspath $(VIEW_DIR))/$(TOP)_$$mode.sdc \
	    $(OPENROAD) scripts/sdc_readback.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  sed -n '/^sdc_readback: reading/,$$p' $$log | grep '^\[\(WARNING\|ERROR\)' && exit 1; \
	  grep '^sdc_readback: [0-9]' $$log | sed "s/^sdc_readback:/sdc_readback: $$mode,/"; \
	done; true

# Rule report and the scripts that derive and check the rules
$(VIEW_DIR)/rule_report.txt: $(HANDOFF_FLOW)/reports/rule_report.txt
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/rules.py $(VIEW_DIR)/rule_report.py: $(VIEW_DIR)/%: flow/%
	mkdir -p $(VIEW_DIR)
	cp $< $@

.SECONDARY: $(VIEW_MODES:%=$(HANDOFF_DIR)/%.sdc) $(VIEW_CORNERS:%=$(HANDOFF_DIR)/block_%.tsv) \
  $(VIEW_CORNERS:%=$(HANDOFF_DIR)/readback_%.tsv)
