# ECO 1 on route-E1: patched sources, the layout patch and its sign-off
# Included by the top Makefile after the layout stages, whose FLOW_ENV, PNR and stamps it uses.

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
