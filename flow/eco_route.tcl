# ECO route: the changed nets are routed on met1 to met4, every other net keeps its wires
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
set flow_dir [file dirname [info script]]

read_db $::env(IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set report_dir [file rootname $::env(OUT)]_reports
file mkdir $report_dir

# Changed nets, without wires
set nets_file [open $::env(ECO_NETS)]
set changed [lsort -unique [regexp -all -inline {\S+} [read $nets_file]]]
close $nets_file
if {[llength $changed] == 0} {
  error "no changed nets in $::env(ECO_NETS)"
}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the design"
  }
  if {[$net isSpecial]} {
    error "changed net $name is a special net"
  }
  if {[$net getWire] ne "NULL"} {
    puts "changed net $name still has wires, which are removed"
    odb::dbWire_destroy [$net getWire]
  }
}
puts "changed nets: [llength $changed]"

# On a routed database the router moves neighbouring wires and clock trunks
# to make way, whatever their wire type or dont_touch. So the changed nets are
# routed in a scratch design, read from DEF because this method crashes when it
# starts from a database, where every other net is a special net with its wires
# as special shapes that the router leaves alone
write_def $report_dir/patched.def
exec python3 $flow_dir/eco_special.py --def $report_dir/patched.def --nets $::env(ECO_NETS) \
  --lef $tech_lef --out $report_dir/held.def >@ stdout 2>@ stderr

if {[catch {exec env IN=$report_dir/held.def OUT=$report_dir/routed.def \
  [info nameofexecutable] -no_init -no_splash -threads $threads -exit $flow_dir/eco_scratch.tcl \
  >& $report_dir/scratch.log}]} {
  puts [exec tail -20 $report_dir/scratch.log]
  error "the scratch route failed, see $report_dir/scratch.log"
}
puts [exec grep -E {^scratch } $report_dir/scratch.log]

# The changed nets' wires into this database
exec python3 $flow_dir/eco_splice.py --def $report_dir/patched.def --routed $report_dir/routed.def \
  --nets $::env(ECO_NETS) --out $report_dir/wires.txt >@ stdout 2>@ stderr
set encoder [odb::dbWireEncoder]
set encoding 0
set wires_file [open $report_dir/wires.txt]
while {[gets $wires_file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    net {
      if {$encoding} {
        $encoder end
      }
      set encoding 1
      set net [$block findNet [lindex $words 1]]
      set rule [$net getNonDefaultRule]
      $encoder begin [odb::dbWire_create $net]
    }
    path {
      lassign $words - layer_name rule_name
      set layer [$tech findLayer $layer_name]
      if {$rule_name eq "-"} {
        $encoder newPath $layer ROUTED
      } else {
        $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
      }
    }
    point {
      $encoder addPoint {*}[lrange $words 1 end]
    }
    via {
      set via [$tech findVia [lindex $words 1]]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        $encoder addVia [$block findVia [lindex $words 1]]
      }
    }
    rect {
      $encoder addRect {*}[lrange $words 1 end]
    }
  }
}
$encoder end
close $wires_file

# Nothing unrouted, no marker, no antenna
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "unrouted nets: [llength $unrouted]"
if {[llength $unrouted] > 0} {
  error "unrouted nets: [lrange $unrouted 0 9]"
}
drt::check_drc -output_file $report_dir/eco_route_check.rpt
set check_file [open $report_dir/eco_route_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $check_file]]
close $check_file
puts "router markers: $markers"
if {$markers > 0} {
  error "$markers router markers, see $report_dir/eco_route_check.rpt"
}
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
  error "$antennas antenna violations, see $report_dir/antenna.rpt"
}

# Database, DEF and netlists as the final step writes them
write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
write_verilog -include_pwr_gnd [file rootname $::env(OUT)]_power.v
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__diode_2} \
  [file rootname $::env(OUT)].v

# Masks that differ from the base, and every other net and cell as it was
set eco_dir [file dirname [file dirname $::env(OUT)]]
exec python3 $flow_dir/eco_masks.py --base $::env(ECO_BASE_DEF) --eco [file rootname $::env(OUT)].def \
  --nets $::env(ECO_NETS) --lef $tech_lef --held via4 met5 --out $eco_dir/masks.txt >@ stdout 2>@ stderr

# Timing on extracted wires at ss and ff
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
set fast_libs [list \
  $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $view_dir/$jitter_macro.lib \
  $view_dir/$assembly_macro.lib]
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(ODUSAR_SDC)
source $platform_dir/setRC.tcl
source $flow_dir/extraction.tcl
extract_routed $slow_extraction_rules $report_dir/eco_ss.spef
foreach corner {slow fast} {
  puts "corner $corner"
  foreach delay {max min} {
    set slack [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $delay -group_path_count 1 -corner $corner] {
      get_property $path slack
    }]]
    puts [format "worst %s slack at %s: %.3f ns" $delay $corner $slack]
  }
  report_checks -corner $corner -path_delay max -group_path_count 1 -format end -digits 3
  report_checks -corner $corner -path_delay min -group_path_count 1 -format end -digits 3
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 3 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/hold.rpt
