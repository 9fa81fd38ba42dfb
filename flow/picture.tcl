source flow/kit.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# LAYOUT PICTURE
save_image -resolution 1.0 $::env(PICTURE_FILE)
