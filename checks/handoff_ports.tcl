# Ports of a flat netlist as write_verilog declares them, one bit each:
# {direction name} in the order of the declarations
proc netlist_ports {path} {
  set file [open $path]
  set ports {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
      if {$msb eq ""} {
        lappend ports [list $direction $name]
        continue
      }
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        lappend ports [list $direction "$name\[$bit\]"]
      }
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $file
  return $ports
}

# Failures are gathered, and the script ends with exit code 1 if there was one
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}
proc finish {name} {
  global failures
  if {[llength $failures] > 0} {
    puts "$name: [llength $failures] failures"
    exit 1
  }
  puts "$name: PASS"
}
