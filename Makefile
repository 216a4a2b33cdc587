# Dhole-IRE build

TOP := dhole_ire
CONFIG := signoff/$(TOP).toml
STAMPS := build/stamps

include tools/tools.mk

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all synth equiv-synth vt-share vt-share-placed placed-checks equiv-place model bench early ci signoff release-targets clean FORCE
.DELETE_ON_ERROR:

all: synth

# Content stamps
# build/stamps/NAME.sum is rewritten only when the hash of the files in stamp_inputs_NAME changes, so a
# touched but unchanged file rebuilds nothing. FORCE makes make run scripts/stamp.py every time.
$(STAMPS)/%.sum: FORCE
	@python3 scripts/stamp.py $@ $(stamp_inputs_$*)

stamp_inputs_rtl = $(RTL) design.json
stamp_inputs_synth = --text "$(SYNTH_VERSION)" $(RTL) constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk

# Synthesis
# The run folder is written afresh, and the netlist is replaced only when it differs, so the layout
# stages, which follow file dates, are not redone for a comment in the RTL.
SYNTH_DIR := build/synth
SYNTH_RUN := $(SYNTH_DIR)/run
NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(NETLIST)

$(SYNTH_RUN)/done: $(STAMPS)/synth.sum
	rm -rf $(SYNTH_RUN)
	mkdir -p $(SYNTH_RUN)
	$(call synth_command,$(SYNTH_RUN),$(TOP),$(RTL)) > $(SYNTH_RUN)/synth.log 2>&1 \
		|| { tail -40 $(SYNTH_RUN)/synth.log; exit 1; }
	grep -h '^\(cells\|registers\|area\|worst\)' $(SYNTH_RUN)/results.txt
	cmp -s $(SYNTH_RUN)/$(TOP).v $(NETLIST) || cp $(SYNTH_RUN)/$(TOP).v $(NETLIST)
	touch $@

$(NETLIST): $(SYNTH_RUN)/done ;

vt-share: $(NETLIST)
	python3 scripts/vt_share.py $(NETLIST)

# Equivalence
REFERENCE := build/equiv/ref/$(TOP).v

$(REFERENCE): $(STAMPS)/rtl.sum
	mkdir -p $(dir $@)
	$(call reference_command,$@,$(TOP),$(RTL)) > $(dir $@)/ref.log 2>&1 || { tail -20 $(dir $@)/ref.log; exit 1; }

equiv-synth: $(REFERENCE) $(NETLIST)
	$(call equiv_job_command,build/equiv/synth,$(TOP),$(REFERENCE),$(NETLIST),$(SYNTH_RUN)/stages)
	$(call equiv_command,build/equiv/synth)

# Layout
# The layout's own make includes supply the stages from the floorplan to the hand-off views, the
# target check and the rule report.
OPENROAD := openroad -threads $(THREADS) -no_init -exit
FLOW_DIR := build/flow
PLACED_DEF := $(FLOW_DIR)/4_place.def
PLACED_NETLIST := $(FLOW_DIR)/4_place.v
-include flow/stages.mk
-include flow/backend.mk
-include flow/integration.mk
-include eco/eco.mk
-include eco/eco2/eco2.mk

# Layout reads the functional SDC with the test pins free, as synthesis does, so that the shift paths
# get hold repair too.
$(FLOW_DIR)/%: export SCAN_PINS_FREE := 1

vt-share-placed: $(PLACED_DEF)
	python3 scripts/vt_share.py $(PLACED_DEF)

placed-checks: $(FLOW_DIR)/4_place.odb
	mkdir -p build/ci
	PLACED_DB=$(FLOW_DIR)/4_place.odb $(PNR) scripts/placed_checks.tcl > build/ci/placed_checks.log 2>&1 \
		|| { tail -20 build/ci/placed_checks.log; exit 1; }
	tail -1 build/ci/placed_checks.log

# The placed netlist is proved against the synthesized one, which the RTL check above has proved, with
# the registers free because the spare flops have no partner there. Taken directly against the RTL,
# it ended without an answer after 15 minutes.
equiv-place: equiv-synth $(PLACED_NETLIST)
	$(call equiv_pair_command,build/equiv/place,$(TOP),$(REFERENCE),$(NETLIST),$(PLACED_NETLIST))
	$(call equiv_command,build/equiv/place)

# Scan shift and reset checks
-include tests/checks.mk

# Protocol models
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model: model/model.mk is missing"; exit 1
endif

# Sign-off
BENCH_CHECKS := lock,design,bench,coverage,mutants

bench:
	signoff run $(CONFIG) --only $(BENCH_CHECKS) --out build/ci/bench

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/ci/early

ci:
	.ci/run

# The whole run reads the files of [files] in each configuration, which the layout stages and the ECOs
# write: route-F1, ECO 1 on it on metal only (release 1.3) and ECO 2 on ECO 1 on metal only (release
# 1.4). The three sign-off runs go side by side, and the project's own checks of each final layout
# follow: every one runs, and the target fails if any failed. SIGNOFF_FLAGS passes options to the
# command, such as --record once the figures settle.
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := build/signoff-logs
# Each run gets a third of the cores, so that the three fit the machine's memory side by side.
SIGNOFF_CORES ?= 5

signoff: $(NETLIST) $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v \
  $(ECO_DESIGN) $(ECO_NETLIST) $(ECO_FINAL) $(ECO_FLOW_DIR)/final.gds \
  $(ECO2_DESIGN) $(ECO2_NETLIST) $(ECO2_FINAL) $(ECO2_FLOW_DIR)/final.gds
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$(TOP).log 2>&1 & released=$$!; \
	sleep 60; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$(TOP)_eco1.log 2>&1 & eco=$$!; \
	sleep 60; \
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$(TOP)_eco2.log 2>&1 & eco2=$$!; \
	wait $$released || status=1; \
	wait $$eco || status=1; \
	wait $$eco2 || status=1; \
	cat $(SIGNOFF_LOGS)/$(TOP).log $(SIGNOFF_LOGS)/$(TOP)_eco1.log $(SIGNOFF_LOGS)/$(TOP)_eco2.log; \
	echo "signoff: route-F1"; \
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(FLOW_DIR)/final.v || status=1; \
	$(MAKE) --no-print-directory reset-xcheck XCHECK_NETLIST=$(FLOW_DIR)/final.v || status=1; \
	$(MAKE) --no-print-directory rule-check || status=1; \
	python3 scripts/vt_share.py $(FLOW_DIR)/final.def || status=1; \
	$(MAKE) --no-print-directory spare-list || status=1; \
	$(MAKE) --no-print-directory spare-list-selftest || status=1; \
	echo "signoff: ECO 1"; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-hold-cells || status=1; \
	echo "signoff: ECO 2"; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	$(MAKE) --no-print-directory eco2-hold-cells || status=1; \
	exit $$status

# Release 1.1's targets against release 1.0, from the whole run above and its final DEF
release-targets: $(FLOW_DIR)/final.def
	python3 scripts/release_targets.py --report build/signoff/$(TOP)/report.json --def $(FLOW_DIR)/final.def

clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) build/equiv build/ci
