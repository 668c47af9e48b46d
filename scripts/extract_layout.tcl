# LAYOUT EXTRACTION
# Extracts a DEF with one corner's rules and writes its SPEF, for a layout
# stage whose own extraction found 15 to 18% less capacitance on the clock
# tree's long feeds than this program and the sign-off do. The caller passes
# the files in the environment.
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extracted $::env(EXTRACT_DEF) to $::env(EXTRACT_SPEF)"
