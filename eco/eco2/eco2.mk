# ECO 2 on eco2-K2, on metal only: patched sources, the layout patch and its sign-off
# Included by the top Makefile after ECO 1's include, whose copy, stage and checks it builds on.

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
