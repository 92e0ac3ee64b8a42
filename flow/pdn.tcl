# Power grid stage
source flow/setup.tcl
open_stage 02_floorplan
set block [ord::get_db_block]

# Join every supply pin to its net
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# A level may place its straps from the floorplan
if {[llength [info procs level_power_straps]]} {
  set power_straps [level_power_straps]
}

# Rails and straps of the core
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $power_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
foreach pair $power_connects {
  add_pdn_connect -grid core -layers [lrange $pair 0 1] {*}[lrange $pair 2 end]
}

# Tie each macro's M4 pins to the straps above
if {[llength $macro_masters]} {
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid macros -layers {M4 M5}
}
level_macro_grids

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Count supply pins left open
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} { error "pdn: $open_pins supply pins are on no net" }

write_db $build/03_pdn.odb
