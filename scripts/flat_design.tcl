# Flat top with its partitions

# Take the settings from the calling script
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set signoff_out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff"}]
set constraints [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "constraints"}]
set partitions {u_bank0 dpc_bank u_bank1 dpc_bank u_bank2 dpc_bank u_bank3 dpc_bank u_walker dpc_walker}
puts "flat_design: boreray_dpc with its partitions, mode $mode, corner $corner"

proc need_file {path} {
  if {![file exists $path] || [file size $path] == 0} {
    puts "flat_design: $path is missing; run the whole sign-off of that level first"
    exit 2
  }
  return $path
}

# Read the kit's cells of the three flavours, then the memories
set kit $::env(FLOW_HOME)/platforms/asap7/lib
foreach flavour {RVT LVT SLVT} {
  foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty [need_file $kit/NLDM/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_${date}]
  }
}
set memories {fakeram_32x46 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}
foreach memory $memories {
  read_liberty [need_file $kit/NLDM/$memory.lib]
}

# Read the netlists that sign-off wrote, partitions first
foreach level {dpc_bank dpc_walker boreray_dpc} {
  read_verilog [need_file $signoff_out/$level/layout/final.v]
}
link_design boreray_dpc

# Read the parasitics, each partition copy under its instance
proc read_parasitics {path args} {
  set divider [lindex [exec grep -m1 DIVIDER $path] 1]
  set switch [expr {[llength [info commands sta::set_path_divider]] && $divider ne "/"}]
  if {$switch} {
    sta::set_path_divider $divider
  }
  read_spef {*}$args $path
  if {$switch} {
    sta::set_path_divider /
  }
}
read_parasitics [need_file $signoff_out/boreray_dpc/parasitics/$corner.spef]
foreach {instance level} $partitions {
  read_parasitics [need_file $signoff_out/$level/parasitics/$corner.spef] -path $instance
}

if {[llength [info commands report_parasitic_annotation]]} {
  report_parasitic_annotation
}

# Constrain the top as sign-off does, with the tree built
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
source [need_file $constraints/boreray_dpc.$mode.sdc]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# Derate the memories inside the partitions, whose views are typical only
foreach memory $memories {
  set cells [get_lib_cells -quiet */$memory]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# Name the partitions' exceptions, which the flat run does not apply
foreach level {dpc_bank dpc_walker} {
  set sdc $constraints/$level.$mode.sdc
  if {[file exists $sdc] && ![catch {exec grep -c -E {^\s*set_(false_path|multicycle_path|max_delay|min_delay|disable_timing)} $sdc} count] && $count > 0} {
    puts "flat_design: note: $sdc holds $count exceptions, which the flat run does not apply"
  }
}
