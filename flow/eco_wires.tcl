# Routed length of each of an ECO's changed nets in one database, in um
read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set nets_file [open $::env(ECO_NETS)]
set names [regexp -all -inline {\S+} [read $nets_file]]
close $nets_file
set report [open $::env(OUT) w]
foreach name $names {
  set net [$block findNet $name]
  set length 0.0
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    set length [expr {double([[$net getWire] getLength]) / $dbu}]
  }
  puts $report [format "%s %.1f" $name $length]
}
close $report
