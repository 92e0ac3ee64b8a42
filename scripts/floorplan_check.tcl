# Floorplan and scan targets of a placed level
set level $::env(LEVEL)
set database $::env(PLACED_DB)
set chain_list $::env(CHAIN_LIST)
set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/$level.cfg.tcl"}]
puts "floorplan_check: $level, $database"

# Take the chain counts from the package
set package [open rtl/dpc_pkg.sv]
set package_text [read $package]
close $package
foreach name {SCAN_BANK SCAN_WALKER SCAN_TOP} {
  if {![regexp "localparam int $name *= *(\\d+);" $package_text -> chain_count($name)]} {
    puts "floorplan_check: rtl/dpc_pkg.sv gives no $name"
    exit 2
  }
}

# Targets of each level: utilization, core aspect, top routing layer, longest chain, chains
set targets [list \
  dpc_bank    [list utilization 52 aspect 1.5 layer M6 chain 248 chains $chain_count(SCAN_BANK)] \
  dpc_walker  [list utilization 54 aspect 1.0 layer M5 chain 250 chains $chain_count(SCAN_WALKER)] \
  boreray_dpc [list utilization {} aspect 2.0 layer M7 chain 250 chains $chain_count(SCAN_TOP)]]
if {![dict exists $targets $level]} {
  puts "floorplan_check: no targets for $level"
  exit 2
}
set target [dict get $targets $level]
set utilization_tolerance 2.0
set aspect_tolerance 0.02
set slvt_limit 32.0
set channel_limit 12.0
set strip_least 20.0
set corner_reach 20.0

foreach path [list $database $chain_list $settings] {
  if {![file exists $path]} {
    puts "floorplan_check: $path is missing"
    exit 2
  }
}
source $settings
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set failures 0
proc judge {what passed text} {
  puts "FLOORPLAN [expr {$passed ? "pass" : "FAIL"}] $what: $text"
  if {!$passed} {
    incr ::failures
  }
}
proc microns {value} {
  expr {$value / $::dbu}
}

# Sort instances into logic, physical cells and macros
set physical {TAPCELL* FILLER* DECAP*}
set logic_area 0.0
set macro_area 0.0
set logic_count 0
set slvt_count 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  lappend cells $inst
  set name [$master getName]
  if {[llength [lmap pattern $physical { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
  set logic_area [expr {$logic_area + $area}]
  incr logic_count
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_count
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]

# Utilization, cells and macros over the core
set used [expr {100.0 * ($logic_area + $macro_area) / $core_area}]
set wanted [dict get $target utilization]
if {$wanted eq ""} {
  puts [format "floorplan_check: utilization %.1f%%, no target at this level" $used]
} else {
  judge utilization [expr {abs($used - $wanted) <= $utilization_tolerance}] \
    [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2), target %s%% within %.0f points" $used $logic_area $macro_area $wanted $utilization_tolerance]
  judge "utilization setting" [expr {abs(100.0 * $core_utilization - $wanted) < 0.01}] "the flow sizes the core at [expr {100.0 * $core_utilization}]%"
}

# Outline aspect, of the core in a partition and of the die at the top
set outline [expr {$level eq "boreray_dpc" ? $die : $core}]
set aspect [expr {double([$outline dx]) / [$outline dy]}]
set wanted [dict get $target aspect]
judge aspect [expr {abs($aspect / $wanted - 1.0) <= $aspect_tolerance}] \
  [format "%.2f x %.2f um, %.3f to 1, target %.1f to 1" [microns [$outline dx]] [microns [$outline dy]] $aspect $wanted]

# Macros: legal orientation, a blockage over the halo, data macros' pins facing the centre
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
set halo [expr {round($macro_halo * $dbu)}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set orientation [$macro getOrient]
  judge "orientation $name" [expr {$orientation in {R0 R180 MX MY}}] "[[$macro getMaster] getName] at $orientation"
  set kept 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 &&
        [$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo &&
        [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} {
      set kept 1
    }
  }
  judge "halo $name" $kept "[expr {$kept ? "a" : "no"}] placement blockage covers the macro and $macro_halo um round it"

  # Count the cells inside the halo, which the legalizer moves out of the blockage
  set intruders 0
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMax] > [$box xMin] - $halo && [$other xMin] < [$box xMax] + $halo &&
        [$other yMax] > [$box yMin] - $halo && [$other yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
  if {$intruders} {
    puts "floorplan_check: $intruders cells lie within the halo of $name before legalization"
  }
  set pin_x {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    lappend pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
  }
  if {[[$macro getMaster] getName] eq "fakeram7_64x256" && [llength $pin_x]} {
    set pins [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set facing [expr {($pins - $middle) * ($core_middle - $middle) > 0}]
    judge "pins of $name" $facing "the pin edge [expr {$facing ? "faces" : "turns away from"}] the centre of the core"
  }
}

# Channels between partitions and the north strip, at the top
if {$level eq "boreray_dpc" && [llength $macros]} {
  set partitions [lmap macro $macros { if {[[$macro getMaster] getName] in {dpc_bank dpc_walker}} { set macro } else continue }]
  set highest 0
  foreach one $partitions {
    set a [$one getBBox]
    set highest [expr {max($highest, [$a yMax])}]
    set nearest {}
    foreach other $partitions {
      if {$other eq $one} continue
      set b [$other getBBox]
      if {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend nearest [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
      }
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
        lappend nearest [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
      }
    }
    if {[llength $nearest]} {
      set gap [microns [tcl::mathfunc::min {*}$nearest]]
      judge "channel beside [$one getName]" [expr {$gap <= $channel_limit}] [format "%.2f um to the nearest partition, at most %.0f" $gap $channel_limit]
    }
  }
  set strip [microns [expr {[$core yMax] - $highest}]]
  judge "north strip" [expr {$strip >= $strip_least}] [format "%.2f um above the partitions, at least %.0f" $strip $strip_least]
}

# Pin sides of the top, from its ports' names
proc side_of {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  lindex [lsort -stride 2 -index 1 -real $gaps] 0
}
if {$level eq "boreray_dpc"} {
  set sides {
    launch_req_* west launch_grant_* west sload0_* west sload1_* west
    preload0_* north preload1_* north
    fill_req_* east fill_rsp_* east
    axi_* south ctrl_clk_out south clk south_west * south
  }
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} break
    }
    incr count
    set found [side_of $bterm]
    if {$side eq "south_west"} {
      set box [$bterm getBBox]
      set reach [microns [expr {max([$box xMin] - [$die xMin], [$box yMin] - [$die yMin])}]]
      if {$found ni {south west} || $reach > $corner_reach} {
        lappend wrong "$name [format %.1f $reach] um from the southwest corner"
      }
    } elseif {$found ne $side} {
      lappend wrong "$name on the $found edge, not $side"
    }
  }
  judge "pin sides" [expr {![llength $wrong]}] "[llength $wrong] of $count ports misplaced[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"
}

# Routing layers and the supply pins' layer in the flow's settings
set layer [dict get $target layer]
judge "routing layers" [expr {$max_layer eq $layer}] "signals end on $max_layer, target $layer"
judge "supply pin layer" [expr {$power_pin_layer eq $layer}] "supply pins on $power_pin_layer, target $layer"

# Threshold voltage mix
set slvt [expr {$logic_count ? 100.0 * $slvt_count / $logic_count : 0.0}]
judge "SLVT share" [expr {$slvt <= $slvt_limit}] [format "%d of %d cells, %.1f%%, at most %.0f%%" $slvt_count $logic_count $slvt $slvt_limit]

# Scan chains from the flow's list
set file [open $chain_list]
gets $file
set lengths {}
set listed {}
set last {}
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain - - - instance
  if {$chain eq ""} continue
  dict incr lengths $chain
  dict set listed $instance $chain
  dict set last $chain $instance
}
close $file
set longest [dict get $target chain]
set wanted_chains [dict get $target chains]
judge "chain count" [expr {[dict size $lengths] == $wanted_chains}] "[dict size $lengths] chains stitched, $wanted_chains in the design"
judge "chain limit setting" [expr {$scan_chain_limit <= $longest}] "the flow cuts chains at $scan_chain_limit flops, target $longest"
set over [dict filter $lengths script {chain count} { expr {$count > $longest} }]
set most [tcl::mathfunc::max 0 {*}[dict values $lengths]]
judge "chain lengths" [expr {![dict size $over]}] "longest $most flops, at most $longest; [dict size $over] chains over"
set scan_flops 0
set missing 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $listed [$inst getName]]} {
    incr missing
  }
}
judge "chain list" [expr {$missing == 0 && $scan_flops == [dict size $listed]}] "$scan_flops scan flops in the database, [dict size $listed] listed, $missing not listed"
set ends [dict filter $last value *stage1*]
judge "chain ends" [expr {![dict size $ends]}] "[dict size $ends] chains end on a synchronizer's first stage"

puts "FLOORPLAN CHECK [expr {$failures ? "FAIL, $failures items" : "PASS"}] for $level"
exit [expr {$failures != 0}]
