# Tables of the integration notes, measured on a finished layout
# Included by the top Makefile after flow/backend.mk. Every target names the layout run in its tables, for
# example make integration-tables LAYOUT_RUN=route-C3. INTEGRATION_FLOW may point at another build's
# flow folder, which is then only read.

INTEGRATION_FLOW ?= $(FLOW_DIR)
INTEGRATION_DIR := build/integration
LAYOUT_RUN ?=

# The finish stage only adds fillers, so the ECO stage's last extraction holds the final parasitics.
CLOCK_SPEF ?= $(INTEGRATION_FLOW)/reports/8_eco_after.spef
CLOCK_CORNERS := slow fast

INTEGRATION_ENV = set -a && . $(abspath $(INTEGRATION_FLOW))/vars.sh && set +a && \
  FLOW_DIR=$(abspath $(INTEGRATION_FLOW)) SDC_FILE=$(abspath constraints/func.sdc)

name_the_run = $(if $(LAYOUT_RUN),,$(error Name the layout run, for example LAYOUT_RUN=route-C3))

.PHONY: pin-table track-grid clock-latency integration-tables

integration-tables: pin-table track-grid clock-latency

pin-table: $(INTEGRATION_FLOW)/final.def
	$(name_the_run)
	python3 scripts/pin_table.py --def $< --run $(LAYOUT_RUN) -o doc/pins.inc

track-grid: $(INTEGRATION_FLOW)/final.def $(INTEGRATION_FLOW)/rules.tcl
	$(name_the_run)
	python3 scripts/track_grid.py --def $< --rules $(INTEGRATION_FLOW)/rules.tcl --run $(LAYOUT_RUN) \
	  -o doc/reserved_tracks.inc

# Clock arrival
# Each corner is measured in sessions of its own, once with the clock pins driven as the SDC drives them,
# which the port budgets count from, and once with an ideal edge at the pins, as the hand-off views take them.
clock-latency: $(INTEGRATION_FLOW)/9_final.odb
	$(name_the_run)
	mkdir -p $(INTEGRATION_DIR)
	rm -f $(INTEGRATION_DIR)/clock_*.csv
	for corner in $(CLOCK_CORNERS); do \
	  for drive in pin sdc; do \
	    session=$(INTEGRATION_DIR)/clock_$${corner}_$$drive; \
	    ( $(INTEGRATION_ENV) LATENCY_CORNER=$$corner LATENCY_DRIVE=$$drive \
	      LATENCY_SPEF=$(abspath $(CLOCK_SPEF)) LATENCY_OUTPUT=$(abspath $(INTEGRATION_DIR))/clock_$${corner}_$$drive.csv \
	      $(PNR) $(abspath scripts/clock_latency.tcl) ) > $$session.log 2>&1 || { tail -20 $$session.log; exit 1; }; \
	    grep '^clock latency:' $$session.log; \
	  done; \
	done
	python3 scripts/clock_table.py $(INTEGRATION_DIR)/clock_*.csv --run $(LAYOUT_RUN) -o doc/clock_latency.inc

# Spares by master and region, from the spare list that the whole run writes
SPARE_TABLE_RUN ?=
.PHONY: spare-table
spare-table: scripts/spare_table.py
	$(name_the_run)
	python3 scripts/spare_table.py $(INTEGRATION_FLOW)/reports/spare_list.txt --labels $(LAYOUT_RUN) \
	  --run "$(if $(SPARE_TABLE_RUN),$(SPARE_TABLE_RUN),$(LAYOUT_RUN))" -o doc/spares.inc
