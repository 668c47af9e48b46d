set build_dir build/cfeb
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set image doc/images/cfeb_layout.png

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $build_dir/views/*.lef]] {
  read_lef $lef
}
read_def $build_dir/6_final.def

# VIEW
# Fill and the rails would hide the cells and the signal wiring at this size.
file mkdir [file dirname $image]
save_image -width 800 \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $image
