# ---------------------------------------------------------------------------
# top_eco.tcl : threshold-voltage swaps on the routed top
# ---------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/tcl/corners.tcl
read_corners $::env(SLICE_VIEWS)/cpl_slice_CORNER.lib
source $::env(PROJECT_ROOT)/flow/tcl/stage_checks.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $::env(STAGE_SDC)
set block [ord::get_db_block]
check_macros

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Parasitics
# The routed wires are read from the extraction, each corner on its own.
foreach corner {SS FF} {
  read_spef -corner $corner $::env(STAGE_SPEF)
}

# The resizer asks for wire values before any move, though a swap adds no
# wire.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M6

proc report_state {label} {
  puts "repair round, $label"
  foreach corner {SS FF} {
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators -format slack_only
}
report_state "extracted input"

# Cells as routed
set routed_cells [dict create]
set routed_pins  [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set routed_cells [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight] {*}[$inst getLocation]]
  dict set routed_pins [$inst getName] [lmap iterm [$inst getITerms] {
    list [[$iterm getMTerm] getName] [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
  }]
}

# Setup repair
# Only threshold-voltage swaps, whose twins have the same outline and pins,
# so that every routed wire stays as it is. On top route 19 the buffers
# that a repair inserted after detailed route were placed up to 165 um
# from their nets, and its incremental global route of 13,410 nets did not
# end. A repair by sizing and hold buffers (11 cells) then stopped in the
# detailed router's pin access, at two scan-enable pins of unchanged
# cells (DRT-1231). Hold and slew are therefore repaired before detailed
# route, in the route stage.
# The resizer fails in the global router's callback unless an incremental
# global route is open, and that callback takes the routed wire off every
# net of a swapped cell (9 open nets after the second make signoff). Each
# net's wire is therefore detached for the swaps and attached again after
# them, and the incremental route is never closed, so nothing is routed.
set routed_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $wire detach
  lappend routed_wires $net $wire
}
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -start_incremental -resistance_aware
# The move list alone still let the last phase size one cell up and swap
# the pins of another (top route 25), so every other move is barred too.
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp
foreach {net wire} $routed_wires {
  $wire attach $net
}
report_state "after the swaps"

# Outlines kept
set swapped 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $routed_cells $name]} { error "repair round added $name" }
  set routed [dict get $routed_cells $name]
  if {[lrange $routed 1 end] ne [list [$master getWidth] [$master getHeight] {*}[$inst getLocation]]} {
    error "repair round changed the outline or place of $name"
  }
  if {[lindex $routed 0] ne [$master getName]} { incr swapped }
  set pins [lmap iterm [$inst getITerms] {
    list [[$iterm getMTerm] getName] [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
  }]
  if {$pins ne [dict get $routed_pins $name]} { error "repair round changed the connections of $name" }
}
puts "repair round: $swapped cells swapped to another threshold voltage"
set unrouted 0
foreach {net wire} $routed_wires {
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} { error "repair round left $unrouted routed nets without their wires" }
foreach name [dict keys $routed_cells] {
  if {[$block findInst $name] eq "NULL"} { error "repair round removed $name" }
}
global_connect
check_supply_pins

write_db $::env(STAGE_OUTPUT)
