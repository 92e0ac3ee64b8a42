# Clock insertion and skew across the hierarchy
source [file join [file dirname [info script]] flat_design.tcl]

# Targets in ps. A partition's clock pin may be reached as late as the whole insertion less the latest
# insertion inside that partition on its own layout (flat check of commit 96c1b1a)
set inside_limit 260.0
set partition_insertion {dpc_bank 194.0 dpc_walker 143.0}
set total_limit 595.0
set control_limit 714.0
set skew_limit 100.0

# Take each clock pin midway between its early and late arrival
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || [string is alpha -strict $late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

set failures 0
proc judge {what value limit} {
  set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
  puts [format "CLOCK %-40s %7.1f ps  limit %5.1f  %s" $what $value $limit $verdict]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

# Group the registers by clock and by partition
set core_arrivals {}
set control_arrivals {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  set time [arrival $pin]
  if {$time eq ""} {
    incr unclocked
    continue
  }
  if {"ctrl_clk" in $clocks} {
    dict set control_arrivals $name $time
  } elseif {"core_clk" in $clocks} {
    dict set core_arrivals $name $time
  }
}
puts "clock_tree: [dict size $core_arrivals] core and [dict size $control_arrivals] control register clock pins, $unclocked without an arrival"
if {[dict size $core_arrivals] == 0 || [dict size $control_arrivals] == 0} {
  puts "clock_tree: no registers found on core_clk or ctrl_clk"
  exit 2
}

# Judge each partition pin against its budget and the tree inside it
foreach {instance level} $partitions {
  set entry [arrival [get_pins $instance/clk]]
  set inside {}
  dict for {name time} $core_arrivals {
    if {[string match $instance/* $name]} {
      lappend inside [expr {$time - $entry}]
    }
  }
  if {![llength $inside]} {
    puts "clock_tree: no register found inside $instance"
    incr failures
    continue
  }
  judge "clk to $instance/clk" $entry [expr {$total_limit - [dict get $partition_insertion $level]}]
  judge "inside $instance, latest of [llength $inside]" [tcl::mathfunc::max {*}$inside] $inside_limit
}

# Judge the whole insertion and the flat skew
set core_times [dict values $core_arrivals]
set control_times [dict values $control_arrivals]
judge "clk to core registers, latest" [tcl::mathfunc::max {*}$core_times] $total_limit
judge "clk to control registers, latest" [tcl::mathfunc::max {*}$control_times] $control_limit
judge "core_clk skew, flat" [expr {[tcl::mathfunc::max {*}$core_times] - [tcl::mathfunc::min {*}$core_times]}] $skew_limit
judge "ctrl_clk skew" [expr {[tcl::mathfunc::max {*}$control_times] - [tcl::mathfunc::min {*}$control_times]}] $skew_limit

# Show the memories' clock pins, which no target covers
set memory_times {}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    set time [arrival $pin]
    if {$time ne ""} {
      lappend memory_times $time
    }
  }
}
if {[llength $memory_times]} {
  puts [format "clock_tree: memory clock pins arrive from %.1f to %.1f ps" [tcl::mathfunc::min {*}$memory_times] [tcl::mathfunc::max {*}$memory_times]]
}

puts "CLOCK TREE [expr {$failures ? "FAIL" : "PASS"}] at $corner"
exit [expr {$failures != 0}]
