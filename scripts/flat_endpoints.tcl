# Hold slack at every timed endpoint of the flat top, or of one partition alone, in one mode at one
# corner, for the comparison of a partition's own hold with the hold that its paths have in the flat
# top. Each line: class, slack in ps, startpoint, endpoint. A partition's endpoints in the flat top
# carry the instance name of the partition.
#
# Environment: FLAT_MODE, FLAT_CORNER and SIGNOFF_OUT as for the flat timing check; FLAT_LEVEL,
# boreray_dpc for the flat top or a partition's name for that partition alone; ENDPOINT_OUT, the table.
set flat_level $::env(FLAT_LEVEL)
if {$flat_level eq "boreray_dpc"} {
  source [file join [file dirname [info script]] flat_design.tcl]
} else {
  set corner $::env(FLAT_CORNER)
  set mode $::env(FLAT_MODE)
  set signoff_out $::env(SIGNOFF_OUT)
  set kit $::env(FLOW_HOME)/platforms/asap7/lib
  foreach flavour {RVT LVT SLVT} {
    foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty $kit/NLDM/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_${date}
    }
  }
  set memories {fakeram_32x46 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}
  foreach memory $memories {
    read_liberty $kit/NLDM/$memory.lib
  }
  read_verilog $signoff_out/$flat_level/layout/final.v
  link_design $flat_level
  set path $signoff_out/$flat_level/parasitics/$corner.spef
  set divider [lindex [exec grep -m1 DIVIDER $path] 1]
  set switch [expr {[llength [info commands sta::set_path_divider]] && $divider ne "/"}]
  if {$switch} { sta::set_path_divider $divider }
  read_spef $path
  if {$switch} { sta::set_path_divider / }
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
  set ::clock_tree_built 1
  source constraints/$flat_level.$mode.sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}

proc is_port {pin} {
  return [expr {[string first / $pin] < 0}]
}
set out [open $::env(ENDPOINT_OUT) w]
set count 0
foreach end [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
               -unique_paths_to_endpoint] {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  if {![string is double -strict $slack]} {
    puts stderr "flat_endpoints: no slack at $finish"
    exit 1
  }
  puts $out [join [list [format %.2f $slack] $start $finish] \t]
  incr count
}
close $out
puts "flat_endpoints: $count endpoints of $flat_level, $::env(FLAT_MODE) at $::env(FLAT_CORNER), in $::env(ENDPOINT_OUT)"
