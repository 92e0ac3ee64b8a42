# Floorplan stage
source flow/setup.tcl

read_verilog $build/synth.v
link_design $design
tool_hook
set_wire_values
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

proc snap {value step} {
  expr {round(ceil($value / $step - 1e-9)) * $step}
}

# Count cell area with every flop at its scan twin's size
proc netlist_area {} {
  set db [ord::get_db]
  set dbu $::dbu
  set cells 0.0
  set macros 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
      set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
      if {$twin ne "NULL"} { set master $twin }
    }
    set cells [expr {$cells + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  list $cells $macros
}

# Size and make the core from the netlist at the level's utilization and aspect, and at least as large as given
proc outline {least_width least_height} {
  global core_utilization core_aspect core_margin site_width row_height platform
  global core_width core_height die_width die_height core_left core_right core_bottom core_top
  lassign [netlist_area] cell_area macro_area
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width [snap [expr {sqrt($core_area * $core_aspect)}] [expr {2 * $site_width}]]
  set core_height [snap [expr {$core_width / $core_aspect}] [expr {2 * $row_height}]]
  if {$core_width < $least_width || $core_height < $least_height} {
    puts "floorplan: the netlist fits a smaller core than the macros take, so the core is widened to them"
    set core_width [snap [expr {max($least_width, $least_height * $core_aspect)}] [expr {2 * $site_width}]]
    set core_height [snap [expr {$core_width / $core_aspect}] [expr {2 * $row_height}]]
  }
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  puts "floorplan: cells [format %.0f $cell_area] um2 with scan, macros [format %.0f $macro_area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um, [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]% used"
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
  source $platform/openRoad/make_tracks.tcl
  set core_left $core_margin
  set core_right [expr {$die_width - $core_margin}]
  set core_bottom $core_margin
  set core_top [expr {$die_height - $core_margin}]
}

# Place a macro or partition with its lower left corner near x y, then move it up and right until its
# signal pins sit on the tracks of their layers (M4 and M6 across, M5 and M7 upright)
proc place_on_grid {inst x y orientation} {
  set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
  set name [$inst getName]
  set x [expr {int(floor($x * $::dbu / 4.0)) * 4}]
  set y [expr {int(floor($y * $::dbu / 4.0)) * 4}]
  place_macro -macro_name $name -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] -orientation $orientation
  set shift {x 0 y 0}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    if {![dict exists $tracks [$layer getName]]} continue
    lassign [dict get $tracks [$layer getName]] offset pitch
    set offset [expr {round($offset * $::dbu)}]
    set pitch [expr {round($pitch * $::dbu)}]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set axis y
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set axis x
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set off [expr {($center - $offset) % $pitch}]
    if {$off && [dict get $shift $axis] == 0} { dict set shift $axis [expr {$pitch - $off}] }
  }
  if {[dict get $shift x] || [dict get $shift y]} {
    set x [expr {$x + [dict get $shift x]}]
    set y [expr {$y + [dict get $shift y]}]
    place_macro -macro_name $name -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] -orientation $orientation
  }
  $inst setPlacementStatus FIRM
}

source flow/$level.floorplan.tcl

# Keep cells out of the halo round every macro and partition
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Taps, also along the short rows beside macros
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Cells that a level places by hand between the taps
if {[llength [info procs level_after_taps]]} {
  level_after_taps
}

# Check macros and pins before the grid
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} { incr unplaced }
}
if {$unplaced} { error "floorplan: $unplaced macros are not fixed" }
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "floorplan: port [$bterm getName] has no pin" }
}

write_db $build/02_floorplan.odb
puts "floorplan: die [format %.2f [expr {[[$block getDieArea] dx] / double($dbu)}]] x [format %.2f [expr {[[$block getDieArea] dy] / double($dbu)}]] um"
