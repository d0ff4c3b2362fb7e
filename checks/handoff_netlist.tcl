# Read-back of a final netlist into a fresh database with the cell and SRAM LEFs
source [file dirname [info script]]/handoff_ports.tcl
source $::env(FLOW_DIR)/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}

# Every cell that the text instantiates must have a master
set netlist $::env(NETLIST)
set file [open $netlist]
set instances 0
set cells {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell name]} {
    if {$cell ni {module input output inout wire assign}} {
      incr instances
      dict incr cells $cell
    }
  }
}
close $file
set db [ord::get_db]
dict for {cell count} $cells {
  if {[$db findMaster $cell] eq "NULL"} {
    fail "$count instances of $cell, which no LEF holds"
  }
}
puts "netlist: $instances instances of [dict size $cells] cells"

if {[catch {read_verilog $netlist; link_design $design} message]} {
  fail "link: $message"
  finish "netlist"
}
set block [[$db getChip] getBlock]
set linked [llength [$block getInsts]]
puts "database: $linked instances, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"
if {$linked != $instances} {
  fail "$linked instances linked of $instances"
}
set ports [llength [netlist_ports $netlist]]
if {[llength [$block getBTerms]] != $ports} {
  fail "[llength [$block getBTerms]] ports linked of $ports"
}

finish "netlist"
