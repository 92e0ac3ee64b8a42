# Bank outline, macros and pins

# Size the core at 3:2 from the netlist, and never below what the macros and their channels take
set least_width [expr {2 * 33.25 + 2 * 6.08 + 8.36 + 4 * $macro_channel}]
set least_height [expr {46.8 + 28.0 + $macro_channel + 2.0}]
outline $least_width $least_height

# Data macros against the west and east edges, flush north, pins facing the centre
lassign [macro_instances fakeram7_64x256] data_west data_east
set data_width [expr {[[$data_west getMaster] getWidth] / double($dbu)}]
set data_height [expr {[[$data_west getMaster] getHeight] / double($dbu)}]
set data_y [expr {$core_top - $data_height - 0.048}]
place_on_grid $data_west $core_left $data_y R180
place_on_grid $data_east [expr {$core_right - $data_width}] $data_y MX

# Tags beside the data macros' address pins, one channel in from each, pins facing the centre
lassign [macro_instances fakeram_32x46] tag_west tag_east
set tag_width [expr {[[$tag_west getMaster] getWidth] / double($dbu)}]
set tag_height [expr {[[$tag_west getMaster] getHeight] / double($dbu)}]
set tag_y [snap [expr {$data_y - $tag_height / 2.0}] 0.048]
place_on_grid $tag_west [snap [expr {$core_left + $data_width + $macro_channel}] $site_width] $tag_y MY
place_on_grid $tag_east [snap [expr {$core_right - $data_width - $macro_channel - $tag_width}] $site_width] $tag_y R0

# Check bits in the middle, below the data line, pins facing west towards the tag compare
set check [lindex [macro_instances fakeregfile_64x64] 0]
set check_width [expr {[[$check getMaster] getWidth] / double($dbu)}]
set check_height [expr {[[$check getMaster] getHeight] / double($dbu)}]
set check_x [snap [expr {($core_left + $core_right - $check_width) / 2.0}] $site_width]
set check_y [snap [expr {$data_y - $check_height - $macro_channel}] 0.048]
place_on_grid $check $check_x $check_y R0

# Keep room for the late change beside the data macros' chip selects. The global placer thins the area out
# under a partial blockage, which the placement stage removes again before legalization, because taps lie under it.
foreach side {west east} {
  if {$side eq "west"} {
    set x0 [expr {$core_left + $data_width + $macro_halo}]
  } else {
    set x0 [expr {$core_right - $data_width - $macro_halo - $eco_room_width}]
  }
  set y0 [expr {$data_y - $eco_room_height}]
  set room [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x0 + $eco_room_width) * $dbu)}] [expr {round(($y0 + $eco_room_height) * $dbu)}]]
  $room setMaxDensity $eco_room_density
}

# Pins. Both bank rows face the top's middle channel with their south edges, which take the lower half
# of the fill bus, so that one run of it serves all four banks. The north edge, which faces the top's
# north strip or, mirrored, its south strip, takes the responses, the request lanes and the upper half
# of the fill bus. Fill requests, maintenance, events, completions, clock, reset and test stay west,
# below the west data macro, and reach the top's strips through the upright channels.
set fill_lower {}
set fill_upper {}
foreach port [get_ports fill_data*] {
  regexp {\[(\d+)\]} [get_name $port] -> index
  lappend [expr {$index < 256 ? "fill_lower" : "fill_upper"}] $port
}
set west_top [expr {$data_y - 2.0}]

# Keep the bus pins 8 um from the corners, where the top's channels cross and its wires turn
set corner_keepout 8.0
set_io_pin_constraint -region left:2-$west_top -pin_names [get_ports {clk rst_n test_mode scan_en scan_in* scan_out* done_* fill_req_* inv_* inject_* event_*}]
set_io_pin_constraint -region top:$corner_keepout-[expr {$die_width - $corner_keepout}] -pin_names [concat [get_ports {resp_* req_*}] $fill_upper]
set_io_pin_constraint -region bottom:$corner_keepout-[expr {$die_width - $corner_keepout}] -pin_names [concat [get_ports {fill_valid fill_ready fill_mshr* fill_err}] $fill_lower]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
