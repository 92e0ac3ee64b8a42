# Cells that the layout added to a level, by kind, and its hold buffers by the class of the path
# that they pad.
#
# A cell's kind comes from the prefix that the stage which inserted it gives its name; a cell whose
# name has none of these prefixes came from synthesis. Each hold buffer lies on a chain of hold
# buffers from a driver to one or more loads; the chain's class is that of its first load which is
# not a hold buffer:
#   shift       the scan input of a scan flop (a scan-shift hop, shift mode)
#   sram        a pin of a memory macro or of a partition
#   port out    an output port, or the output buffer before it
#   scan enable any other load, where the chain's driver is the scan enable or test mode port, through
#               buffers and inverters only
#   port in     any other load, where the chain's driver is another input port, through buffers and
#               inverters only
#   internal    any other load: a register's data, enable or scan enable pin, or a clock gate
# A name that matches no kind, or a hold chain without a load, is an error: the script stops rather
# than count it anywhere.
#
# Environment: CELLS_DB, the database; CELLS_OUT, the table to write.

foreach name {CELLS_DB CELLS_OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "layout_cells: $name is not set"
    exit 2
  }
}
read_db $::env(CELLS_DB)
set block [ord::get_db_block]

# Kinds in the order that a name is tried
set kinds {
  hold          {^hold[0-9]}
  clock         {^(clkbuf_|clkload|macro_clock_buffer_|clock_delay|clock_trunk_|clock_pin_|clock_tap_|clock_gate_control)}
  port          {^(input|output)[0-9]}
  slew          {^(load_slew|wire[0-9]|max_length|max_cap|fanout[0-9])}
  setup         {^(rebuffer|split[0-9]|remap|clone|gate_clone|sizeup)}
  repeater      {^(repeater|response_repeater|resp_rep)}
  tie           {^(tie|TIE)}
  physical      {^(PHY_EDGE|TAP_|FILLER|DECAP|eco_spare)}
}
set counts [dict create]
set other {}
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$inst getName]
  set kind synthesis
  foreach {candidate pattern} $kinds {
    if {[regexp $pattern $name]} {
      set kind $candidate
      break
    }
  }
  if {$kind eq "synthesis" && [regexp {^[a-z][a-z_]*[0-9]+$} $name]} {
    lappend other $name
  }
  if {$kind eq "physical"} continue
  dict incr counts $kind
  if {$kind eq "hold"} {
    lappend hold_cells $inst
  }
}
if {[llength $other]} {
  puts stderr "layout_cells: [llength $other] cells with an inserted name of no known kind, such as [lrange $other 0 4]"
  exit 1
}

proc is_hold {inst} {
  return [regexp {^hold[0-9]} [$inst getName]]
}

# The driver of a net: an instance terminal, a port, or nothing
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list bterm $bterm] }
  }
  return {none {}}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Class of the chain through one hold buffer
proc chain_class {inst} {
  # Back to the chain's driver
  set root $inst
  set guard 0
  while {1} {
    set net [input_net $root]
    if {$net eq "NULL"} { return "" }
    lassign [net_driver $net] type object
    if {$type eq "iterm" && [is_hold [$object getInst]] && [incr guard] < 1000} {
      set root [$object getInst]
      continue
    }
    break
  }
  # Further back through buffers and inverters only, to an input port if there is one
  set guard 0
  while {$type eq "iterm" && [regexp {^(BUF|INV|HB)} [[[$object getInst] getMaster] getName]] && [incr guard] < 100} {
    set net [input_net [$object getInst]]
    if {$net eq "NULL"} break
    lassign [net_driver $net] type object
  }
  set from_port [expr {$type eq "bterm"}]
  set from_test 0
  if {$from_port} {
    set from_test [expr {[$object getName] in {scan_en test_mode}}]
  }

  # Forward to the first loads that are not hold buffers
  set queue [list $inst]
  set loads {}
  set guard 0
  while {[llength $queue] && [incr guard] < 10000} {
    set queue [lassign $queue current]
    set net [output_net $current]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      lappend loads [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend queue $load
      } else {
        lappend loads [list pin $iterm]
      }
    }
  }
  if {![llength $loads]} { return "" }
  set classes {}
  foreach load $loads {
    lassign $load type object
    if {$type eq "port"} {
      lappend classes "port out"
      continue
    }
    set load_inst [$object getInst]
    set master [$load_inst getMaster]
    if {[$master isBlock]} {
      lappend classes sram
    } elseif {[regexp {^output[0-9]} [$load_inst getName]]} {
      lappend classes "port out"
    } elseif {[string match SDF* [$master getName]] && [[$object getMTerm] getName] eq "SI"} {
      lappend classes shift
    } elseif {$from_test} {
      lappend classes "scan enable"
    } elseif {$from_port} {
      lappend classes "port in"
    } else {
      lappend classes internal
    }
  }
  # A chain that reaches several classes counts once, in the first of this order
  foreach class {{port out} {scan enable} {port in} sram internal shift} {
    if {[lsearch -exact $classes $class] >= 0} { return $class }
  }
}

set classes [dict create shift 0 internal 0 {scan enable} 0 {port in} 0 {port out} 0 sram 0]
set lost 0
foreach inst $hold_cells {
  set class [chain_class $inst]
  if {$class eq ""} {
    incr lost
    continue
  }
  dict incr classes $class
}
if {$lost} {
  puts stderr "layout_cells: $lost hold buffers with no load or no input"
  exit 1
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set out [open $::env(CELLS_OUT) w]
puts $out "database\t$::env(CELLS_DB)"
puts $out "cells\t$total"
foreach kind {synthesis clock port slew setup repeater tie hold} {
  puts $out "kind $kind\t[expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]"
}
foreach class {shift internal {scan enable} {port in} {port out} sram} {
  puts $out "hold $class\t[dict get $classes $class]"
}
close $out
puts "layout_cells: [llength $hold_cells] hold buffers of $total cells, in $::env(CELLS_OUT)"
