# Abstract LEF of the block
source [file dirname [info script]]/handoff.tcl

set out $::env(OUT)
set supply_pin_layer met5
write_abstract_lef -bloat_occupied_layers $out.full

# Every layer in use is blocked over the whole die, met5 too. The met5 straps
# are the block's supply pins, and the chip's own met5 grid must reach them,
# so the met5 blockage goes.
set source [open $out.full]
set lines [split [string trimright [read $source] \n] \n]
close $source
set result [open $out w]
set in_obs 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer eq $supply_pin_layer}]
  }
  if {!$skip} {
    puts $result $line
  }
}
close $result
file delete $out.full
