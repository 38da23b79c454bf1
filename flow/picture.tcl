source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
read_def $::env(PICTURE_DEF)

set options {}
foreach control {"Nets/Power" "Nets/Ground" "Layers/M8" "Layers/M9" "Instances/Physical/*"} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
