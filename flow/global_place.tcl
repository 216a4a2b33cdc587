# Global placement, spare cells, scan stitching by location, and placement again with the chains

source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_DIR)/rules.tcl
open_stage 2_pdn
read_constraints
set padded [rules_pad_cells]
puts "global_place: padding on $padded masters in use"

# First placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

source $::env(FLOW_SCRIPTS)/spares.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Placement with the chains
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

save_stage 3_global_place
