# Clock tree stage
source flow/setup.tcl
open_stage 06_resize
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
estimate_parasitics -placement

# Take the macros' clock pins off the clock before the tree, so that they are not balanced as one macro tree
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [lsearch $block_masters [[$inst getMaster] getName]] >= 0} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $iterm $net]
    $iterm disconnect
  }
}

set clock_tree_options {}
if {[file exists flow/$level.cts.tcl]} {
  source flow/$level.cts.tcl
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew -apply_ndr none \
  {*}$clock_tree_options

# Hang each macro clock pin on the nearest register leaf of its own clock
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} { incr registers }
      if {[regexp {^(BUF|CLKBUF|HB)} [$master getName]]} {
        set out [[$iterm getInst] findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}
set index 0
foreach pair $macro_clocks {
  lassign $pair iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach net [leaf_nets $root] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {$best eq ""} {
    $iterm connect $root
    puts "cts: $pin_name on the clock root, no leaf found"
    continue
  }
  # Take the leaf buffer's own input and drive the macro pin through a buffer of its own beside the pin,
  # so that the pin sees about the leaf's latency without the leaf's load and the long wire
  set feed [[[$best getInst] findITerm A] getNet]
  $iterm connect $feed
  insert_buffer -buffer_cell $macro_clock_buffer -net [$feed getName] -load_pins [get_pins $pin_name] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index
  puts "cts: $pin_name on [$feed getName] through its own buffer, beside leaf [[$best getInst] getName]"
  incr index
}

# A level may delay a partition's clock pin after the tree is built
if {[llength [info procs level_clock_offsets]]} {
  level_clock_offsets
}

# Time against the built tree, with port budgets from the mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
constrain_on_wires
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $port_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $build/reports/07_cts.skew.txt
report_clock_latency > $build/reports/07_cts.latency.txt
report_stage 07_cts
write_db $build/07_cts.odb
