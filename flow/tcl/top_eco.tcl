# ---------------------------------------------------------------------------
# top_eco.tcl : repair round on the routed top, extracted parasitics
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
set_routing_layers -signal M2-M7 -clock M6-M7

# Parasitics
# The routed wires are read from the extraction, each corner on its own.
# Nets that the repair adds or changes get the route stage's estimate,
# with the capacitance scaled by 1.4, the ratio of extracted to estimated
# capacitance on top route 17's long nets.
foreach corner {SS FF} {
  read_spef -corner $corner $::env(STAGE_SPEF)
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M6
scale_wire_capacitance 1.4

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
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
# Buffers inserted after detailed route cannot sit where their nets need
# them: on top route 19 the repair placed 7,885 of them, some 165 um from
# their nets, and its incremental global route of 13,410 nets did not end.
# This round therefore sizes cells for setup and adds a few hold buffers.
# Slew is repaired before detailed route, in the route stage.
remove_fillers
global_route -start_incremental -resistance_aware
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffering -skip_gate_cloning
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
if {[catch {repair_timing -hold -hold_margin 5 -setup_margin 5 -max_buffer_percent 0.5} message]} {
  puts "hold repair stopped: $message"
}
set_dont_use $delay_cells

# Legalization
# Cells that the repair left as they were are locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $routed_cells $name]} continue
  if {[lindex [dict get $routed_cells $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Nets to route again
# Every net on a new, resized or moved cell loses its wires and is routed
# again from a new guide.
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] &&
      [dict get $routed_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed_nets [$net getName] $net
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "repair round: $changed_cells new, resized or moved cells, [dict size $changed_nets] nets routed again"
global_route -end_incremental -resistance_aware

estimate_parasitics -global_routing
report_state "after repair, changed nets estimated"

# Detailed route
# The routed nets stay, so the router connects the changed nets and then
# works on the markers left by the route stage, for a few rounds only.
set report_dir [file dirname $::env(STAGE_OUTPUT)]
detailed_route \
  -output_drc           $report_dir/eco_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter      $::env(ECO_ROUTE_ITERATIONS) \
  -verbose              1

# Decap and filler
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_supply_pins
check_placement

write_db $::env(STAGE_OUTPUT)
