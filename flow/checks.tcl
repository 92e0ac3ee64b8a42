# Placement checks for continuous integration
source flow/setup.tcl
read_db $build/05_place.odb
set_wire_values
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
  puts "checks: FAIL $text"
  incr ::failures
}

# Every endpoint and port constrained
check_setup -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks > $build/reports/checks.setup.txt
set setup_file [open $build/reports/checks.setup.txt]
set setup_text [read $setup_file]
close $setup_file
if {[regexp -line {^Warning: There (are|is) } $setup_text]} { fail "constraints leave paths open, see reports/checks.setup.txt" }

# Macros inside the core, on the grid, fixed and apart
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {[$box xMin] % 4 || [$box yMin] % 4} { fail "macro $name is off the manufacturing grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
  if {[$inst getOrient] ni {R0 R180 MX MY}} { fail "macro $name is turned to [$inst getOrient]" }
  foreach other $boxes {
    lassign $other other_name lx ly ux uy
    if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} { fail "macros $name and $other_name overlap" }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every supply pin on its net; the power grid stage has checked that each grid is in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open" }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getSWires]]} { fail "supply $name has no grid" }
}

# Every scan flop on a chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    fail "scan flop [$inst getName] is on no chain"
  }
}

# SLVT at most 32% of the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} continue
  incr cells
  if {$vt eq "SL"} { incr slvt }
}
if {$cells && 100.0 * $slvt / $cells > 32.0} { fail "SLVT cells are [format %.1f [expr {100.0 * $slvt / $cells}]]% of the cells, over 32%" }

# Chains within their limit
set chain_file [open $build/scan_chains.tsv]
gets $chain_file
set lengths [dict create]
while {[gets $chain_file line] >= 0} {
  dict incr lengths [lindex [split $line \t] 0]
}
close $chain_file
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]] && [$bterm getNet] eq "NULL"} { fail "[$bterm getName] is driven by no chain" }
}
dict for {chain length} $lengths {
  if {$length > $scan_chain_limit} { fail "scan chain $chain holds $length flops, over $scan_chain_limit" }
}

if {$failures} { error "checks: $failures failures" }
puts "checks: placement, constraints, macros, supplies and chains pass"
