# Tables of the integration notes, measured on a finished layout
# Included by the top Makefile after flow/backend.mk. Every target names the layout run in its tables, for
# example make integration-tables LAYOUT_RUN=route-C3. INTEGRATION_FLOW may point at another build's
# flow folder, which is then only read.

INTEGRATION_FLOW ?= $(FLOW_DIR)
INTEGRATION_DIR := build/integration
LAYOUT_RUN ?=

name_the_run = $(if $(LAYOUT_RUN),,$(error Name the layout run, for example LAYOUT_RUN=route-C3))

.PHONY: pin-table track-grid integration-tables

integration-tables: pin-table track-grid

pin-table: $(INTEGRATION_FLOW)/final.def
	$(name_the_run)
	python3 scripts/pin_table.py --def $< --run $(LAYOUT_RUN) -o doc/pins.inc

track-grid: $(INTEGRATION_FLOW)/final.def $(INTEGRATION_FLOW)/rules.tcl
	$(name_the_run)
	python3 scripts/track_grid.py --def $< --rules $(INTEGRATION_FLOW)/rules.tcl --run $(LAYOUT_RUN) \
	  -o doc/reserved_tracks.inc
