# Top clock tree settings

# The top's clock runs on a trunk of its own from the clock pin along the strips and channels, and the
# tree builder works only below the trunk's taps. No layer crosses a bank horizontally, so a tree that
# the builder laid over the whole die detoured round the banks once routed, and its registers were
# clocked about 150 ps later than it had estimated. Below a tap every wire stays in one strip or column.
# The partitions' clock pins hang on the trunk through buffers of their own, and each tap and pin is
# then padded so that every register of the flat design is clocked at about the same time (level_clock_balance)
set trunk_buffer BUFx12_ASAP7_75t_SL
set pin_buffer BUFx4_ASAP7_75t_SL

proc instance_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

# Trunk lines from the floorplan
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
foreach index {0 1 2 3} {
  set bank_box($index) [instance_box u_bank$index]
}
set walker_box [instance_box u_walker]
set walker_x [expr {([lindex $walker_box 2] + [lindex $bank_box(0) 0]) / 2.0}]
set column_x [expr {([lindex $bank_box(0) 2] + [lindex $bank_box(1) 0]) / 2.0}]
set east_x [expr {[lindex $bank_box(1) 2] + $channel + 15.0}]
set south_y [expr {($core_y0 + [lindex $bank_box(0) 1]) / 2.0}]
set middle_y [expr {([lindex $bank_box(0) 3] + [lindex $bank_box(2) 1]) / 2.0}]
set north_y [expr {([lindex $bank_box(2) 3] + $core_y1) / 2.0}]
set lower_y [expr {($south_y + $middle_y) / 2.0}]
set upper_y [expr {($middle_y + $north_y) / 2.0}]

# Trunk buffers: name, the buffer that drives it, place
set trunk [list \
  [list root {} [expr {$core_x0 + 6.0}] [expr {$core_y0 + 4.0}]] \
  [list south_0 root $walker_x $south_y] \
  [list south_1 south_0 [expr {($walker_x + $column_x) / 2.0}] $south_y] \
  [list south_2 south_1 $column_x $south_y] \
  [list south_3 south_2 [expr {($column_x + $east_x) / 2.0}] $south_y] \
  [list south_4 south_3 $east_x $south_y] \
  [list west_0 south_0 $walker_x $lower_y] \
  [list west_1 west_0 $walker_x $middle_y] \
  [list west_2 west_1 $walker_x $upper_y] \
  [list west_3 west_2 $walker_x $north_y] \
  [list north_0 west_3 [expr {($walker_x + $column_x) / 2.0}] $north_y] \
  [list north_1 north_0 $column_x $north_y] \
  [list column_0 south_2 $column_x $lower_y] \
  [list column_1 column_0 $column_x $middle_y] \
  [list east_0 south_4 $east_x $lower_y] \
  [list east_1 east_0 $east_x $middle_y] \
  [list east_2 east_1 $east_x $upper_y]]

# Taps for the top's registers: name, trunk buffer, place. Each register goes to the nearest tap
set taps [list \
  [list south south_1 [expr {($walker_x + $column_x) / 2.0}] [expr {$south_y + 2.0}]] \
  [list west_low west_0 [expr {$walker_x - 12.0}] $lower_y] \
  [list west_high west_2 [expr {$walker_x - 12.0}] [expr {$upper_y + 10.0}]] \
  [list north_west west_3 [expr {$walker_x - 20.0}] $north_y] \
  [list north_a north_0 [expr {($walker_x + 3.0 * $column_x) / 4.0}] $north_y] \
  [list north_b north_1 [expr {$column_x + 35.0}] $north_y] \
  [list east east_1 [expr {$east_x + 15.0}] $middle_y] \
  [list north_east east_2 $east_x [expr {$north_y - 15.0}]]]

# Partition clock pins: instance, trunk buffer. The control clock's gate hangs on the trunk the same way,
# so that its registers are balanced with the rest
set pin_feeds {u_bank0 west_1 u_bank2 west_1 u_bank1 column_1 u_bank3 column_1 u_walker west_0}
set gate [$block findInst u_clock_div/u_clock_gate/u_cell]

# Sort the clock's loads: partition pins, and registers and clock gates to their nearest tap
set clock_net [$block findNet clk]
set tap_loads [dict create]
foreach tap $taps {
  dict set tap_loads [lindex $tap 0] {}
}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || $inst eq $gate} continue
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set best ""
  set best_distance 1e30
  foreach tap $taps {
    lassign $tap name feed tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  dict lappend tap_loads $best "[$inst getName]/[[$iterm getMTerm] getName]"
}

# Insert the taps, the pins' buffers and the trunk from the leaves to the root, each before the
# loads that it takes over from the clock net
set feed_loads [dict create]
set clock_nets {}
proc clock_buffer {cell loads x y name} {
  set inst [insert_buffer -buffer_cell $cell -net clk -load_pins [get_pins $loads] -location [list $x $y] \
    -buffer_name $name -net_name $name]
  set out [[[ord::get_db_block] findInst [get_full_name $inst]] findITerm Y]
  [$out getNet] setSigType CLOCK
  return [[ord::get_db_block] findInst [get_full_name $inst]]
}
foreach tap $taps {
  lassign $tap name feed x y
  set loads [dict get $tap_loads $name]
  if {![llength $loads]} continue
  set inst [clock_buffer $trunk_buffer $loads $x $y clock_tap_$name]
  lappend clock_nets [[[$inst findITerm Y] getNet] getName]
  dict lappend feed_loads $feed "[$inst getName]/A"
  puts "cts: tap $name at ([format %.1f $x], [format %.1f $y]) takes [llength $loads] clock pins"
}
foreach {instance feed} $pin_feeds {
  lassign [[[$block findInst $instance] findITerm clk] getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {$instance eq "u_walker"} {
    set y [expr {$y - 3.0}]
  } else {
    set x [expr {$x - 3.0}]
  }
  set inst [clock_buffer $pin_buffer [list $instance/clk] $x $y clock_pin_$instance]
  dict lappend feed_loads $feed "[$inst getName]/A"
}
lassign [[$gate findITerm CLK] getAvgXY] found x y
set inst [clock_buffer $pin_buffer [list [$gate getName]/CLK] [expr {$x / double($dbu) - 3.0}] [expr {$y / double($dbu)}] \
  clock_gate_control]
dict lappend feed_loads south_1 "[$inst getName]/A"
foreach node [lreverse $trunk] {
  lassign $node name feed x y
  set loads [dict get $feed_loads $name]
  set inst [clock_buffer $trunk_buffer $loads $x $y clock_trunk_$name]
  if {$feed ne ""} {
    dict lappend feed_loads $feed "[$inst getName]/A"
  }
}

# The control clock's net behind its gate gets a tree too
lappend clock_nets [[[$gate findITerm GCLK] getNet] getName]
set clock_tree_options [list -clk_nets $clock_nets]

# Pad the taps and the partitions' pins to one latency once the trees are built
proc level_clock_offsets {} {
  level_clock_balance placement
}
