# Top settings
set design boreray_dpc
set macro_masters {}
set block_masters {dpc_bank dpc_walker}
set block_lefs [lmap block $block_masters { format build/%s/views/%s.lef $block $block }]
set block_libs [lmap block $block_masters { format build/%s/views/%s_%%s.lib $block $block }]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Bar SLVT at the top but for the clock tree's three buffers, because repair otherwise swaps a third of
# the top's cells to it. The partitions keep theirs. The clock balance puts in its BUFx2 pads over
# the bar, with a warning each.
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
# Rows between the west edge and the walker for the launch ports' buffers. With the walker against
# the edge, those buffers stood beyond its corner, 30 um from both the port and the walker's pin, and
# flat timing missed the launch request ready output by 8 ps
set west_strip 5.2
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

# Join the partitions' pins to the straps that cross them: the banks' M6 to M7, the walker's M5 to M6.
# The top's M5 and M6 straps end a halo short of the banks, since at the edge the M5 straps' ends broke
# the spacing to the wires into the lower banks' pins
proc level_macro_grids {} {
  define_pdn_grid -name banks -voltage_domains CORE -macro -cells dpc_bank -halo [lrepeat 4 $::macro_halo]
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
set power_recovery 0
# Ports take 15 ps: their budgets count from the register nearest the mean clock arrival, and which
# register that is moves with the wires, so a fill response input that read +9.4 ps after the repair
# read -0.9 ps at sign-off (run 12 of the power and area recovery)
set hold_margin 5
set port_hold_margin 15
# Inputs take 6 ps more. Flat timing counts them from the mean clock arrival over all three levels,
# which fell 4.2 ps earlier than the top's own reference at fill_rsp_data[347], so that hold there
# read +3.6 ps at the top's sign-off and -0.6 ps flat (make signoff at commit 03dedcd)
set input_hold_extra 6
# The control clock's ports, its forwarded clock and the resets keep their own constraints in the
# repair, and so does launch_grant_ready, whose window has no room for a hold pad: at 15 ps a pad in
# front of its port buffer took setup at the walker's pin to -8.0 ps
set ports_without_margin {axi_* ctrl_clk_out core_rst_n ctrl_rst_n launch_grant_ready}

# Delay cells pad hold, though the rest of the flow bars the smallest drives
set hold_buffer_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Clock balance: the top's trunk ends in taps for its own registers and in a buffer at each
# partition's clock pin. Each tap counts with its registers' mean arrival, each pin with its arrival
# and the middle of its partition's own insertion at the slow corner, from the partition's timing
# view. Every group short of the latest is padded before its tap or pin buffer, by about 22 ps a buffer
# at the slow corner, until it lies close to the latest. The pads are of the tree's own threshold
# voltage, so that the groups stay together at the fast corner: delay buffers of regular threshold,
# about 25 ps each at the slow corner, left them up to 70 ps apart there
set delay_buffer BUFx4_ASAP7_75t_SL
set delay_step 22.0

# Pad with up to three smaller buffers of the same threshold voltage beside the larger ones, taken at
# 17 ps each, so that a group is left at most 8.5 ps short of its aim instead of 11. The walker's
# launch grant ready input leaves it a window of about 20 ps, and whole steps alone left it 11 ps short
set fine_buffer BUFx2_ASAP7_75t_SL
set fine_step 17.0
proc pad_counts {short} {
  global delay_step fine_step
  set best [list 0 0 [expr {abs($short)}]]
  for {set fine 0} {$fine <= 3} {incr fine} {
    set coarse [expr {max(0, round(($short - $fine * $fine_step) / $delay_step))}]
    set error [expr {abs($short - $coarse * $delay_step - $fine * $fine_step)}]
    if {$error < [lindex $best 2]} { set best [list $coarse $fine $error] }
  }
  lrange $best 0 1
}

# Clock a partition later than the rest, in ps. The walker takes its launch grant ready input with
# 276 ps of setup inside it and a short path to a register as well, so that input has a window of
# about 20 ps between setup at SS and hold at FF in flat timing. With the port buffers beside the
# walker's pins, flat timing gave it -11.6 ps of setup and +19 ps of hold behind a regular threshold
# port buffer of 43 ps at a lag of 9 ps, and -7.3 and +17 ps at a lag of 27 ps, where hold repair
# had put 27 ps in front of it. The walker is therefore aimed 14 ps behind, with its port buffer
# fixed below, and landed 7 ps behind with +5.7 ps of setup and +17 ps of hold. Bank 3 takes the
# request lanes from the west column at its north edge, about 350 um away; its inputs missed by
# 45 ps at sign-off with 25 ps left on its outputs
set clock_offsets {u_walker 14.0 u_bank3 20.0}

proc clock_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc view_insertion {master} {
  set view [open [format [lindex $::block_libs [lsearch $::block_masters $master]] ss]]
  set text [read $view]
  close $view
  foreach type {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $type]
    if {![regexp $pattern $text -> value($type)]} {
      error "cts: no $type clock tree path in the view of $master"
    }
  }
  expr {($value(min) + $value(max)) / 2.0}
}

proc pad_clock {head cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$head getLocation] x y
  set net [[$head findITerm A] getNet]
  insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [get_pins [$head getName]/A] \
    -location [list [expr {$x / double($dbu) + 1.0}] [expr {$y / double($dbu)}]] -buffer_name clock_delay \
    -net_name clock_delay
  [[$head findITerm A] getNet] setSigType CLOCK
}

proc level_clock_balance {estimate} {
  global delay_buffer fine_buffer block_masters clock_offsets
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^clock_tap_} [$inst getName]]} {
      dict set groups [$inst getName] [list $inst [clock_sinks [[$inst findITerm Y] getNet]] 0.0]
    } elseif {[regexp {^clock_gate_} [$inst getName]]} {
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} { set gate [$iterm getInst] }
      }
      dict set groups [$inst getName] [list $inst [clock_sinks [[$gate findITerm GCLK] getNet]] 0.0]
    } elseif {[lsearch $block_masters $master] >= 0} {
      set head [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
      dict set groups [$inst getName] [list $head [list [$inst getName]/clk] [view_insertion $master]]
    }
  }
  set aim ""
  for {set round 1} {$round <= 12} {incr round} {
    if {$estimate ne "extracted"} {
      estimate_parasitics -$estimate
    }
    set times [dict create]
    dict for {name group} $groups {
      lassign $group head pins insertion
      set total 0.0
      foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
      }
      set offset [expr {[dict exists $clock_offsets $name] ? [dict get $clock_offsets $name] : 0.0}]
      dict set times $name [expr {$total / [llength $pins] + $insertion - $offset}]
    }
    if {$aim eq ""} {
      set aim [tcl::mathfunc::max {*}[dict values $times]]
    }
    puts "clock: round $round, aim [format %.1f $aim] ps, [join [lmap {name time} [lsort -stride 2 -real -index 1 $times] { format "%s %.1f" $name $time }] {, }]"
    set padded 0
    dict for {name time} $times {
      set short [expr {$aim - $time}]
      set head [lindex [dict get $groups $name] 0]
      lassign [pad_counts $short] count fine
      for {set index 0} {$index < $count} {incr index} {
        pad_clock $head $delay_buffer
      }
      for {set index 0} {$index < $fine} {incr index} {
        pad_clock $head $fine_buffer
      }
      if {$count + $fine} { incr padded }
    }
    if {!$padded} break
  }
}

# Give the walker's launch grant ready input a low threshold port buffer and keep it, since its
# window between setup and hold is narrow and the regular threshold buffer alone took 43 ps of it
proc level_after_port_buffers {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm launch_grant_ready] getNet]
  set loads [expr {$net eq "NULL" ? {} : [$net getITerms]}]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "resize: launch_grant_ready meets [llength $loads] cells, not one port buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  replace_cell [get_cells [$buffer getName]] BUFx4f_ASAP7_75t_L
  $buffer setDoNotTouch 1
  puts "resize: [$buffer getName] on launch_grant_ready is BUFx4f_ASAP7_75t_L, kept"
}
