# Picture of a stage's layout

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 3.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
