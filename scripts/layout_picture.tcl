source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $build_dir/2_place.def

# Cells, macros and blockages, without the power grid.
set options {
  {Layers/* false}
  {Nets/* false}
  {Instances/* true}
  {Instances/Physical/* false}
  {Blockages/* true}
  {Misc/Instances/Names false}
  {Misc/Instances/Pins false}
  {Misc/Instances/Blockages false}
  {{Misc/Scale bar} true}
}
save_image -width 1000 {*}[concat {*}[lmap option $options { list -display_option $option }]] doc/images/cfeb_placed.png
