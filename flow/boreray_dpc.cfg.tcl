# Top settings
set design boreray_dpc
set macro_masters {}
set block_masters {dpc_bank dpc_walker}
set block_lefs [lmap block $block_masters { format build/%s/views/%s.lef $block $block }]
set block_libs [lmap block $block_masters { format build/%s/views/%s_%%s.lib $block $block }]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Bar SLVT at the top but for the clock tree's three buffers, because repair otherwise swaps a third of
# the top's cells to it. The partitions keep theirs.
foreach initial {A C D F H I M N O S T X} {
  lappend dont_use_cells ${initial}*_ASAP7_75t_SL
}
foreach drive {2 3 4f 5 6f 10 12f 16f 24} {
  lappend dont_use_cells BUFx${drive}_ASAP7_75t_SL
}

# Floorplan: 2:1, channels between partitions under 12 um after the partitions snap to the tracks,
# strips for the top's own logic
set core_margin 2.16
set channel 11.9
set north_strip 40.0
set south_strip 24.0
set macro_halo 1.0

# Routing and pins
set min_layer M2
set max_layer M7
set clock_min_layer M4
set pin_hor_layer M6
set pin_ver_layer M7
set power_pin_layer M7

# Placement
set place_density 0.50
set tap_distance 25

# Scan: one chain for each scan port that the RTL leaves free
set scan_chain_limit 250

# Clock tree in SLVT buffers, which keep the insertion within its budget
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set macro_clock_buffer BUFx4_ASAP7_75t_SL
set clock_max_skew 30

# Power grid: rails and M5/M6 straps in the top's own areas and over the walker, M7 straps over
# everything. The sign-off drop analysis feeds a partition's current into each of its pin stripes at
# the partition's centre line, so the distance from that line to the nearest crossing sets the top's
# drop. Each M7 pair (ground strap, then power strap) is laid through the first bank's centre, which
# the second column's centre misses by 0.24 um, and an M6 pair through the walker's centre line. The
# M7 pairs stand 5.4 um apart, since the M7 maximum width of 640 nm rules out wider straps
set power_straps {
  {M5 0.12 0.072 5.4 0.300}
  {M6 0.288 0.096 5.4 0.513}
  {M7 0.544 0.192 5.4 1.0}
}
proc level_power_straps {} {
  global power_straps
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set bank_box [[lindex [macro_instances dpc_bank] 0] getBBox]
  set walker_box [[lindex [macro_instances dpc_walker] 0] getBBox]
  set centres [dict create \
    M7 [expr {([$bank_box xMin] + [$bank_box xMax] - 2 * [$core xMin]) / 2.0 / $dbu}] \
    M6 [expr {([$walker_box yMin] + [$walker_box yMax] - 2 * [$core yMin]) / 2.0 / $dbu}]]
  set straps {}
  foreach strap $power_straps {
    lassign $strap layer width spacing pitch offset
    if {[dict exists $centres $layer]} {
      # Place the first strap's centre half a width and half a spacing short of the line
      set pair_half [expr {($width + $spacing) / 2.0}]
      set offset [expr {fmod([dict get $centres $layer] - $pair_half, $pitch)}]
      set offset [expr {round($offset * 1000.0) / 1000.0}]
      puts "pdn: $layer pairs on a $pitch um grid through the line [format %.3f [dict get $centres $layer]] um into the core, offset $offset um"
    }
    lappend straps [list $layer $width $spacing $pitch $offset]
  }
  return $straps
}
set power_connects {
  {M2 M5}
  {M5 M6}
  {M6 M7 -cut_pitch {0.34 0.08}}
}

# Join the partitions' pins to the straps that cross them: the banks' M6 to M7, the walker's M5 to M6
proc level_macro_grids {} {
  define_pdn_grid -name banks -voltage_domains CORE -macro -cells dpc_bank
  add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}
  define_pdn_grid -name walker -voltage_domains CORE -macro -cells dpc_walker
  add_pdn_connect -grid walker -layers {M5 M6}
}

# Power of each partition for the static drop, in watts, from its own finished run
set block_power {}
foreach block $block_masters {
  set power_file [open build/$block/reports/10_finish.power.txt]
  regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [read $power_file] -> watts
  close $power_file
  dict set block_power $block $watts
}

# Repair margins
set setup_margin 10
set hold_margin 5
