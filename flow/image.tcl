# Layout picture of one stage, drawn by OpenROAD from the stage's DEF

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(EVD_DEF)

# Cells and signal wires; the supply grid would cover them
set resolution 0.2
if {[info exists ::env(EVD_RESOLUTION)]} {
  set resolution $::env(EVD_RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(EVD_PNG)
