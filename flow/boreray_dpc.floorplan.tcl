# Top outline, partitions and pins
set db [ord::get_db]
set bank_master [$db findMaster dpc_bank]
set walker_master [$db findMaster dpc_walker]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set walker_width [expr {[$walker_master getWidth] / double($dbu)}]
set walker_height [expr {[$walker_master getHeight] / double($dbu)}]

# Height from the two bank rows, their channel and the strips; width from 2:1
set core_height [snap [expr {$south_strip + 2 * $bank_height + $channel + $north_strip}] [expr {2 * $row_height}]]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [snap [expr {2 * $die_height}] [expr {2 * $site_width}]]
set core_width [expr {$die_width - 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set core_left $core_margin
set core_bottom $core_margin
set east_strip [expr {$core_width - $west_strip - $walker_width - 2 * $channel - 2 * $bank_width}]
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, east strip [format %.1f $east_strip] um, north strip [format %.1f $north_strip] um"
if {$east_strip < 20.0} { error "floorplan: the east strip for the fill port is under 20 um" }
if {$west_strip - $macro_halo < 3.0} { error "floorplan: the west strip leaves under 3 um beside the walker's halo" }

# Banks in a 2 x 2 array: the upper row upright, the lower row mirrored, so that both rows face the middle
# channel with the lower half of the fill bus. The upper row's responses, request lanes and upper fill half
# face the north strip, the lower row's the south strip
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dpc_bank"} continue
  set inst
}]]
set bank_left [expr {$core_left + $west_strip + $walker_width + $channel}]
set lower_y [expr {$core_bottom + $south_strip}]
set upper_y [expr {$lower_y + $bank_height + $channel}]
foreach inst $banks column {0 1 0 1} y [list $lower_y $lower_y $upper_y $upper_y] orientation {MX MX R0 R0} {
  place_on_grid $inst [expr {$bank_left + $column * ($bank_width + $channel)}] $y $orientation
}

# Keep the top's logic out of the channels, which its wires need, but let repair buffers in
proc soft_blockage {x0 y0 x1 y1} {
  set box [odb::dbBlockage_create $::block [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
  $box setSoft
}
set bank_right [expr {$bank_left + 2 * $bank_width + $channel}]
set rows_top [expr {$upper_y + $bank_height}]
soft_blockage $bank_left [expr {$lower_y + $bank_height}] $bank_right $upper_y
soft_blockage [expr {$bank_left + $bank_width}] $lower_y [expr {$bank_left + $bank_width + $channel}] $rows_top
soft_blockage [expr {$bank_left - $channel}] $lower_y $bank_left $rows_top
soft_blockage $bank_right $lower_y [expr {$bank_right + $channel}] $rows_top

# Placement regions for cells whose best place the placer does not find. Each region takes the cells
# whose names match one of its patterns and none of its exceptions
proc place_region {name x0 y0 x1 y1 patterns {exceptions {}}} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$::block getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    set taken 0
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} { set taken 1; break }
    }
    foreach pattern $exceptions {
      if {[string match $pattern $inst_name]} { set taken 0; break }
    }
    if {$taken} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} { error "floorplan: region $name holds no cells" }
  puts "floorplan: region $name holds $count cells, [format %.1f [expr {$x1 - $x0}]] x [format %.1f [expr {$y1 - $y0}]] um at ([format %.1f $x0], [format %.1f $y0])"
}

# The fill port beside the east channel, at the height of the middle channel, where the fill bus
# enters the array. Left free, the placer put each bank's fill request stage beside its bank, so that
# the stage's long wire to the arbiter and the request register lay in the same cycle as the
# arbitration (118 ps short at global route). The stages' ready flops stay free, since each drives its
# own bank's ready pin
set channel_middle [expr {$lower_y + $bank_height + $channel / 2.0}]
place_region fill_port [expr {$bank_right + $channel}] [expr {$channel_middle - 50.0}] \
  [expr {$bank_right + $channel + 50.0}] [expr {$channel_middle + 50.0}] {u_fill_port/*} {*u_stage/in_ready*}

# Each bank's response stage keeps its ready flop beside the bank's resp_ready pin. The stage itself
# sits in the north strip by the crossbar, and a lower bank's ready flop there missed setup by 144 ps
# on the wire across both bank rows, with the bank's 133 ps of input setup; beside the pin, the long
# wire lies on the flop's input, whose logic is short
foreach inst $banks index {0 1 2 3} {
  set pin [[$inst findITerm resp_ready] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  if {$pin_y < $upper_y} {
    set y0 [expr {$pin_y - 8.0}]
    set y1 [expr {$pin_y - 1.0}]
  } else {
    set y0 [expr {$pin_y + 1.0}]
    set y1 [expr {$pin_y + 8.0}]
  }
  place_region response_ready_$index [expr {$pin_x - 4.0}] $y0 [expr {$pin_x + 4.0}] $y1 \
    [list "u_return_xbar/g_bank\\\[$index\\\].u_stage/in_ready*"]
}

# Each lower bank's responses cross both bank rows on M7, the one layer over the banks, between a
# driver in the south strip below the bank and a receiver in the north strip above the upper bank,
# with no repair buffer in between but the repair stage's repeaters on the slowest few. Repair
# buffers on these wires had to stand in a channel, so both buses ran up the channel between the bank
# columns to the response stages in the north strip and overflowed its north end and its crossing
# with the middle channel
set response_driver BUFx12f_ASAP7_75t_L
set response_receiver BUFx6f_ASAP7_75t_L
set response_wires {}
foreach inst [lrange $banks 0 1] {
  foreach iterm [$inst getITerms] {
    if {![string match resp_* [[$iterm getMTerm] getName]] || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    set driver [insert_buffer -buffer_cell $response_driver -net [[$iterm getNet] getName] \
      -buffer_name [$inst getName]_response_driver -net_name [$inst getName]_response]
    set driver [$block findInst [get_full_name $driver]]
    set wire [[$driver findITerm Y] getNet]
    set receiver [insert_buffer -buffer_cell $response_receiver -net [$wire getName] \
      -buffer_name [$inst getName]_response_receiver -net_name [$inst getName]_response]
    set receiver [$block findInst [get_full_name $receiver]]
    foreach buffer [list $driver $receiver] {
      $buffer setPlacementStatus UNPLACED
      $buffer setDoNotTouch 1
    }

    # Keep the wire over the banks, which the receiver's insertion made a net of its own between the
    # two, and leave the receiver's own loads to the repair. Held on the old net, the receivers' loads
    # could not be buffered, and every wire over the banks took a slew buffer in the channels
    set wire [[$driver findITerm Y] getNet]
    $wire setDoNotTouch 1
    lappend response_wires [list $inst [expr {$x / double($dbu)}] $driver $receiver]
  }
}

# Spread each bus over its bank's width once the taps stand: the drivers in rows 8 to 16 um below the
# lower bank and the receivers in rows 9 to 17 um above the upper bank, bit by bit in the order of the
# pins, fixed. Packed side by side over the 40 um of the pins, the wires' coupling took the slew at the
# receivers to 399 ps at sign-off against the limit of 320 ps. The rows right below the lower bank stay
# free for the repeaters of its fill and request pins
proc level_after_taps {} {
  global response_wires block dbu lower_y rows_top site_width row_height macro_halo
  set bands [list driver [list [expr {$lower_y - 16.0}] [expr {$lower_y - 8.0}]] \
    receiver [list [expr {$rows_top + 9.0}] [expr {$rows_top + 17.0}]]]
  foreach {role band} $bands {
    lassign $band band_y0 band_y1
    set rows {}
    foreach row [$block getRows] {
      set row_y [expr {[[$row getBBox] yMin] / double($dbu)}]
      if {$row_y >= $band_y0 && $row_y + $row_height <= $band_y1} {
        lappend rows [list $row_y [$row getOrient]]
      }
    }
    set rows [lsort -unique -real -index 0 $rows]
    if {[llength $rows] < 4} { error "floorplan: [llength $rows] rows for the response ${role}s" }
    set taken [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
      set box [$inst getBBox]
      dict lappend taken [format %.3f [expr {[$box yMin] / double($dbu)}]] \
        [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
    foreach bank [lsort -unique [lmap wire $response_wires { lindex $wire 0 }]] {
      set wires [lsort -real -index 1 [lsearch -all -inline -index 0 $response_wires $bank]]
      set box [$bank getBBox]
      set x0 [expr {[$box xMin] / double($dbu) + 3.0}]
      set pitch [expr {([$box xMax] - [$box xMin]) / double($dbu) - 6.0}]
      set pitch [expr {$pitch / ([llength $wires] - 1)}]
      set index 0
      foreach wire $wires {
        set cell [lindex $wire [expr {$role eq "driver" ? 2 : 3}]]
        set width [expr {[[$cell getMaster] getWidth] / double($dbu)}]
        lassign [lindex $rows [expr {$index % [llength $rows]}]] row_y orientation
        set key [format %.3f $row_y]
        set x [snap [expr {$x0 + $index * $pitch - $width / 2.0}] $site_width]
        set spans [expr {[dict exists $taken $key] ? [dict get $taken $key] : {}}]
        foreach span [lsort -real -index 0 $spans] {
          lassign $span span_x0 span_x1
          if {$x < $span_x1 && $x + $width > $span_x0} { set x [snap $span_x1 $site_width] }
        }
        dict lappend taken $key [list $x [expr {$x + $width}]]
        $cell setOrient $orientation
        $cell setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
        $cell setPlacementStatus FIRM
        incr index
      }
    }
  }
  puts "floorplan: [llength $response_wires] response drivers and receivers spread over the lower banks' widths"
}

# Walker by the west edge, above the clock and control corner, beside the launch and scalar load pins
set walker [lindex [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne "dpc_walker"} continue; set inst }] 0]
set walker_y [expr {$core_bottom + ($core_height - $walker_height) / 2.0}]
place_on_grid $walker [expr {$core_left + $west_strip}] $walker_y R0

# Pins: launch and scalar loads west, preload north, fill east, clock at the southwest corner, the rest south
set_io_pin_constraint -region left:20-[expr {$die_height - 20.0}] -pin_names [get_ports {launch_* sload0_* sload1_*}]
set_io_pin_constraint -region right:10-[expr {$die_height - 10.0}] -pin_names [get_ports {fill_*}]

# Spread the preload pins over both upper banks in nine slices: one data dword of each port a slice and
# the ports' other pins in the middle one. Left free, the pins packed into 90 um above the gap between
# the bank columns and drew the output registers into the corner where the global route overflowed.
set slice_left [expr {$bank_left + 10.0}]
set slice_width [expr {(2 * $bank_width + $channel - 20.0) / 9.0}]
for {set slice 0} {$slice < 9} {incr slice} {
  set pins {}
  if {$slice == 4} {
    foreach port {0 1} {
      lappend pins {*}[get_ports "preload${port}_mask* preload${port}_wave* preload${port}_sgpr* preload${port}_valid preload${port}_ready preload${port}_err"]
    }
  } else {
    set dword [expr {$slice < 4 ? $slice : $slice - 1}]
    foreach port {0 1} {
      for {set bit [expr {32 * $dword}]} {$bit < 32 * ($dword + 1)} {incr bit} {
        lappend pins [get_ports "preload${port}_data\\\[$bit\\\]"]
      }
    }
  }
  set left [expr {$slice_left + $slice * $slice_width}]
  set_io_pin_constraint -region top:[format %.2f $left]-[format %.2f [expr {$left + $slice_width}]] -pin_names $pins
}
set_io_pin_constraint -region bottom:3-6 -pin_names [get_ports clk]
set_io_pin_constraint -region bottom:8-[expr {$die_width - 10.0}] -pin_names [get_ports {axi_* ctrl_clk_out core_rst_n ctrl_rst_n test_mode scan_en scan_in* scan_out*}]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
