# Picture of the clock distribution from a DEF: trunk and root, lead inverters
# and repeaters, taps and balance cells, each in a colour of its own
source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(IN)

proc draw {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set groups {trunk 3 root 3 free_root 3 local_root 3 lead 0 arm 0 tap 1 leaf 1 balance 2}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_([a-z_]+)_[0-9]+$} [$inst getName] -> kind] && [dict exists $groups $kind]} {
      gui::highlight_inst [$inst getName] [dict get $groups $kind]
    } elseif {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
      gui::highlight_inst [$inst getName] 3
    }
  }
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
  set area [list [expr {[$die xMin] / $dbu - $::picture_margin / 3}] [expr {[$die yMin] / $dbu - $::picture_margin / 6}] \
    [expr {[$die xMax] / $dbu + $::picture_margin / 3}] [expr {[$die yMax] / $dbu + $::picture_margin / 6}]]
  save_image -area $area -width $::picture_width $::env(OUT)
  exit
}
gui::show draw false
