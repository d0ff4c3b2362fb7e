# ECO on spare cells: the changed cones on the base's nearest free spares, no cell moved, added, removed or renamed
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_db $::env(IN)
set block [ord::get_db_block]
set db [ord::get_db]
set eco_name $::env(ECO_NAME)
set out_dir [file dirname $::env(OUT)]
set report [open $out_dir/spares.txt w]
proc say {line} {
  puts $line
  puts $::report $line
}

# Island roles of the spare kinds
set spare_kind {
  sky130_fd_sc_hd__nand2_2 nand2 sky130_fd_sc_hd__nor2_2 nor2 sky130_fd_sc_hd__inv_2 inv
  sky130_fd_sc_hd__mux2_2 mux2 sky130_fd_sc_hd__a21oi_2 a21oi sky130_fd_sc_hd__o21ai_2 o21ai
  sky130_fd_sc_hd__xor2_1 xor2 sky130_fd_sc_hd__buf_4 buf sky130_fd_sc_hd__dlygate4sd3_1 delay
  sky130_fd_sc_hd__sdfrtp_1 flop
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc signal_iterms {net} {
  return [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : $iterm}}]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [signal_iterms $net] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Nearest point of a net to a place: its pins' cells and ports
proc net_points {net} {
  set points {}
  foreach iterm [signal_iterms $net] {
    lappend points [centre [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc net_distance {net point} {
  set best 1e18
  foreach other [net_points $net] {
    set best [expr {min($best, [distance $other $point])}]
  }
  return $best
}

# Of equal base nets, one that gains a pin is routed again whole, so its wire
# counts against it beside the distance to its nearest pin
set reroute_weight [expr {[info exists ::env(ECO_REROUTE_WEIGHT)] ? $::env(ECO_REROUTE_WEIGHT) : 0.5}]
proc candidate_cost {net point} {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  return [expr {[net_distance $net $point] + $::reroute_weight * $length}]
}

# Clock port behind a clock pin's net, through buffers and inverters; a clock gate
# on the way returns the gate
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [signal_iterms $net] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        return "gate [$inst getName]"
      }
      foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# Spares and their islands
set spares {}
set islands {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> island role]} {
    continue
  }
  if {$role eq "tie"} {
    dict set islands $island [list [centre $inst] [$block findNet spare_${island}_low] [$block findNet spare_${island}_high]]
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $spare_kind $master]} {
    continue
  }
  dict lappend spares $master [list $inst $island]
}
say "spare islands: [dict size $islands]"

# Spares that the route step found shut in by held metal (DRT-0073), kept out
set avoided [expr {[info exists ::env(ECO_AVOID_SPARES)] ? $::env(ECO_AVOID_SPARES) : {}}]
if {[llength $avoided] > 0} {
  say "spares kept out: $avoided"
}

# and those with a pin mostly under other nets' met1 (eco_shut_in.py)
if {[info exists ::env(ECO_SHUT_IN)] && $::env(ECO_SHUT_IN) ne ""} {
  set shut_file [open $::env(ECO_SHUT_IN)]
  set shut [regexp -all -inline {\S+} [read $shut_file]]
  close $shut_file
  lappend avoided {*}$shut
  say "spares kept out as shut in: [llength $shut]"
}

proc spare_free {inst island} {
  if {[lsearch -exact $::avoided [$inst getName]] >= 0} {
    return 0
  }
  set low [$::block findNet spare_${island}_low]
  if {[string match *sdfrtp* [[$inst getMaster] getName]]} {
    return [expr {[[$inst findITerm D] getNet] eq $low}]
  }
  foreach iterm [signal_iterms_of $inst] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      return [expr {$net eq "NULL" || [load_count $net] == 0}]
    }
  }
  return 0
}

proc signal_iterms_of {inst} {
  return [lmap iterm [$inst getITerms] {expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : $iterm}}]
}

set used {}
set new_pins {}
proc nearest_spare {master point {filter {}}} {
  set best {}
  set best_distance 1e18
  foreach entry [dict get $::spares $master] {
    lassign $entry inst island
    if {[dict exists $::used [$inst getName]] || ![spare_free $inst $island]} {
      continue
    }
    if {$filter ne "" && ![{*}$filter $inst]} {
      continue
    }
    set d [distance [centre $inst] $point]
    if {$d < $best_distance} {
      set best_distance $d
      set best $entry
    }
  }
  if {$best eq ""} {
    error "no free spare $master left"
  }
  dict set ::used [[lindex $best 0] getName] 1
  return $best
}

# The patch: targets, new registers and inputs (cone.map), and cells (cells.txt)
set targets {}
set registers {}
set inputs {}
set map_file [open $::env(ECO_MAP)]
foreach line [split [read $map_file] \n] {
  switch -- [lindex $line 0] {
    target { dict set targets [lindex $line 1] [lrange $line 2 end] }
    register { dict set registers [lindex $line 1] [lrange $line 2 end] }
    input { dict set inputs [lindex $line 1] [lrange $line 2 end] }
  }
}
close $map_file
set cells {}
set assigns {}
set cells_file [open $::env(ECO_CELLS)]
foreach line [split [read $cells_file] \n] {
  switch -- [lindex $line 0] {
    cell { dict set cells [lindex $line 1] [lrange $line 2 end] }
    assign { dict set assigns [lindex $line 1] [lindex $line 2] }
  }
}
close $cells_file
say "patch: [dict size $targets] changed endpoints, [dict size $registers] new registers, [dict size $cells] cells"

# Cone nets: drivers and loads among the patch's cells
set drivers {}
set loads {}
dict for {name cell} $cells {
  foreach {pin direction net} [lrange $cell 1 end] {
    if {$direction eq "out"} {
      dict set drivers $net [list $name $pin]
    } else {
      dict lappend loads $net [list $name $pin]
    }
  }
}

# Anchors: a changed register or pin, or a port
proc target_point {target} {
  lassign $target kind name pin
  if {$kind eq "port"} {
    set box [[$::block findBTerm $name] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "the base has no instance $name"
  }
  return [centre $inst]
}

# Outputs that a cone net reaches, through the patch's cells
proc reached_outputs {net {seen {}}} {
  if {[string match out* $net]} {
    return [list $net]
  }
  set found {}
  if {[dict exists $::loads $net]} {
    foreach load [dict get $::loads $net] {
      set cell [dict get $::cells [lindex $load 0]]
      foreach {pin direction next} [lrange $cell 1 end] {
        if {$direction eq "out" && [lsearch -exact $seen $next] < 0} {
          lappend seen $next
          lappend found {*}[reached_outputs $next $seen]
        }
      }
    }
  }
  dict for {left right} $::assigns {
    if {$right eq $net} {
      lappend found $left
    }
  }
  return [lsort -unique $found]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set n [llength $points]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

set output_points {}
dict for {output target} $targets {
  dict set output_points $output [target_point $target]
}

# New registers on the nearest free spare flops of their clock, which must
# reach the spare from its port with no clock gate between
proc flop_on_clock {port inst} {
  return [expr {[clock_source [[$inst findITerm CLK] getNet]] eq $port}]
}
set register_spares {}
dict for {name entry} $registers {
  lassign $entry output clear clock q_net
  set q_input [lindex [lmap {input value} $inputs {expr {[lindex $value 0] eq "register" && [lindex $value 1] eq $name ? $input : [continue]}}] 0]
  set points [lmap reached [expr {$q_input eq "" ? {} : [reached_outputs $q_input]}] {
    expr {[dict exists $output_points $reached] ? [dict get $output_points $reached] : [continue]}
  }]
  if {[llength $points] == 0} {
    set points [list [centre [lindex [dict get $::spares sky130_fd_sc_hd__sdfrtp_1] 0 0]]]
  }
  lassign [nearest_spare sky130_fd_sc_hd__sdfrtp_1 [mean_point $points] [list flop_on_clock $clock]] spare island
  dict set register_spares $name [list $spare $island]
  dict set output_points $output [centre $spare]
  say "register $name on [$spare getName] (island $island, $clock)"
}

# Each cell goes to the nearest free spare of its kind from the mean of the
# outputs that it reaches and its base inputs
proc input_point {input toward} {
  lassign [dict get $::inputs $input] kind first
  if {$kind eq "register"} {
    return [centre [lindex [dict get $::register_spares $first] 0]]
  }
  set best {}
  set best_distance 1e18
  foreach name [lrange [dict get $::inputs $input] 1 end] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set d [candidate_cost $net $toward]
    if {$d < $best_distance} {
      set best_distance $d
      set best $net
    }
  }
  if {$best eq ""} {
    error "no base net for $input"
  }
  set points [net_points $best]
  return [lindex [lsort -integer -index 0 [lmap point $points {list [distance $point $toward] $point}]] 0 1]
}

# Each cell's aim: the mean of the outputs that it reaches, its base inputs,
# and the spares already taken by the cells that it shares a net with
set cell_points {}
dict for {name cell} $cells {
  if {[lindex $cell 0] eq "sky130_fd_sc_hd__conb_1"} {
    continue
  }
  set downstream {}
  foreach {pin direction net} [lrange $cell 1 end] {
    if {$direction eq "out"} {
      foreach reached [reached_outputs $net] {
        lappend downstream [dict get $output_points $reached]
      }
    }
  }
  set toward [mean_point $downstream]
  set points $downstream
  foreach {pin direction net} [lrange $cell 1 end] {
    if {$direction eq "in" && [dict exists $inputs $net]} {
      lappend points [input_point $net $toward]
    }
  }
  dict set cell_points $name $points
}

proc aim {name} {
  set points [dict get $::cell_points $name]
  foreach {pin direction net} [lrange [dict get $::cells $name] 1 end] {
    foreach other [concat [expr {[dict exists $::drivers $net] ? [list [dict get $::drivers $net]] : {}}] \
        [expr {[dict exists $::loads $net] ? [dict get $::loads $net] : {}}]] {
      set other_name [lindex $other 0]
      if {$other_name ne $name && [dict exists $::cell_spares $other_name]} {
        lappend points [centre [lindex [dict get $::cell_spares $other_name] 0]]
      }
    }
  }
  return [mean_point $points]
}

# The closest pair of cell and free spare goes first, so that no cell is left
# with the far spares that the others passed over
proc free_spares {master} {
  return [lmap entry [dict get $::spares $master] {
    expr {[dict exists $::used [[lindex $entry 0] getName]] || ![spare_free {*}$entry] ? [continue] : $entry}
  }]
}
set cell_spares {}
set waiting [dict keys $cell_points]
while {[llength $waiting] > 0} {
  set best {}
  set best_distance 1e18
  foreach name $waiting {
    set point [aim $name]
    foreach entry [free_spares [lindex [dict get $cells $name] 0]] {
      set d [distance [centre [lindex $entry 0]] $point]
      if {$d < $best_distance} {
        set best_distance $d
        set best [list $name $entry]
      }
    }
  }
  if {$best eq ""} {
    error "no free spare left for [lindex $waiting 0]"
  }
  lassign $best name entry
  dict set used [[lindex $entry 0] getName] 1
  dict set cell_spares $name $entry
  set waiting [lsearch -all -inline -exact -not $waiting $name]
}

# Nets of the patch
set changed {}
proc changed {net} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] $net
  }
}
set eco_nets {}
proc eco_net {name} {
  if {![dict exists $::eco_nets $name]} {
    set net_name eco_${::eco_name}_[string trim $name _]
    set net [odb::dbNet_create $::block $net_name]
    dict set ::eco_nets $name $net
  }
  return [dict get $::eco_nets $name]
}
set tie_of_net {}
dict for {name cell} $cells {
  if {[lindex $cell 0] eq "sky130_fd_sc_hd__conb_1"} {
    foreach {pin direction net} [lrange $cell 1 end] {
      dict set tie_of_net $net [expr {$pin eq "HI" ? "high" : "low"}]
    }
  }
}

# The base net for a cone net at a pin near a place
proc base_net {net point island} {
  while {[dict exists $::assigns $net]} {
    set net [dict get $::assigns $net]
  }
  if {$net in {"1'b0" "1'b1"} || [dict exists $::tie_of_net $net]} {
    set level [expr {$net eq "1'b1" || ([dict exists $::tie_of_net $net] && [dict get $::tie_of_net $net] eq "high") ? 2 : 1}]
    return [lindex [dict get $::islands $island] $level]
  }
  if {[dict exists $::inputs $net]} {
    lassign [dict get $::inputs $net] kind first
    if {$kind eq "register"} {
      return [register_q [lindex [dict get $::register_spares $first] 0] $first]
    }
    set best NULL
    set best_distance 1e18
    foreach name [lrange [dict get $::inputs $net] 1 end] {
      set candidate [$::block findNet $name]
      if {$candidate eq "NULL"} {
        continue
      }
      set d [candidate_cost $candidate $point]
      if {$d < $best_distance} {
        set best_distance $d
        set best $candidate
      }
    }
    return $best
  }
  return [eco_net $net]
}

# A new register's output net: the spare's own, or one of the RTL's name
proc register_q {spare name} {
  set q [$spare findITerm Q]
  set net [$q getNet]
  set q_name [lindex [dict get $::registers $name] 3]
  if {$net eq "NULL"} {
    set net [$::block findNet $q_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $q_name]
    }
    $q connect $net
  }
  return $net
}

# Spares, their ties and their nets are dont_touch: each edit lifts that and sets it again
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  changed $old
  $iterm disconnect
  $iterm connect $net
  changed $net
  lappend ::new_pins [list $iterm $net]
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# Spare cells wired from their ties to the cone's nets
dict for {name entry} $cell_spares {
  lassign $entry spare island
  set cell [dict get $cells $name]
  set point [centre $spare]
  foreach {pin direction net} [lrange $cell 1 end] {
    set iterm [$spare findITerm $pin]
    if {$direction eq "out"} {
      reconnect $iterm [eco_net $net]
    } else {
      reconnect $iterm [base_net $net $point $island]
    }
  }
}

# Old wiring of the changed endpoints, kept for the sweep
set old_nets {}
proc output_net {output point island} {
  if {[dict exists $::drivers $output]} {
    return [eco_net $output]
  }
  return [base_net $output $point $island]
}
proc nearest_island {point} {
  set best {}
  set best_distance 1e18
  dict for {island entry} $::islands {
    set d [distance [lindex $entry 0] $point]
    if {$d < $best_distance} {
      set best_distance $d
      set best $island
    }
  }
  return $best
}

dict for {output target} $targets {
  lassign $target kind name pin
  set point [target_point $target]
  set island [nearest_island $point]
  set net [output_net $output $point $island]
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    lappend old_nets [[$bterm getNet] getName]
    changed [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    changed $net
    continue
  }
  set inst [$block findInst $name]
  if {$kind eq "register"} {
    set pin D
    set enable [$inst findITerm DE]
    if {$enable ne "NULL"} {
      lappend old_nets [[$enable getNet] getName]
      reconnect $enable [lindex [dict get $islands $island] 2]
    }
  }
  set iterm [$inst findITerm $pin]
  lappend old_nets [[$iterm getNet] getName]
  reconnect $iterm $net
}

# New registers: D from the cone and the reset from its net
set registers_file [open $out_dir/registers.txt w]
dict for {name entry} $registers {
  lassign $entry output clear clock q_name
  lassign [dict get $register_spares $name] spare island
  set point [centre $spare]
  register_q $spare $name
  reconnect [$spare findITerm D] [output_net $output $point $island]
  if {$clear ne "high"} {
    reconnect [$spare findITerm RESET_B] [base_net $clear $point $island]
  }
  changed [[$spare findITerm Q] getNet]

  # The spare keeps its instance name and its output net keeps the scan
  # chain's, so that placement, base layers and the held nets stay as they
  # were; registers.txt records which spare holds which register
  if {[info exists ::env(ECO_RENAME_REGISTERS)] && $::env(ECO_RENAME_REGISTERS)} {
    say "  [$spare getName] renamed $name"
    $spare rename $name
  } else {
    say "  $name is [$spare getName], output net [[[$spare findITerm Q] getNet] getName]"
  }
  puts $registers_file "$name [$spare getName]"
}
close $registers_file

# Sweep: cells left without loads are disconnected where they stand, their
# inputs on the nearest low tie, because the router and sign-off take an input
# on no net for a fault
set low_ties {}
dict for {island entry} $islands {
  lappend low_ties [lindex $entry 1]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && ![string match spare_* [$inst getName]]} {
    set low [[$inst findITerm LO] getNet]
    if {$low ne "NULL"} {
      lappend low_ties $low
    }
  }
}
proc nearest_low {point} {
  set best NULL
  set best_distance 1e18
  foreach net $::low_ties {
    set d [net_distance $net $point]
    if {$d < $best_distance} {
      set best_distance $d
      set best $net
    }
  }
  return $best
}
set swept 0
set emptied {}
if {[info exists ::env(ECO_SWEEP)] && !$::env(ECO_SWEEP)} {
  say "sweep: off, cells left without loads stay wired"
  set old_nets {}
}
while {[llength $old_nets] > 0} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL" || [load_count $net] > 0 || [$net isSpecial]} {
    continue
  }
  set driver_inst ""
  foreach iterm [signal_iterms $net] {
    if {[$iterm isOutputSignal]} {
      set driver_inst [$iterm getInst]
    }
  }
  if {$driver_inst ne ""} {
    set master [$driver_inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [string match spare_* [$driver_inst getName]] || [$driver_inst isDoNotTouch]
        || [string match *df* $master_name] || [string match *dl* $master_name] || [string match *conb* $master_name]} {
      continue
    }
    set low [nearest_low [centre $driver_inst]]
    foreach iterm [signal_iterms_of $driver_inst] {
      set input_net [$iterm getNet]
      if {$input_net eq "NULL" || $input_net eq $low} {
        continue
      }
      if {[$iterm isInputSignal]} {
        reconnect $iterm $low
        lappend old_nets [$input_net getName]
      } else {
        changed $input_net
        $iterm disconnect
      }
    }
    incr swept
  }
  # An emptied net stays, without pins or wires, and is listed with the
  # changed nets, so that the route step can tell it from a net it lost
  if {[llength [signal_iterms $net]] == 0 && [llength [$net getBTerms]] == 0} {
    dict set emptied [$net getName] 1
    changed $net
  }
}
say "sweep: $swept cells disconnected with their inputs on low ties, [dict size $emptied] nets left empty"

say "spares used: [expr {[dict size $cell_spares] + [dict size $register_spares]}]"
dict for {name entry} $cell_spares {
  lassign $entry spare island
  say "  $name [[$spare getMaster] getName] on [$spare getName]"
}

# Hold of the new paths at the fast corner, on estimated wires, mended with the
# spares' delay cells
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib [list $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib $view_dir/$jitter_macro.lib $view_dir/$assembly_macro.lib] {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(ODUSAR_SDC)
source $platform_dir/setRC.tcl

set endpoints {}
dict for {output target} $targets {
  lassign $target kind name pin
  if {$kind eq "register"} {
    lappend endpoints "$name/D"
  } elseif {$kind eq "pin"} {
    lappend endpoints "$name/$pin"
  }
}
dict for {name entry} $register_spares {
  lappend endpoints "[[lindex $entry 0] getName]/D"
}
set endpoints_file [open $out_dir/endpoints.txt w]
puts $endpoints_file [join $endpoints \n]
close $endpoints_file
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05}]

proc endpoint_slack {pin_name path_delay corner} {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  set paths [find_timing_paths -path_delay $path_delay -to $pin -corner $corner]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set delays 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set misses {}
  foreach endpoint $endpoints {
    set slack [endpoint_slack $endpoint min fast]
    if {$slack ne "" && $slack < $hold_margin} {
      lappend misses $endpoint
    }
  }
  say "hold round $round: [llength $misses] of [llength $endpoints] new endpoints under $hold_margin ns at ff"
  if {[llength $misses] == 0} {
    break
  }
  foreach endpoint $misses {
    regexp {^(.*)/([^/]+)$} $endpoint -> inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set net [$iterm getNet]
    lassign [nearest_spare sky130_fd_sc_hd__dlygate4sd3_1 [centre [$block findInst $inst_name]]] spare island
    set delayed [odb::dbNet_create $block eco_${eco_name}_delay_[incr delays]]
    reconnect [$spare findITerm A] $net
    reconnect [$spare findITerm X] $delayed
    reconnect $iterm $delayed
    say "  hold: [$spare getName] before $endpoint"
  }
}

# Timing of the new endpoints
estimate_parasitics -placement
say "new endpoints on estimated wires (ns): setup at ss, hold at ff"
foreach endpoint $endpoints {
  say [format "  %-60s %8s %8s" $endpoint [endpoint_slack $endpoint max slow] [endpoint_slack $endpoint min fast]]
}

# Changed nets lose their wires; the route step routes them whole
set wires 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
# New wire: from each new pin to the nearest other pin of its net
set longest 0
set longest_pin ""
foreach entry $new_pins {
  lassign $entry iterm net
  if {[$iterm getNet] ne $net} {
    continue
  }
  set point [centre [$iterm getInst]]
  set nearest 1e18
  foreach other [signal_iterms $net] {
    if {$other ne $iterm} {
      set nearest [expr {min($nearest, [distance [centre [$other getInst]] $point])}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set nearest [expr {min($nearest, [distance [list [$box xMin] [$box yMin]] $point])}]
  }
  if {$nearest < 1e18 && $nearest > $longest} {
    set longest $nearest
    set longest_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
  }
}
set dbu [$block getDbUnitsPerMicron]
say "changed nets: [dict size $changed], [dict size $emptied] of them empty, $wires of them had wires"
say [format "longest new connection (Manhattan, cell centres): %.1f um, %s" [expr {double($longest) / $dbu}] $longest_pin]
set nets_file [open $out_dir/changed_nets.txt w]
puts $nets_file [join [lsort [dict keys $changed]] \n]
close $nets_file
close $report

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__diode_2} \
  [file rootname $::env(OUT)].v
