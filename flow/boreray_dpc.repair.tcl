# Top repair settings

# Mend hold on the routed wires to 9 ps, only at the ends under that margin. The stages before routing
# leave one end under 3 ps, three under 6 ps and seven under 9 ps here. Repaired to 3 or 6 ps, flat
# timing at FF read +4 ps of hold at the control registers (u_control), against +8 ps with the
# margin of 9 ps, which the hold repair before routing also kept in the routed top of commit a96fc8b
# by padding every narrowly met end (927 hold buffers). Padding the whole top at 10 ps had put
# 1,380 hold buffers into it and touched 2,279 nets, whose new routes left 1,079 violations
set repair_hold_margin 9

# The ports keep the margins of the stages before routing (top settings)
set repair_port_hold_margin 15
set repair_route_iterations 20

# Balance the clock a third time on the routed wires, whose trunks came out 18 to 46 ps faster than on
# the global routes, the longest the most
# Then size up the buffers and inverters of the paths within 15 ps of missing setup on the routed wires,
# one drive step each, as an ECO that adds no cell. Sign-off read a path from the fill port into
# bank 2 9 ps short where this timing read it met, hence the margin, and the repair's own sizing took
# no step for misses of 5 to 20 ps at any price of area
set drive_steps {
  BUF {x2 x3 x4f x6f x8 x12f}
  INV {x1 x2 x3 x4 x5 x6 x8 x11}
}
proc upsize_late_paths {margin} {
  global drive_steps
  set block [ord::get_db_block]
  set sized [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 400 -slack_max $margin -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set name [get_full_name [get_property $pin instance]]
      if {[dict exists $sized $name]} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      if {![regexp {^(BUF|INV)(x[0-9]+f?)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> kind drive vt]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set steps [dict get $drive_steps $kind]
      set step [lsearch $steps $drive]
      if {$step < 0 || $step == [llength $steps] - 1} continue
      set bigger ${kind}[lindex $steps [expr {$step + 1}]]_ASAP7_75t_$vt
      if {[[ord::get_db] findMaster $bigger] eq "NULL"} continue
      replace_cell [get_cells $name] $bigger
      $inst setPlacementStatus PLACED
      dict set sized $name $bigger
    }
  }
  puts "repair: [dict size $sized] buffers and inverters one step larger on paths within $margin ps of missing setup"
}

# Free the wires over the banks for the slew repair on the routed wires, which then buffers only those
# that miss the limit. Held throughout, two of the 570 reached 393 and 338 ps at the receivers at
# sign-off, against 320 ps
proc free_response_wires {} {
  set freed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *_response_receiver* [$inst getName]]} continue
    [[$inst findITerm A] getNet] setDoNotTouch 0
    incr freed
  }
  puts "repair: $freed wires over the banks free for the slew repair"
}

# Put a repeater in the middle channel on each wire over the banks whose receiver sees more than
# 170 ps of slew on these extracted wires. Sign-off reads up to 1.79 times this extraction's slew on
# them (322 ps where it read 179.7 ps, run 11 of the power and area recovery), so an unrepeated wire
# stays under 305 ps against the limit of 320
set response_repeat_slew 170.0
proc repeat_slow_response_wires {} {
  global response_repeat_slew
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lower [[$block findInst u_bank0] getBBox]
  set upper [[$block findInst u_bank2] getBBox]
  set middle [expr {([$lower yMax] + [$upper yMin]) / 2.0 / $dbu}]
  set repeated 0
  set slowest 0.0
  foreach receiver [$block getInsts] {
    if {![string match *_response_receiver* [$receiver getName]]} continue
    set pin [get_pins [$receiver getName]/A]
    if {[get_property $pin slew_max] <= $response_repeat_slew} {
      set slowest [expr {max($slowest, [get_property $pin slew_max])}]
      continue
    }
    lassign [[$receiver findITerm A] getAvgXY] found x y
    set wire [[$receiver findITerm A] getNet]
    set driver [[$wire getFirstOutput] getInst]
    $driver setDoNotTouch 0
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$wire getName] \
      -location [list [expr {$x / double($dbu)}] $middle] -buffer_name response_repeater -net_name response_repeater
    $driver setDoNotTouch 1
    incr repeated
  }
  puts "repair: $repeated wires over the banks repeated in the middle channel, the slowest of the rest at [format %.1f $slowest] ps"
}

# Count the cells that the repair on the routed wires added in the channel between the bank columns
# and the middle channel, each between the banks' edges, and in the crossing of the two, the most
# crowded gcells of the top. The response repeaters stand in the middle channel on purpose
proc level_added_cells {added} {
  set block [ord::get_db_block]
  set lower_west [[$block findInst u_bank0] getBBox]
  set upper_east [[$block findInst u_bank3] getBBox]
  set counts [dict create all 0 all_channels 0 all_crossing 0 hold 0 hold_channels 0 hold_crossing 0]
  foreach inst $added {
    lassign [$inst getLocation] x y
    set in_x [expr {$x >= [$lower_west xMax] && $x < [$upper_east xMin]}]
    set in_y [expr {$y >= [$lower_west yMax] && $y < [$upper_east yMin]}]
    set within_x [expr {$x >= [$lower_west xMin] && $x < [$upper_east xMax]}]
    set within_y [expr {$y >= [$lower_west yMin] && $y < [$upper_east yMax]}]
    set kinds [expr {[string match hold* [$inst getName]] ? {all hold} : {all}}]
    foreach kind $kinds {
      dict incr counts $kind
      if {($in_x && $within_y) || ($in_y && $within_x)} {
        dict incr counts ${kind}_channels
      }
      if {$in_x && $in_y} {
        dict incr counts ${kind}_crossing
      }
    }
  }
  foreach kind {hold all} text {{hold buffers} {cells in all}} {
    puts "repair: [dict get $counts $kind] $text added, [dict get $counts ${kind}_channels] in the channels between\
      the banks, [dict get $counts ${kind}_crossing] in their crossing"
  }
}

proc level_after_route {} {
  level_clock_balance extracted
  upsize_late_paths 15.0
  free_response_wires
  repeat_slow_response_wires
}
