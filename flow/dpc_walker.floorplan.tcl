# Walker outline, macros and pins

# Size the core square from the netlist, and never below what the two register files and a channel take
set least_width [expr {2 * 8.36 + 2 * $macro_channel + 20.0}]
set least_height [expr {33.6 + 2 * $macro_channel}]
outline $least_width $least_height

# Register files 1.35 um below the north edge, pins facing the centre. The gap keeps a channel for
# wires that cross over the register files, which block every horizontal layer of the walker: wave records by the launch side, the preload map by the banks' side
set records [lindex [macro_instances fakeregfile_64x64] 0]
set map [lindex [macro_instances fakeregfile_128x64] 0]
set records_height [expr {[[$records getMaster] getHeight] / double($dbu)}]
set map_width [expr {[[$map getMaster] getWidth] / double($dbu)}]
set map_height [expr {[[$map getMaster] getHeight] / double($dbu)}]
set third [expr {$core_width / 3.0}]
place_on_grid $records [snap [expr {$core_left + $third - 8.36}] $site_width] [expr {$core_top - $records_height - 1.35}] MY
place_on_grid $map [snap [expr {$core_right - $third}] $site_width] [expr {$core_top - $map_height - 1.35}] R0

# Pins: launch west, bank lane, responses and completions east, clock, reset and test south
set_io_pin_constraint -region left:2-[expr {$die_height - 2.0}] -pin_names [get_ports {launch_*}]
set_io_pin_constraint -region right:2-[expr {$die_height - 2.0}] -pin_names [get_ports {req_* resp_* done_* preload_ack_*}]
set_io_pin_constraint -region bottom:2-[expr {$die_width - 2.0}] -pin_names [get_ports {clk rst_n test_mode scan_en scan_in* scan_out*}]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
