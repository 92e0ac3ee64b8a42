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

# Stop on a clock gate whose test enable is neither scan enable nor test mode, since its registers
# would not shift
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
