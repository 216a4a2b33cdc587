# Tool commands and settings of the make flow

THREADS := 4

# Kit libraries, SS at 0.63 V and 100 C
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIB := $(ASAP7_NLDM)/fakeregfile_128x64.lib
# The reference takes the macro as a box with the ports of its own model.
MACRO_MODEL := tb/models/fakeregfile_128x64.sv

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION = $(shell $(SYNTH) --version 2>&1 | head -1)
SYNTH_ENV := TMPDIR=/tmp SYNTH_THREADS=$(THREADS) SCAN_PINS_FREE=1 SLOW_LIBS="$(SLOW_LIBS)" MACRO_LIB=$(MACRO_LIB)
# out_dir, top, sources
synth_command = $(SYNTH_ENV) $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3)
# ECO patch netlist: out_dir, top, constraints, sources, the cells it may use
patch_synth_command = $(SYNTH_ENV) PATCH_CELLS="$(5)" $(SYNTH) tools/patch_synth.tcl $(1) $(2) $(3) $(4)
# reference for the equivalence checker: file, top, sources
reference_command = TMPDIR=/tmp $(SYNTH) ref --top $(2) --threads $(THREADS) \
	$(foreach lib,$(SLOW_LIBS),--lib $(lib)) --blackbox fakeregfile_128x64 \
	--remove-port scan_out --remove-port scan_ref_out \
	-o $(1) --findings $(1).found $(3) $(MACRO_MODEL)

# Place and route
# Run as $(PNR) SCRIPT
PNR := laypnr -threads $(THREADS) -no_init -exit
# The ECO's probes of the assignment's starts, eight at once beside the stage's own session
PNR_PROBE := laypnr -threads 1 -no_init -exit
# Tree builder: a skew bound keeps the registers on port paths near the mean arrival, and copies of the
# clock gates sit near their leaves (with one copy the large gates ran 175 ps ahead of their leaves).
PNR_CTS_ARGS := -max_skew 30 -clone_clock_gates
# Hold repair: on extracted wires the router also pads ends that already meet the hold margin, for
# coupling that sign-off does not time (980 hold cells in the ECO of route-C3 left the worst end as it
# was). Only ends under the margin are repaired.
PNR_HOLD_ARGS := -hold_missed_only
# Sourced just before global routing, to hold the clock trunks on their layers and to have the
# estimates on global routes read the extraction rules
PRE_GLOBAL_ROUTE_TCL := $(abspath tools/pre_global_route.tcl)
# The hold analysis reads global routes the same way
GLOBAL_ROUTE_ESTIMATE_TCL := $(abspath tools/estimate_rules.tcl)

# Simulation, four-state: file list, top
SIM := poppy
sim_command = $(SIM) sim --threads $(THREADS) --top $(2) -f $(1)
# One run of a mutated copy in the ECO's mutation check; eco/mutants.py fills in the braces
mutant_run_command := $(SIM) sim --threads 1 -f {files} --top {top} {plusargs} +period_ns=0.943
# A netlist with the kit's cell models, with timing paths and checks off
sim_netlist_command = $(SIM) sim --threads $(THREADS) -nospecify --top $(2) -f $(1)

# Equivalence
EQUIV := eqcheck
EQUIV_WALL := 1800
# job folder, top, reference, netlist, stages folder (may be empty)
equiv_job_command = python3 tools/equiv_job.py --job $(1) --top $(2) --reference $(3) --netlist $(4) \
	$(if $(5),--stages $(5)) $(EQUIV_JOB_COMMON)
# job folder, top, reference, golden netlist, netlist
equiv_pair_command = python3 tools/equiv_job.py --job $(1) --top $(2) --reference $(3) --golden-netlist $(4) \
	--netlist $(5) $(EQUIV_JOB_COMMON)
EQUIV_JOB_COMMON = --clock core_clk --clock ref_clk $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	--wall $(EQUIV_WALL) --threads $(THREADS)
# The checker refuses paths through links, and build/ is one.
equiv_command = cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml

