# Scan flop swap stage
source flow/setup.tcl
open_stage 03_pdn
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan: no scan_en net" }

# Replace each DFFHQN by the SDFH of its drive and Vt, under the same name and place
set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$old_master getName] -> drive vt]} continue
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$master eq "NULL"} { error "scan: no scan twin for [$old_master getName]" }
  set name [$inst getName]
  set pins {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { lappend pins $pin $net }
  }
  lassign [$inst getLocation] x y
  set orientation [$inst getOrient]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  # Keep the flop in the placement region that the floorplan gave it
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setLocation $x $y
  $scan_flop setOrient $orientation
  incr swapped
}

# Synthesis ties low the test enable of each clock gate that it makes from registers' enables. Tie it
# to scan enable instead, so that the registers behind the gate shift; a tie cell left without a load
# goes.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  set tie ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tie [$iterm getInst]
      }
    }
  }
  if {$net ne "NULL" && $tie eq ""} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if {$tie ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "scan: $gates clock gates of synthesis take scan enable"

# Stop on any clock gate whose test enable is still neither scan enable nor test mode
set test_mode [$block findNet test_mode]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net ne $scan_enable && $net ne $test_mode} {
    error "scan: clock gate [$inst getName] takes its test enable from neither scan_en nor test_mode"
  }
}
global_connect

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
if {$left} { error "scan: $left flops have no scan twin" }
puts "scan: $swapped flops swapped for scan flops"

write_db $build/04_scan.odb
