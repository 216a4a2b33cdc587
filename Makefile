# Dhole-IRE build

TOP := dhole_ire
CONFIG := signoff/$(TOP).toml
STAMPS := build/stamps

include tools/tools.mk

# Sources
# rtl/, tb/, model/ and tests/ stay as release 1.1 froze them. The layout, the bench and sign-off read a
# copy under build/src that takes ECO 1's, ECO 2's and the repairs' patches, in that order.
SRC := build/src
SOURCE_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/eco2/*.patch)) \
  $(sort $(wildcard eco/repairs/*.patch))
DESIGN := $(SRC)/design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL := $(addprefix $(SRC)/,$(RTL_FILES))

.PHONY: all sources synth equiv-synth vt-share vt-share-placed placed-checks equiv-place model bench early ci signoff release-targets clean FORCE
.DELETE_ON_ERROR:

all: synth

# Content stamps
# build/stamps/NAME.sum is rewritten only when the hash of the files in stamp_inputs_NAME changes, so a
# touched but unchanged file rebuilds nothing. FORCE makes make run scripts/stamp.py every time.
$(STAMPS)/%.sum: FORCE
	@python3 scripts/stamp.py $@ $(stamp_inputs_$*)

stamp_inputs_sources = rtl tb model tests design.json $(SOURCE_PATCHES) eco/sources.py
stamp_inputs_rtl = $(RTL_FILES) design.json $(SOURCE_PATCHES)
stamp_inputs_synth = --text "$(SYNTH_VERSION)" $(RTL_FILES) design.json $(SOURCE_PATCHES) constraints/func.sdc \
  $(SYNTH_SCRIPT) tools/tools.mk

# Patched copy
$(DESIGN): $(STAMPS)/sources.sum
	rm -rf $(SRC)
	mkdir -p $(SRC)
	cp -r rtl tb model tests design.json $(SRC)/
	for patch_file in $(SOURCE_PATCHES); do \
	  patch -s -d $(SRC) -p1 --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	python3 eco/sources.py --copy $(SRC)

$(RTL): $(DESIGN) ;

sources: $(DESIGN)

# Synthesis
# The run folder is written afresh, and the netlist is replaced only when it differs, so the layout
# stages, which follow file dates, are not redone for a comment in the RTL.
SYNTH_DIR := build/synth
SYNTH_RUN := $(SYNTH_DIR)/run
NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(NETLIST)

$(SYNTH_RUN)/done: $(STAMPS)/synth.sum $(DESIGN)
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

$(REFERENCE): $(STAMPS)/rtl.sum $(DESIGN)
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
-include eco/mutants.mk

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

bench: $(DESIGN)
	signoff run $(CONFIG) --only $(BENCH_CHECKS) --out build/ci/bench

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/ci/early

ci:
	.ci/run

# The whole run reads the files of [files], which the layout stages write from the patched copy, and the
# project's own checks of the final layout follow: every one runs, and the target fails if any failed.
# Hold cells are measured against release 1.1's target, which stays in signoff/pending, so their miss is
# printed and does not fail the target. SIGNOFF_FLAGS passes options to the command, such as --record
# once the figures settle.
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := build/signoff-logs
SIGNOFF_CORES ?= 12

signoff: $(DESIGN) $(NETLIST) $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$(TOP).log 2>&1 || status=1; \
	cat $(SIGNOFF_LOGS)/$(TOP).log; \
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(FLOW_DIR)/final.v || status=1; \
	$(MAKE) --no-print-directory reset-xcheck XCHECK_NETLIST=$(FLOW_DIR)/final.v || status=1; \
	$(MAKE) --no-print-directory rule-check || status=1; \
	python3 scripts/vt_share.py $(FLOW_DIR)/final.def || status=1; \
	$(MAKE) --no-print-directory spare-list || status=1; \
	$(MAKE) --no-print-directory spare-list-selftest || status=1; \
	$(MAKE) --no-print-directory mutants || status=1; \
	$(MAKE) --no-print-directory hold-cells || echo "signoff: hold cells miss release 1.1's target, listed in signoff/pending"; \
	exit $$status

# Release 1.1's targets against release 1.0, from the whole run above and its final DEF
release-targets: $(FLOW_DIR)/final.def
	python3 scripts/release_targets.py --report build/signoff/$(TOP)/report.json --def $(FLOW_DIR)/final.def

clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) build/equiv build/ci
