# Set-up of every stage
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set library_dir $platform/lib/NLDM
set ::clock_tree_built 0
# Options of the layout tool's own for every hold repair, which the make include's hook may set
set ::hold_repair_options {}
source flow/$level.cfg.tcl

# Read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

# Read the slow and fast corners, macros' views in both, or the one corner of a view
set corners {slow SS fast FF}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [dict filter {slow SS typical TT fast FF} key $::env(VIEW_CORNER)]
}
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $library_dir/$master.lib
  }
  foreach block $block_libs {
    read_liberty -corner $corner [format $block [string tolower $tag]]
  }
}

# Bar cells without a scan twin, latches and the smallest drives
set_dont_use $dont_use_cells

proc set_wire_values {} {
  source $::platform/setRC.tcl
  # Estimate clock wires on M5 rather than the platform's average, which is close to twice as resistive
  set_wire_rc -clock -layer M5
}

proc read_constraints {} {
  read_sdc constraints/$::level.flow.sdc

  # Test mode and scan enable are static in both modes, and sign-off holds them by case analysis,
  # so the flow drops their setup at the core clock and keeps their hold
  set_false_path -setup -from [get_ports {test_mode scan_en}]
}

# Source the make include's hook for the layout tool's own settings, where it names one
proc tool_hook {} {
  if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
    source $::env(LAYOUT_HOOK)
  }
}

# Hold repair with a margin for each class of path: margin on the paths inside the level (register to
# register, scan hops, memory pins), port_margin on the paths from and to its ports. Every minimum port
# delay of the flow constraints is 0, so the ports take the difference as a lower minimum delay for the
# repair alone, and the constraints are read again after it. The clock, scan enable and test mode
# ports keep theirs, and so do the ports that the level lists in ports_without_margin. Inputs take
# input_hold_extra more where the level sets it. Cells in hold_buffer_cells may pad hold although the
# level bars them otherwise.
proc repair_hold {margin port_margin} {
  set extra [expr {$port_margin - $margin}]
  set input_extra [expr {$extra + ([info exists ::input_hold_extra] ? $::input_hold_extra : 0)}]
  if {$extra != 0 || $input_extra != 0} {
    set skipped [concat {clk test_mode scan_en} [expr {[info exists ::ports_without_margin] ? $::ports_without_margin : {}}]]
    foreach direction {inputs outputs} {
      set ports [lmap port [all_$direction] {
        set name [get_full_name $port]
        if {[llength [lmap pattern $skipped { if {![string match $pattern $name]} continue; set pattern }]]} continue
        set port
      }]
      if {![llength $ports]} continue
      if {$direction eq "inputs"} {
        set_input_delay {*}$::core_arrival -min [expr {-$input_extra}] $ports
      } else {
        set_output_delay {*}$::core_arrival -min [expr {-$extra}] $ports
      }
    }
  }
  if {[info exists ::hold_buffer_cells] && [llength $::hold_buffer_cells]} {
    unset_dont_use $::hold_buffer_cells
  }
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
  if {[info exists ::hold_buffer_cells] && [llength $::hold_buffer_cells]} {
    set_dont_use $::hold_buffer_cells
  }
  if {$extra != 0 || $input_extra != 0} {
    read_constraints
    set_propagated_clock [all_clocks]
  }
}

# Read the constraints again once the stage has its wires, so that the ports count from the register at
# the mean clock arrival on those wires, as sign-off picks it on its own extraction. Read before the
# wires, the top's repair counted from another register than its finish stage and missed hold by 6 ps.
proc constrain_on_wires {} {
  read_constraints
  set_propagated_clock [all_clocks]
}

proc open_stage {name} {
  read_db $::build/$name.odb
  tool_hook
  set_wire_values
  read_constraints
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc macro_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc report_stage {name} {
  set reports $::build/reports
  file mkdir $reports
  report_tns > $reports/$name.timing.txt
  report_wns >> $reports/$name.timing.txt
  report_worst_slack -max >> $reports/$name.timing.txt
  report_worst_slack -min >> $reports/$name.timing.txt
  report_checks -path_delay max -group_path_count 5 -format end >> $reports/$name.timing.txt
  report_checks -path_delay max -digits 1 >> $reports/$name.timing.txt
  report_checks -path_delay min -digits 1 >> $reports/$name.timing.txt
  report_design_area >> $reports/$name.timing.txt
  puts "$name: wns [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
}
