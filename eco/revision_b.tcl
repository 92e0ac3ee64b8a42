# Revision B of the cache bank on the routed revision A database
source flow/setup.tcl
set ::clock_tree_built 1
set start_database $::env(ECO_START)
set patch_file $::env(ECO_PATCH)
set cell_limit 200

read_db $start_database
set_wire_values
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
source flow/$level.grt.tcl
foreach adjustment $route_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}

proc is_fill {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match FILLER* $master] || [string match DECAP* $master]}]
}

# Note where each cell of the start stands
set start_cells [dict create]
set start_fill [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    dict set start_fill [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    continue
  }
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "eco: start has [dict size $start_cells] cells and [dict size $start_fill] fill cells"

# Names in the patch are as the netlist writer prints them, so brackets may need their escapes
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc escaped_all {name} {
  return [string map {[ \\[ ] \\] / \\/} $name]
}
proc find_net {name} {
  foreach candidate [list $name [escaped $name] [escaped_all $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  error "eco: no net $name"
}
proc find_inst {name} {
  foreach candidate [list $name [escaped $name] [escaped_all $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  error "eco: no cell $name"
}

# Edits that the patch file calls
set touched_nets [dict create]
set added_cells {}
set added_names {}
proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}
proc eco_net_create {name} {
  odb::dbNet_create $::block $name
}
proc eco_cell_create {name master_name connections} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $::block $master $name]
  foreach connection $connections {
    lassign $connection pin net_name
    set net [find_net $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::added_cells $inst
  lappend ::added_names $name
}
set added_flops {}
proc eco_flop_create {name master_name output_name data_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net_name} [list QN $output_name D $data_name] {
    set net [find_net $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::added_cells $inst
  lappend ::added_flops $inst
}
proc eco_sink_move {inst_name pin old_name new_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne [[find_net $old_name] getName]} {
    error "eco: $inst_name/$pin is not on $old_name"
  }
  touch $old
  $iterm disconnect
  set new [find_net $new_name]
  $iterm connect $new
  touch $new
}
proc eco_cell_remove {inst_name} {
  set inst [find_inst $inst_name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend nets [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    } else {
      touch $net
    }
  }
}

# Take the fill out and start routing in steps
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental

# Copy the changed cones into the database
source $patch_file
global_connect
puts "eco: [llength $added_cells] cells copied from the revision B netlist, [llength $eco_removed_cells] removed"

# Put each new cell at the middle of the placed cells it connects to; cells that only meet other new cells
# follow in a later round
proc neighbours_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} continue
      lassign [$other getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} { return {} }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set pending $added_cells
for {set round 0} {$round < 4 && [llength $pending]} {incr round} {
  set left {}
  foreach inst $pending {
    set centre [neighbours_centre $inst]
    if {![llength $centre]} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set pending $left
}
if {[llength $pending]} { error "eco: [llength $pending] new cells connect to nothing placed" }

# Hang each new register on the nearest clock leaf that no clock gate drives
proc ungated_clock {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|CLKBUF|HB)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}
proc nearest_flops {inst} {
  lassign [$inst getLocation] x y
  set found {}
  foreach other [$::block getInsts] {
    if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} continue
    if {[lsearch -exact $::added_flops $other] >= 0} continue
    lassign [$other getLocation] ox oy
    lappend found [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}
foreach flop $added_flops {
  set leaf ""
  foreach other [lrange [nearest_flops $flop] 0 200] {
    set net [[$other findITerm CLK] getNet]
    if {$net ne "NULL" && [ungated_clock $net]} {
      set leaf $net
      break
    }
  }
  if {$leaf eq ""} { error "eco: no ungated clock leaf near [$flop getName]" }
  [$flop findITerm CLK] connect $leaf
  touch $leaf
  puts "eco: [$flop getName] on clock leaf [$leaf getName]"
}

# Stitch each new register into the chain of its nearest flop, behind that flop
proc scan_follower {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
  }
  return ""
}
foreach flop $added_flops {
  set before ""
  foreach other [nearest_flops $flop] {
    set after [scan_follower $other]
    if {$after ne "" && [lsearch -exact $added_flops $after] < 0} {
      set before $other
      break
    }
  }
  if {$before eq ""} { error "eco: no chain for [$flop getName]" }
  set shift [[$before findITerm QN] getNet]
  [$flop findITerm SI] connect $shift
  [$flop findITerm SE] connect [[$before findITerm SE] getNet]
  [$after findITerm SI] disconnect
  [$after findITerm SI] connect [[$flop findITerm QN] getNet]
  foreach net [list $shift [[$flop findITerm QN] getNet] [[$before findITerm SE] getNet]] { touch $net }
  puts "eco: [$flop getName] in the chain between [$before getName] and [$after getName]"
}

# List the chains as they now run, traced back from each scan output
set chain_file [open $build/scan_chains.tsv w]
puts $chain_file "chain\tscan_in\tscan_out\tposition\tinstance"
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set members {}
  set scan_in ""
  while {$net ne "NULL" && [llength $members] < 1000} {
    foreach port [$net getBTerms] {
      if {[string match scan_in* [$port getName]]} { set scan_in [$port getName] }
    }
    if {$scan_in ne ""} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      set members [linsert $members 0 [$driver getName]]
      set net [[$driver findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      puts "eco: scan_out\[$index\] leads back to [$driver getName] ([[$driver getMaster] getName])"
      break
    }
  }
  if {$scan_in eq ""} { error "eco: scan_out\[$index\] does not lead back to a scan input" }
  regexp {\[(\d+)\]} $scan_in -> chain
  set position 0
  foreach member $members {
    puts $chain_file "$chain\t$scan_in\t[$bterm getName]\t$position\t$member"
    incr position
  }
}
close $chain_file

# Lock the start cells, so that repair and legalization change only new cells
proc lock_start_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $::start_cells $name] 3] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}
proc unlock {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

# Route again every net whose pins changed or moved, globally and then in detail
proc route_changed_nets {{detail 1}} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[is_fill $inst]} continue
    if {[dict exists $::start_cells $name] && [dict get $::start_cells $name] eq [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { touch [$iterm getNet] }
    }
  }
  foreach name [dict keys $::touched_nets] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::build/reports/eco_grt.congestion.rpt -allow_congestion
  if {$detail} {
    detailed_route -output_drc $::build/reports/eco_drt.drc.rpt -droute_end_iter 64 \
      -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer -verbose 1
  }
}

# Legalize the new cells and route their nets globally, so that the repair sees their wires
set locked [lock_start_cells]
detailed_placement
unlock $locked
route_changed_nets 0

# Repair setup of the new paths on global routes, with the clock tree left as it is
global_route -start_incremental
set locked [lock_start_cells]
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 40 -format end > $build/reports/eco_before_repair.timing.txt
report_checks -path_delay min -group_path_count 40 -format end >> $build/reports/eco_before_repair.timing.txt
repair_design -slew_margin 10 -cap_margin 10

# Setup repair can pad hold as well. Hold is judged on the routed wires below instead, so its checks are
# off meanwhile.
set_false_path -hold -to [all_clocks]
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_last_gasp
unset_path_exceptions -hold -to [all_clocks]
detailed_placement
unlock $locked
route_changed_nets

# Mend hold on extracted wires, because short new paths from the reset can miss it once routed
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set hold [worst_slack -min]
puts "eco: after the first route, wns [format %.1f [worst_slack -max]] ps, hold [format %.1f $hold] ps"
if {$hold < 0} {
  global_route -start_incremental
  set locked [lock_start_cells]
  repair_timing -hold -hold_margin 3
  detailed_placement
  unlock $locked
  route_changed_nets
}
set rerouted [llength [dict keys $touched_nets]]

check_antennas

# Fill the rows again
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Count the cells added, moved and removed against the start
set added {}
set moved {}
set resized {}
set fill_added 0
set fill_kept 0
set present [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    set name [$inst getName]
    if {[dict exists $start_fill $name] && [dict get $start_fill $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      incr fill_kept
    } else {
      incr fill_added
    }
    continue
  }
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    lappend added "$name [[$inst getMaster] getName] [$inst getLocation]"
    continue
  }
  lassign [dict get $start_cells $name] x y orient master
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved "$name $master $x $y $orient -> [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  } elseif {$master ne [[$inst getMaster] getName]} {
    lappend resized "$name $master -> [[$inst getMaster] getName]"
  }
}
set removed {}
foreach name [dict keys $start_cells] {
  if {![dict exists $present $name]} { lappend removed $name }
}
set counts [open $build/reports/eco_cells.txt w]
puts $counts "cells added\t[llength $added]"
puts $counts "cells moved\t[llength $moved]"
puts $counts "cells resized\t[llength $resized]"
puts $counts "cells removed\t[llength $removed]"
puts $counts "fill kept\t$fill_kept"
puts $counts "fill removed\t[expr {[dict size $start_fill] - $fill_kept}]"
puts $counts "fill added\t$fill_added"
puts $counts "nets rerouted\t$rerouted"
foreach kind {added moved resized removed} {
  puts $counts "\n$kind"
  foreach line [set $kind] { puts $counts "  $line" }
}
close $counts
set added [llength $added]
set moved [llength $moved]
set resized [llength $resized]
set removed [llength $removed]
puts "eco: $added cells added and $moved moved, [expr {$added + $moved}] against the limit of $cell_limit; $resized resized, $removed removed"
puts "eco: $rerouted nets routed again; of [dict size $start_fill] fill cells $fill_kept stand as before, $fill_added are new"

# Count the new cells in the room that the floorplan left beside each data macro
set in_room 0
set data_width [expr {[[[lindex [macro_instances fakeram7_64x256] 0] getMaster] getWidth] / double($dbu)}]
set core [$block getCoreArea]
set data_bottom [expr {[[[lindex [macro_instances fakeram7_64x256] 0] getBBox] yMin] / double($dbu)}]
foreach side {west east} {
  if {$side eq "west"} {
    set x0 [expr {[$core xMin] / double($dbu) + $data_width + $macro_halo}]
  } else {
    set x0 [expr {[$core xMax] / double($dbu) - $data_width - $macro_halo - $eco_room_width}]
  }
  set y0 [expr {$data_bottom - $eco_room_height}]
  foreach name $added_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$x >= $x0 && $x <= $x0 + $eco_room_width && $y >= $y0 && $y <= $y0 + $eco_room_height} { incr in_room }
  }
}
puts "eco: [llength $added_names] copied cells, $in_room of them in the rooms beside the data macros"

# Write the layout before extraction, which drops the router's patches
write_db $build/10_finish.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER*} $build/final.pg.v

# Extract and time both corners
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
report_stage eco
if {$added + $moved > $cell_limit} {
  puts "eco: FAIL [expr {$added + $moved}] cells added or moved, over the limit of $cell_limit"
  exit 1
}
