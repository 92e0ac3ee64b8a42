# Layout picture from a DEF
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source flow/$level.cfg.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw cells, macros and pins over the signal metals, without rails, straps or fill
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.15 {*}$options $::env(IMAGE_PNG)
