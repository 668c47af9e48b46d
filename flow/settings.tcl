# ENVIRONMENT
set build_dir build/cfeb
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads
set report_dir $build_dir/reports

# KIT
set pdk_dir $::env(PDK_ROOT)/sky130A
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set lib_dir $pdk_dir/libs.ref/sky130_fd_sc_hd/lib
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set site unithd

# SRAM VIEWS
# Run-time copies with antenna gate areas and without the pin slew limit.
set history_macro sky130_sram_1kbyte_1rw1r_32x256_8
set buffer_macro sky130_sram_2kbyte_1rw1r_32x512_8
set macro_names [list $history_macro $buffer_macro]
set macro_lefs [lmap name $macro_names { string cat $build_dir/views/$name.lef }]
set macro_libs [lmap name $macro_names { string cat $build_dir/views/${name}_TT_1p8V_25C.lib }]

# CELLS
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set diode_cell sky130_fd_sc_hd__diode_2
set buffer_cell sky130_fd_sc_hd__buf_4
set fill_cells {
  sky130_fd_sc_hd__fill_1
  sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_8
}
# and2_0 is barred because a neighbour one site away breaks npc.2.
set dont_use {
  sky130_fd_sc_hd__probe_*
  sky130_fd_sc_hd__probec_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dfbb*
  sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__and2_0
}

# CORNERS
# The first corner is the setup corner and the default for reports.
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set setup_corner ss_100C_1v60
set hold_corner ff_n40C_1v95
set rc_rules [dict create \
  ss_100C_1v60 $pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  tt_025C_1v80 $pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
  ff_n40C_1v95 $pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

proc read_libraries {} {
  global corners lib_dir macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $lib_dir/sky130_fd_sc_hd__$corner.lib
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
  }
}

# CONSTRAINTS
set func_sdc constraints/cfeb_func.sdc
set shift_sdc constraints/cfeb_shift.sdc

# Both test controls stay free in the layout flow, so that shift paths are repaired too.
set ::scan_free 1

# ROUTING LAYERS
set min_layer met1
set max_layer met4
set min_clock_layer met3
set max_clock_layer met4
set pin_hor_layer met3
set pin_ver_layer met2

# Share of each layer's tracks that global routing keeps back for pin access
# and the detailed router. The floorplan budgets its channels with the same.
set layer_adjustments {met1 0.6 met2 0.2 met3 0.2 met4 0.15}

# The channels' routing strips have no rows, so met1 is free there too.
set strip_adjustment 0.2

proc set_routing_adjustments {} {
  global layer_adjustments strip_adjustment
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set property [odb::dbStringProperty_find [ord::get_db_block] routing_strips]
  if {$property eq "NULL"} {
    error "the floorplan left no routing_strips property"
  }
  foreach box [split [$property getValue] ","] {
    foreach layer {met1 met3} {
      set_global_routing_region_adjustment $box -layer $layer -adjustment $strip_adjustment
    }
  }
}

# PARASITICS
# Wire estimates use the platform's per-layer values, which were fitted to
# extraction, scaled at each corner by the ratio of that corner's extraction rules
# to the nominal ones. Extraction itself reads the rules directly.
proc calibre_layer_rc {rules_file} {
  set layers {1 li1 2 met1 3 met2 4 met3 5 met4 6 met5}
  set result [dict create]
  set channel [open $rules_file]
  set table ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^Metal (\d) (RESOVER|OVER) 0$} $line -> number kind]} {
      set table [list [dict get $layers $number] $kind]
      continue
    }
    if {$table eq "" || [llength $line] != 4 || ![string is double [lindex $line 0]]} {
      continue
    }
    lassign $table layer kind
    lassign $line distance coupling ground resistance
    if {$kind eq "RESOVER"} {
      dict set result $layer resistance $resistance
    } else {
      dict set result $layer capacitance [expr {$ground + 2.0 * $coupling}]
    }
    set table ""
  }
  close $channel
  return $result
}

proc set_rc {} {
  global platform_dir corners rc_rules
  source $platform_dir/setRC.tcl
  set fitted [dict create]
  set channel [open $platform_dir/setRC.tcl]
  while {[gets $channel line] >= 0} {
    if {[regexp {^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)} $line -> layer capacitance resistance]} {
      dict set fitted $layer [list $resistance $capacitance]
    }
  }
  close $channel
  set nominal [calibre_layer_rc [dict get $rc_rules tt_025C_1v80]]
  foreach corner $corners {
    set rules [calibre_layer_rc [dict get $rc_rules $corner]]
    dict for {layer values} $fitted {
      lassign $values resistance capacitance
      set r_scale [expr {[dict get $rules $layer resistance] / [dict get $nominal $layer resistance]}]
      set c_scale [expr {[dict get $rules $layer capacitance] / [dict get $nominal $layer capacitance]}]
      set_layer_rc -corner $corner -layer $layer \
        -resistance [expr {$resistance * $r_scale}] \
        -capacitance [expr {$capacitance * $c_scale}]
    }
  }
  set_wire_rc -signal -layer met1
  set_wire_rc -clock -layer met3
}

# SCAN
# Every flop of the netlist has a scan twin of the same name with an s in front
# (sedfxtp for edfxtp), with the same pins plus SCD and SCE.
proc scan_master {name} {
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $name -> base]} {
    return ""
  }
  set twin sky130_fd_sc_hd__s$base
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# SPARE CELLS
# Spare groups let a later change of metal and via masks alone add logic. The
# placement stage creates them after global placement from this table and
# places each group by query: on a grid over the logic column, at the centre of
# the registers of each channel, and in full groups beside the window control
# and beside the strip registers that feed the window start. Every gate's inputs
# are tied to a tie cell of its own group and its outputs are left open; gates
# and ties are dont_touch. A spare scan flop stands in one column group in three,
# clocked from the tree and stitched into a scan chain.
#
# Instances are named spare_GROUP_tie, spare_GROUP_gN and spare_GROUP_flop; the
# tie net is spare_GROUP_lo. The table is frozen with the released base: any
# change rebuilds the base, and the base record then fails.
set spare_mixes [dict create \
  light {
    inv_1 inv_2 buf_4 nand2_1 nand3_1 nor2_1 nor3_1 a21oi_1 xor2_1 maj3_1
  } \
  full {
    inv_1 inv_2 buf_8 nand2_1 nand3_1 nor2_1 nor3_1 a21oi_1 mux2_1 xor2_1 maj3_1
  }]
set spare_flop sky130_fd_sc_hd__sdfxtp_1
# Logic column grid: columns and rows of light groups, and a flop in every
# third group counted along the rows. With stagger 1, odd rows shift by half a
# pitch. With pocket 1, each grid row that crosses the narrower third macro row
# gets one more group, without a flop, in the pocket east of it, whose
# registers are over 100 um from the grid. SPARE_GRID in the environment
# replaces the whole entry.
set spare_grid {columns 5 rows 14 flop_every 3 stagger 0 pocket 1}
if {[info exists ::env(SPARE_GRID)] && $::env(SPARE_GRID) ne ""} {
  set spare_grid $::env(SPARE_GRID)
}
# Full groups: two beside the ECO reserve of the window control, two beside the
# strip registers u_trigger.u_pretrigger.pt_strip.
set spare_full {window 2 strip 2}
# Channels and bands: one light group at the centre of their registers, and no
# flop.
set spare_channels {"south band" "rows 1-2" "rows 2-3" "north band"}
