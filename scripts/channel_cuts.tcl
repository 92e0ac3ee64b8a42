# Wires of the top's global route through the busiest cut of each strip and channel, against the tracks
# of the strip's own routing direction across that cut, after the global router's reserve per layer.
#
# A strip that runs east-west is cut by north-south lines at every gcell edge along the banks, and a
# channel that runs north-south by east-west lines along the banks. A route guide on a layer of the
# strip's direction counts when it crosses the cut line and overlaps the strip anywhere; power straps
# are not taken off the tracks, so the share is a lower bound. The table in the floorplan document
# comes from this script (make channel-cuts).
#
# Environment: CUTS_DB, the database after global route; CUTS_OUT, the table to write.

set level boreray_dpc
foreach name {CUTS_DB CUTS_OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "channel_cuts: $name is not set; run this through make channel-cuts"
    exit 2
  }
}
read_db $::env(CUTS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The level's signal layers, from its settings, and the router's reserve per layer, from its global
# route settings
set settings [open flow/$level.cfg.tcl]
set text [read $settings]
close $settings
foreach name {min_layer max_layer} {
  if {![regexp -line "^set $name (\\S+)" $text -> $name]} {
    puts stderr "channel_cuts: no $name in flow/$level.cfg.tcl"
    exit 1
  }
}
source flow/$level.grt.tcl
set reserve [dict create]
foreach adjustment $route_adjustments {
  dict set reserve {*}$adjustment
}

proc box_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts stderr "channel_cuts: no instance $name"
    exit 1
  }
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [box_of u_bank0] b0_x0 b0_y0 b0_x1 b0_y1
lassign [box_of u_bank3] b3_x0 b3_y0 b3_x1 b3_y1
lassign [box_of u_walker] w_x0 w_y0 w_x1 w_y1
set core [$block getCoreArea]
set column_channel [expr {$b3_x0 - $b0_x1}]

# name, direction of its wires, its span across (low, high) and the range of its cuts along it
set regions [list \
  [list "South strip" h [$core yMin] $b0_y0 $b0_x0 $b3_x1] \
  [list "Middle channel" h $b0_y1 $b3_y0 $b0_x0 $b3_x1] \
  [list "North strip" h $b3_y1 [$core yMax] $b0_x0 $b3_x1] \
  [list "West strip" v [$core xMin] $w_x0 $w_y0 $w_y1] \
  [list "Walker channel" v $w_x1 $b0_x0 $b0_y0 $b3_y1] \
  [list "Column channel" v $b0_x1 $b3_x0 $b0_y0 $b3_y1] \
  [list "East channel" v $b3_x1 [expr {$b3_x1 + $column_channel}] $b0_y0 $b3_y1]]

# Signal layers of each direction, from the level's routing layers
set layers [dict create h {} v {}]
set on 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $min_layer} { set on 1 }
  if {$on} {
    dict lappend layers [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}] [$layer getName]
  }
  if {[$layer getName] eq $max_layer} { set on 0 }
}

# Guides of every signal net, by layer
set guides [dict create]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict lappend guides [[$guide getLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr count
  }
}
if {$count == 0} {
  puts stderr "channel_cuts: the database holds no route guides"
  exit 1
}

set grid [$block getGCellGrid]
set out [open $::env(CUTS_OUT) w]
puts $out [format "%-16s %9s  %-11s %6s %7s %6s  %s" region "width_um" dir wires tracks share "cut_at_um"]
foreach region $regions {
  lassign $region name dir low high from to
  set width [expr {($high - $low) / double($dbu)}]
  # Tracks of the strip's direction across its width, less the reserve
  set tracks 0
  foreach layer_name [dict get $layers $dir] {
    set layer [$tech findLayer $layer_name]
    set share [expr {[dict exists $reserve $layer_name] ? [dict get $reserve $layer_name] : 0.0}]
    set tracks [expr {$tracks + int(floor(($high - $low) / double([$layer getPitch])) * (1.0 - $share))}]
  }
  # Cut lines at the gcell edges along the strip: each guide of the strip's direction that overlaps it
  # adds one wire to every edge strictly inside its length
  set edges {}
  foreach edge [expr {$dir eq "h" ? [$grid getGridX] : [$grid getGridY]}] {
    if {$edge > $from && $edge < $to} {
      lappend edges $edge
    }
  }
  set steps [lrepeat [expr {[llength $edges] + 1}] 0]
  foreach layer_name [dict get $layers $dir] {
    if {![dict exists $guides $layer_name]} continue
    foreach box [dict get $guides $layer_name] {
      lassign $box x0 y0 x1 y1
      if {$dir eq "h"} {
        if {$y0 >= $high || $y1 <= $low} continue
        set start $x0
        set end $x1
      } else {
        if {$x0 >= $high || $x1 <= $low} continue
        set start $y0
        set end $y1
      }
      # First edge above start, last edge below end
      set first [expr {[lsearch -bisect -integer -sorted $edges $start] + 1}]
      set last [lsearch -bisect -integer -sorted $edges [expr {$end - 1}]]
      if {$last < $first} continue
      lset steps $first [expr {[lindex $steps $first] + 1}]
      lset steps [expr {$last + 1}] [expr {[lindex $steps [expr {$last + 1}]] - 1}]
    }
  }
  set best 0
  set best_at $from
  set wires 0
  foreach edge $edges step [lrange $steps 0 end-1] {
    incr wires $step
    if {$wires > $best} {
      set best $wires
      set best_at $edge
    }
  }
  puts $out [format "%-16s %9.1f  %-11s %6d %7d %5.0f%%  %.1f" [string map {" " _} $name] $width \
    [expr {$dir eq "h" ? "east-west" : "north-south"}] $best $tracks [expr {100.0 * $best / $tracks}] [expr {$best_at / double($dbu)}]]
}
close $out
puts "channel_cuts: wrote $::env(CUTS_OUT)"
