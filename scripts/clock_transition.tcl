# ---------------------------------------------------------------------------
# clock_transition.tcl : clock pin transitions of one level at SS
# ---------------------------------------------------------------------------
# Run in sta, one level a session. The paths come from the environment:
#   env LEVEL=cpl_slice NETLIST=V SPEF=F REPORT=R \
#     sta -no_init -exit -threads 2 scripts/clock_transition.tcl
#   env LEVEL=suricate_cpl NETLIST=V SPEF=F SLICE_LIB=cpl_slice_SS.lib REPORT=R \
#     sta -no_init -exit -threads 2 scripts/clock_transition.tcl

set project_root [file dirname [file dirname [file normalize [info script]]]]
source [file join [file dirname [info script]] sta_common.tcl]

# Limits
set transition_limit 60.0
set listed_count     20

set results {}
set report ""

proc say {line} {
  global report
  puts $line
  if {$report ne ""} {
    puts $report $line
    flush $report
  }
}

proc judge {status name measured {target ""}} {
  global results
  lappend results $status
  say [format "%-4s  %-34s  %-50s  %s" $status $name $measured $target]
}

proc run_level {} {
  global project_root transition_limit listed_count

  set level [setting LEVEL]
  if {$level ni {cpl_slice suricate_cpl}} { error "LEVEL is $level, not cpl_slice or suricate_cpl" }
  set netlist [readable [setting NETLIST]]
  set spef    [readable [setting SPEF]]
  set sdc     [readable [setting SDC $project_root/flow/$level.func.sdc]]
  say "level     $level"
  say "corner    SS"
  say "netlist   $netlist"
  say "spef      $spef"
  say "sdc       $sdc"

  # Libraries
  read_cell_libraries [setting FLOW_HOME] SS
  if {$level eq "suricate_cpl"} {
    set slice_lib [readable [setting SLICE_LIB]]
    say "slice     $slice_lib"
    read_liberty $slice_lib
  }

  # Netlist and parasitics
  # As in flat timing, the SPEF is read again after the SDC, so that the
  # SDC's loads reach the reduced networks.
  read_verilog $netlist
  if {![link_design $level]} { error "link_design $level failed" }
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  if {![llength [all_clocks]]} { error "no clocks in $sdc" }

  # Clock pins
  # A pin is on a clock network when the timer carries a clock there: tree
  # buffer inputs and outputs, clock gates, register, register file and
  # slice clock pins, and the tree's dummy loads. Output pins without a net
  # carry no wire and are left out.
  set clock_pins {}
  set clock_nets [dict create]
  set kinds [dict create]
  set unlinked 0
  foreach pin [get_pins -of_objects [get_cells -hierarchical * -filter "is_hierarchical == 0"]] {
    if {![llength [get_property $pin clocks]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    if {[get_property [get_cells -of_objects $pin] liberty_cell] eq ""} {
      incr unlinked
      continue
    }
    lappend clock_pins $pin
    dict set clock_nets [get_full_name $net] $net
    set cell [get_property [get_cells -of_objects $pin] liberty_cell]
    if {[get_property $cell name] eq "cpl_slice"} {
      dict incr kinds "slice clock pins"
    } elseif {[get_property $cell is_memory]} {
      dict incr kinds "register file clock pins"
    } elseif {[get_property $pin is_register_clock]} {
      dict incr kinds "register clock pins"
    } else {
      dict incr kinds "tree, gate and dummy load pins"
    }
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $source]] eq ""} continue
      lappend clock_ports [get_ports [get_full_name $source]]
      dict set clock_nets [get_full_name $source] [get_nets [get_full_name $source]]
    }
  }
  if {![llength $clock_pins]} { error "no pins found on a clock network" }
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  judge [expr {$unlinked ? "FAIL" : "PASS"}] "clock pins read" \
    "[llength $clock_pins] pins, [llength $clock_ports] ports, [dict size $clock_nets] nets ([join $clocks {, }])" \
    "$unlinked on cells without Liberty"
  dict for {kind count} $kinds {
    say [format "----  %-34s  %d" $kind $count]
  }

  # Annotation of the clock nets
  # Partly annotated drivers are not listed by name, so any of them fails
  # the check. A net with no load has no SPEF entry and is left out.
  lassign [unannotated_drivers] listed partial drivers
  set clock_drivers [dict create]
  dict for {name net} $clock_nets {
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set clock_drivers [get_full_name $driver] $name
    }
    foreach driver [get_ports -quiet -of_objects $net -filter "direction == input"] {
      dict set clock_drivers [get_full_name $driver] $name
    }
  }
  set unannotated {}
  foreach driver $drivers {
    if {[dict exists $clock_drivers $driver]} { lappend unannotated [dict get $clock_drivers $driver] }
  }
  judge [expr {[llength $unannotated] || $partial ? "FAIL" : "PASS"}] "clock nets annotated from SPEF" \
    "[llength $unannotated] unannotated[expr {[llength $unannotated] ? " (first [lindex $unannotated 0])" : ""}], $partial partly annotated drivers in all" \
    "none missing"

  # Transitions
  set transitions {}
  foreach object [concat $clock_pins $clock_ports] {
    set transition [get_property $object slew_max]
    if {![string is double -strict $transition] || $transition > 1e6} {
      error "no transition at [get_full_name $object]"
    }
    set cell [expr {$object in $clock_ports ? "port" : [get_property [get_cells -of_objects $object] ref_name]}]
    lappend transitions [list $transition [get_full_name $object] $cell]
  }
  set transitions [lsort -real -decreasing -index 0 $transitions]
  lassign [lindex $transitions 0] worst worst_pin
  set over {}
  foreach entry $transitions {
    if {[lindex $entry 0] <= $transition_limit} break
    lappend over $entry
  }
  judge [expr {$worst <= $transition_limit ? "PASS" : "FAIL"}] "worst clock pin transition" \
    [format "%.1f ps at %s" $worst $worst_pin] "<= $transition_limit ps"
  judge [expr {[llength $over] ? "FAIL" : "PASS"}] "clock pins over the limit" [llength $over] "none"

  if {[llength $over]} {
    say [format "----  %-10s  %-50s  %s" transition pin cell]
    foreach entry [lrange $over 0 [expr {$listed_count - 1}]] {
      lassign $entry transition name cell
      say [format "----  %7.1f ps  %-50s  %s" $transition $name $cell]
    }
    if {[llength $over] > $listed_count} { say "----  [expr {[llength $over] - $listed_count}] more not listed" }
  }
}

# Verdict
set label "clock transition[expr {[info exists ::env(LEVEL)] ? " $::env(LEVEL)" : ""}]"
if {[catch {
  set report_path [setting REPORT]
  file mkdir [file dirname $report_path]
  set report [open $report_path w]
} message]} {
  judge FAIL "report" "cannot write: [lindex [split $message \n] 0]"
} elseif {[catch run_level message]} {
  judge FAIL "run" "cannot run: [lindex [split $message \n] 0]"
}
set failed [llength [lsearch -all -exact $results FAIL]]
set passed [llength [lsearch -all -exact $results PASS]]
say "[expr {$failed || !$passed ? "FAIL" : "PASS"}]  $label: $passed passed, $failed failed"
if {$report ne ""} { close $report }
exit [expr {$failed || !$passed ? 1 : 0}]
