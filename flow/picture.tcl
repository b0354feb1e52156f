source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_dir/9_detail_place.def

# VIEW
# Supply straps and tracks would hide the cells, so only instances, pins and the
# die outline are drawn.
set hidden {}
foreach option {Nets/Power Nets/Ground Tracks/Pref {Tracks/Non Pref}} {
  lappend hidden -display_option [list $option false]
}
save_image {*}$hidden -width 1600 $layout_dir/layout.png
save_image {*}$hidden -width 720 doc/layout.png
