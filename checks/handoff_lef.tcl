# Read-back of the block's abstract into a fresh database
source [file dirname [info script]]/handoff_ports.tcl
source $::env(FLOW_DIR)/settings.tcl

read_lef $tech_lef
read_lef $::env(BLOCK_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "no macro $design in $::env(BLOCK_LEF)"
  finish "abstract"
}
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "macro %s, class %s, %.2f x %.2f um" $design [$master getType] \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
if {[$master getType] ne "BLOCK"} {
  fail "class [$master getType], not BLOCK"
}

# Signal pins against the netlist's ports, each on a pin layer
set ports {}
foreach port [netlist_ports $::env(NETLIST)] {
  dict set ports [lindex $port 1] [string toupper [lindex $port 0]]
}
set pin_layers [list $pin_layer_horizontal $pin_layer_vertical]
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_pins $name $mterm
    continue
  }
  dict set signal_pins $name $mterm
  if {![dict exists $ports $name]} {
    fail "pin $name is no port of the netlist"
    continue
  }
  if {[$mterm getIoType] ne [dict get $ports $name]} {
    fail "pin $name is [$mterm getIoType], the port [dict get $ports $name]"
  }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[llength $layers] == 0} {
    fail "pin $name has no shape"
  }
  foreach layer [lsort -unique $layers] {
    if {$layer ni $pin_layers} {
      fail "pin $name has a shape on $layer"
    }
  }
}
dict for {name direction} $ports {
  if {![dict exists $signal_pins $name]} {
    fail "port $name has no pin"
  }
}
puts "signal pins [dict size $signal_pins], netlist ports [dict size $ports]"

# Supply pins: the met5 straps
set strap_layer met5
foreach {name type} [list $power_net POWER $ground_net GROUND] {
  if {![dict exists $supply_pins $name]} {
    fail "no supply pin $name"
    continue
  }
  set mterm [dict get $supply_pins $name]
  if {[$mterm getSigType] ne $type} {
    fail "supply pin $name is [$mterm getSigType], not $type"
  }
  set straps 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $strap_layer} {
        fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
      incr straps
    }
  }
  puts "supply pin $name: $straps shapes on $strap_layer"
  if {$straps == 0} {
    fail "supply pin $name has no shape on $strap_layer"
  }
}
if {[dict size $supply_pins] != 2} {
  fail "supply pins [dict keys $supply_pins], not $power_net and $ground_net"
}

# Obstructions: met1 to met4 closed over the whole block, met5 open for the chip's straps
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict lappend obstructions $layer $box
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    dict set covered $layer 1
  }
}
foreach layer {met1 met2 met3 met4} {
  if {![dict exists $covered $layer]} {
    fail "no obstruction over the whole block on $layer"
  }
}
if {[info exists obstructions] && [dict exists $obstructions $strap_layer]} {
  fail "[llength [dict get $obstructions $strap_layer]] obstructions on $strap_layer"
}
puts "whole-block obstructions on [lsort [dict keys $covered]]"

finish "abstract"
