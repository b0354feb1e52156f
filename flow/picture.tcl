source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set picture_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$layout_dir/9_detail_place.def"}]
read_def $picture_def

# VIEW
# Supply straps, tracks and instance names would hide the cells. Cells are drawn
# only above about four pixels per micron, so the picture is rendered large and
# scaled down for the documents.
set hidden {}
foreach option {Nets/Power Nets/Ground Tracks/Pref {Tracks/Non Pref} Misc/Instances/Names} {
  lappend hidden -display_option [list $option false]
}
save_image {*}$hidden -width 2400 $layout_dir/layout.png
