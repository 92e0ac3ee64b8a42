# Setup slack at the slow corner and hold slack at the fast corner of every timed endpoint of one
# level, on one view of its wires, for the correlation of the flow's views with sign-off's extraction.
#
# Views (ENDPOINT_VIEW):
#   placement   the flow's estimate from placement, as at the clock tree stage
#   grt         the flow's estimate from the global routes, as at the global route stage
#   rcx         the flow's own extraction of the routed wires, as after routing
#   spef        sign-off's extraction, its SS.spef and FF.spef from ENDPOINT_SPEF_DIR
# Every view reads the same database and the level's flow constraints with propagated clocks, so that
# only the wires' view differs. Each line: check, class, slack in ps, startpoint, endpoint. The class:
#   shift       ends at a scan flop's scan input
#   sram        starts or ends at a memory or partition pin
#   port out    ends at an output port
#   scan enable starts at the scan enable or test mode port, which sign-off holds by case analysis
#   port in     starts at another input port
#   internal    the rest, register to register
# An endpoint whose slack can't be read stops the script.
#
# Environment: LEVEL, BUILD_DIR and PLATFORM_DIR as for a stage; ENDPOINT_STAGE, the database's stage
# name in BUILD_DIR; ENDPOINT_VIEW; ENDPOINT_SPEF_DIR for the spef view; ENDPOINT_OUT, the table.

foreach name {LEVEL BUILD_DIR PLATFORM_DIR ENDPOINT_STAGE ENDPOINT_VIEW ENDPOINT_OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "endpoint_slack: $name is not set"
    exit 2
  }
}
source flow/setup.tcl
set ::clock_tree_built 1
open_stage $::env(ENDPOINT_STAGE)
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

set view $::env(ENDPOINT_VIEW)
switch -- $view {
  placement {
    estimate_parasitics -placement
  }
  grt {
    source flow/$level.grt.tcl
    foreach adjustment $route_adjustments {
      set_global_routing_layer_adjustment {*}$adjustment
    }
    global_route -congestion_iterations 100 -allow_congestion
    estimate_parasitics -global_routing
  }
  rcx {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  }
  spef {
    set dir $::env(ENDPOINT_SPEF_DIR)
    foreach {corner tag} {slow SS fast FF} {
      if {![file exists $dir/$tag.spef]} {
        puts stderr "endpoint_slack: no $dir/$tag.spef"
        exit 1
      }
      read_spef -corner $corner $dir/$tag.spef
    }
  }
  default {
    puts stderr "endpoint_slack: unknown view $view"
    exit 2
  }
}

proc is_port {pin} {
  return [expr {[string first / $pin] < 0}]
}
proc on_macro {pin} {
  if {[is_port $pin]} { return 0 }
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}
proc path_class {start end} {
  if {[regexp {/SI$} $end]} { return shift }
  if {[on_macro $start] || [on_macro $end]} { return sram }
  if {[is_port $end]} { return "port out" }
  if {$start in {scan_en test_mode}} { return "scan enable" }
  if {[is_port $start]} { return "port in" }
  return internal
}

set out [open $::env(ENDPOINT_OUT) w]
set count 0
foreach {check corner} {setup slow hold fast} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  foreach end [sta::find_timing_paths -path_delay $side -corner [sta::find_corner $corner] \
                 -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      puts stderr "endpoint_slack: no slack at $finish"
      exit 1
    }
    puts $out [join [list $check [path_class $start $finish] [format %.2f $slack] $start $finish] \t]
    incr count
  }
}
close $out
puts "endpoint_slack: $count endpoints of view $view in $::env(ENDPOINT_OUT)"
