# Post-route repair stage
source flow/setup.tcl
set ::clock_tree_built 1
open_stage 09_drt
set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set repair_hold_margin $hold_margin
set repair_port_hold_margin $port_hold_margin
set repair_route_iterations 10
if {[file exists flow/$level.repair.tcl]} {
  source flow/$level.repair.tcl
}

# Time the routed layout on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
constrain_on_wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 09_routed
set slew_pins [sta::max_slew_violation_count]
set needs_repair [expr {[worst_slack -min] < $repair_hold_margin || $slew_pins > 0 || [llength [info procs level_after_route]]}]
puts "repair: [format %.1f [worst_slack -max]] ps setup, [format %.1f [worst_slack -min]] ps hold, $slew_pins slew pins"

# Note every net's pins and their places, to find the nets that the repair touches
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
if {!$needs_repair} {
  puts "repair: nothing to repair"
} else {
  set before [net_signatures]
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
  }

  # Hold every placed cell, so that only new and resized cells move
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  # Repair slew and hold on the extracted wires. Setup is left to the stages before routing, because
  # its resizing touched 2,279 nets of the top and their new routes broke more rules than they mended
  global_route -start_incremental
  # Level's own step on the extracted wires
  if {[llength [info procs level_after_route]]} {
    level_after_route
  }
  repair_design -slew_margin 0 -cap_margin 0
  repair_hold $repair_hold_margin $repair_port_hold_margin
  detailed_placement
  foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # Count the cells that this stage added, by the prefix of their names, and let the level judge where
  # they stand
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      lappend added $inst
    }
  }
  set kinds [dict create]
  foreach inst $added {
    if {![regexp {^[A-Za-z_]*[A-Za-z]} [$inst getName] kind]} {
      set kind other
    }
    dict incr kinds $kind
  }
  puts "repair: [llength $added] cells added ([join [lmap {kind count} $kinds { set _ "$count $kind" }] {, }])"
  if {[llength [info procs level_added_cells]]} {
    level_added_cells $added
  }

  # Route again every net whose pins changed or moved
  set after [net_signatures]
  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "repair: $touched nets to route again"
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build/reports/09_repair.drc.rpt -droute_end_iter $repair_route_iterations \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1

  # Route again, with their wires taken out, the nets that the router left with a violation
  for {set round 1} {$round <= 3} {incr round} {
    set report [open $build/reports/09_repair.drc.rpt]
    set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $report]] { set name }]]
    close $report
    set names [lmap name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set name
    }]
    if {![llength $names]} break
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -allow_congestion
    puts "repair: round $round, [llength $names] nets with violations to route again"
    detailed_route -output_drc $build/reports/09_repair.drc.rpt -droute_end_iter $repair_route_iterations \
      -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
  }
  set report [open $build/reports/09_repair.drc.rpt]
  puts "repair: [regexp -all {violation type} [read $report]] router violations left"
  close $report

  # Time the repaired layout
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  report_stage 09_repair
  puts "repair: [format %.1f [worst_slack -max]] ps setup, [format %.1f [worst_slack -min]] ps hold, [sta::max_slew_violation_count] slew pins after repair"
}
write_db $build/09_repair.odb
