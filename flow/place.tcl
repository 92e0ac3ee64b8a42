# Global placement and scan stitch stage
source flow/setup.tcl
open_stage 04_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
global_placement -timing_driven -routability_driven -skip_io -density $place_density

# Take the chains that the RTL leaves open: a scan input that drives nothing and its tied scan output
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]]} continue
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$out eq "NULL"} { error "scan: scan_in\[$index\] has no scan_out" }
  lappend chains $index
}
set chains [lsort -integer $chains]
if {![llength $chains]} { error "scan: no free scan ports" }

# Collect the level's own scan flops
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set si [[$inst findITerm SI] getNet]
  if {$si ne "NULL"} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set count [llength $flops]
set per_chain [expr {($count + [llength $chains] - 1) / [llength $chains]}]
if {$per_chain > $scan_chain_limit} {
  puts "scan: FAIL $count flops need $per_chain a chain, over the limit of $scan_chain_limit, so the chains are stitched over it"
}

# Order the flops as a snake over bands as wide as one chain's share of the die
set die [$block getDieArea]
set bands [llength $chains]
set band_height [expr {double([$die dy]) / $bands}]
set ordered {}
for {set band 0} {$band < $bands} {incr band} {
  set members {}
  foreach flop $flops {
    lassign $flop inst x y
    if {min(int(($y - [$die yMin]) / $band_height), $bands - 1) == $band} { lappend members $flop }
  }
  set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
  lappend ordered {*}[lsort -integer -index 1 $direction $members]
}

# Cut the order into chains, never ending one on a synchronizer's first stage
set chain_file [open $build/scan_chains.tsv w]
puts $chain_file "chain\tscan_in\tscan_out\tposition\tinstance"
set start 0
foreach index $chains {
  set members [lrange $ordered $start [expr {$start + $per_chain - 1}]]
  incr start $per_chain
  if {![llength $members]} { error "scan: chain $index is empty" }
  if {[llength $members] > 1 && [regexp {stage1} [[lindex $members end 0] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]

  # Start at the scan input
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $previous
  }
  set position 0
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
    puts $chain_file "$index\tscan_in\[$index\]\tscan_out\[$index\]\t$position\t[$inst getName]"
    incr position
  }

  # End at the scan output, dropping the tie that held it low
  set tied [$out_port getNet]
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
    }
    $out_port disconnect
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} { odb::dbNet_destroy $tied }
  }
  $out_port connect $previous
}
close $chain_file
puts "scan: $count flops in [llength $chains] chains of at most $per_chain"

# Place again with the chains joined
global_placement -timing_driven -routability_driven -skip_io -incremental -density $place_density
report_stage 05_place

# Drop the partial blockages of the floorplan, which legalization would take for hard ones
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

write_db $build/05_place.odb
write_def $build/05_place.def
