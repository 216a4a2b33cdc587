# Read a hand-off SDC alone against the hand-off netlist

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(VIEW_DIR)/dhole_ire.v
link_design dhole_ire

puts "sdc_readback: reading $::env(VIEW_SDC)"
read_sdc $::env(VIEW_SDC)
puts "sdc_readback: [llength [all_clocks]] clocks on [llength [all_inputs]] inputs and [llength [all_outputs]] outputs"
