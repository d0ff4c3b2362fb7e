# Layout picture from a DEF, for the documents; run offscreen
source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(IN)

# Registers coloured by unit, each unit named at the centre of its registers; the
# combinational cells and buffers keep no unit in their names, so they stay grey
proc draw {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set sums {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![regexp {^u_([a-z_]+)\.} [$inst getName] -> unit]
        || ![dict exists $::picture_units $unit]} {
      continue
    }
    gui::highlight_inst [$inst getName] [dict get $::picture_units $unit]
    set box [$inst getBBox]
    dict lappend sums $unit [list [$box xMin] [$box yMin]]
  }
  dict for {unit points} $sums {
    set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double([llength $points]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double([llength $points]) / $dbu}]
    set margin [expr {0.14 * [$die dx] / $dbu}]
    set x [expr {min(max($x, [$die xMin] / $dbu + $margin), [$die xMax] / $dbu - $margin)}]
    gui::add_label $x $y $unit center white 14
  }

  # Port groups named outside their edge
  foreach {pattern name} $::picture_ports {
    set points {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double([llength $points]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double([llength $points]) / $dbu}]
    if {$x < [$die xMin] / $dbu + 1} {
      set x [expr {$x - $::picture_margin / 2}]
    } elseif {$x > [$die xMax] / $dbu - 1} {
      set x [expr {$x + $::picture_margin / 2}]
    } elseif {$y < [$die yMin] / $dbu + 1} {
      set y [expr {$y - $::picture_margin / 6}]
    } else {
      set y [expr {$y + $::picture_margin / 6}]
    }
    gui::add_label $x $y $name center yellow 12
  }

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Layers/met2" visible true
  gui::set_display_controls "Layers/met3" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  set area [list [expr {[$die xMin] / $dbu - $::picture_margin}] [expr {[$die yMin] / $dbu - $::picture_margin / 3}] \
    [expr {[$die xMax] / $dbu + $::picture_margin}] [expr {[$die yMax] / $dbu + $::picture_margin / 3}]]
  save_image -area $area -width $::picture_width $::env(OUT)
  exit
}
gui::show draw false
