# ---------------------------------------------------------------------------
# top_route.tcl : top global route, repair and fill
# ---------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/tcl/corners.tcl
read_corners $::env(SLICE_VIEWS)/cpl_slice_CORNER.lib
source $::env(PROJECT_ROOT)/flow/tcl/stage_checks.tcl
source $::env(PROJECT_ROOT)/flow/tcl/repeater_rows.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $::env(STAGE_SDC)
set block [ord::get_db_block]
check_macros

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Wire capacitance per layer
# The platform's values come from other designs. Fitted over the 22,308
# signal nets of 20 um or more in top route 25's extraction
# (scripts/layer_rc_fit.py), the top's wires carry 1.08 to 1.55 times
# their capacitance, the most on M6 and M7, while the resistance agrees.
# On the platform's values the repair here left 1,294 pins over 90 ps at
# SS in the extracted top. The fitted values are taken instead, so that
# the repair sees the slews that extraction reads.
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 0.2002
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 0.1875
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 0.2235
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 0.2070
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 0.2356
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.2282
set_wire_rc -clock -layer M6

# Routing layers
# The band carries every horizontal wire of the top, since M6 over the
# slices belongs to them, so its layers keep no reserve.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M6 $::env(TOP_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M7 0

# Global route
# Layer assignment runs resistance aware, which keeps the clock trunks on
# M6. Without it, a trunk that meets one horizontal edge with no free M6
# track drops to M4 there and then takes M4 for its other horizontal runs
# as well, because M4 needs fewer vias. Each call sets the option afresh.
set report_dir [file dirname $::env(STAGE_OUTPUT)]
pin_access
global_route -resistance_aware -congestion_iterations 50 -verbose \
  -congestion_report_file $report_dir/route_congestion.rpt

# Repair on routed wires
# Extraction read 4,808 pins over the 90 ps limit where this estimate had
# left none, nine in ten of them at 90 to 130 ps, and setup 29 ps short
# (top route 15). A slew margin of 20% inserted 5,471 repeaters, which
# filled the band's edges at the centre channel to 95% and stalled the
# detailed router there (top route 16). The margins stay small, and the
# repair round on extracted wires takes the rest.
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }
# Repeater rows out of sight
# The repair legalizes its buffers as it goes, and with the repeater rows
# above the band it found no place for 11 long-wire buffers over the
# slices. The rows, full with their locked repeaters, are taken away for
# the repair and put back before the stage's own legalization.
lassign [band_row_range] band_bottom band_top
set hidden_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} continue
  lappend hidden_rows [list [$row getName] [$row getSite] [$box xMin] [$box yMin] [$row getOrient] \
    [$row getSiteCount] [$row getSpacing]]
  odb::dbRow_destroy $row
}
puts "repeater rows out of sight for the repair: [llength $hidden_rows]"

estimate_parasitics -global_routing
repair_design -slew_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
# The tree stage has filled most of the band's room for hold buffers, so
# this repair may add 5% more. A repair that runs out of buffers (RSZ-0060)
# keeps what it inserted.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 5} message]} {
  puts "hold repair stopped: $message"
}
set_dont_use $delay_cells

# Slice input drivers
# A slice input pin above 80 ps here gets its driving buffer sized up to
# BUFx12f, as the slice's return drivers are. 80 ps is the limit over the
# 90th percentile of extracted to fitted capacitance per net (1.13). The
# channel repeaters stay as they are, since they are locked and packed in
# their rows, where a wider cell overlaps its neighbours. With them sized
# up as well, 796 drivers in all, the stage's legalization failed on 188
# overlaps and 304 cells off the rows (top route 26).
set strong_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set resized_drivers 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == cpl_slice"] -filter "direction == input"] {
  if {[get_property $pin slew_max] <= 80} continue
  set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  if {[$driver getPlacementStatus] eq "LOCKED"} continue
  if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_S?L$} [[$driver getMaster] getName] -> drive] && $drive < 12} {
    $driver swapMaster $strong_master
    incr resized_drivers
  }
}
puts "slice input drivers sized up: $resized_drivers"

# Clock transition
# Applied again on the global route's wires, 5 ps under the 60 ps limit
source $::env(PROJECT_ROOT)/flow/tcl/clock_transition.tcl
repair_clock_transition 55

# New cells keep one site free on each side, so that their pins are
# reached from more than one track among the repeaters.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} { lappend new_cells [$inst getName] }
}
puts "route stage: [llength $new_cells] new cells"
set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
foreach row $hidden_rows {
  lassign $row name site x y orient count spacing
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
}
global_route -start_incremental -resistance_aware
pull_into_band
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $report_dir/route_congestion_repair.rpt
set_placement_padding -instances [get_cells $new_cells] -left 0 -right 0
check_placement

# Antennas
# The kit's technology LEF has no antenna rules, so nothing is repaired.
# The check still runs, to fail on any rule that a changed LEF brings.
check_antennas -report_file $report_dir/route_antennas.rpt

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
