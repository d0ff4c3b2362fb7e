# Scan swap: every plain flop becomes its muxed-D twin, with the scan enable wired
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_db $::env(IN)
set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# The twin has two more pins, so each flop is rebuilt under its own name
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    continue
  }
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $twin setOrient $orient
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
  }
  incr swapped
}
puts "scan swap: $swapped flops"

# Flops left without a twin stay out of the chains
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {__e?df[a-z]*_[0-9]+$} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  puts "scan swap: [llength $plain] sequential cells have no twin: [lrange $plain 0 9]"
}

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
write_verilog [file rootname $::env(OUT)].v
