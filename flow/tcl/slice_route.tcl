# ---------------------------------------------------------------------------
# slice_route.tcl : slice global and detailed routing
# ---------------------------------------------------------------------------

# Libraries, setup and hold corners
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

source $::env(PROJECT_ROOT)/flow/tcl/corners.tcl
source $::env(PROJECT_ROOT)/flow/tcl/stage_checks.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $::env(STAGE_SDC)
set block [ord::get_db_block]
check_macros

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# Scan enable
# The functional SDC holds scan_en at 0. Freed, it gets the shift mode's
# driver, so that repair sizes its net, and the shift mode's earliest
# arrival with no latest one, so that hold repair sees its paths to the SE
# pins and setup is left alone.
unset_case_analysis [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# Wire capacitance
# Extraction of slice route 7 read 1.12 times the estimated capacitance on
# the median net, 1.3 at the 90th percentile, with the resistance
# unchanged, and 8 pins stayed over 90 ps.
scale_wire_capacitance 1.1

# Input port buffers
# An input that meets logic directly gets one buffer beside its pin, so
# that every port has a buffer and repair_design sizes it with the rest.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  insert_buffer \
    -buffer_cell BUFx4_ASAP7_75t_L \
    -net         [get_nets [$net getName]] \
    -location    [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name port_buffer_[regsub -all {\W+} $name _]
  puts "port buffer on $name"
}

# Routing layers
# The clock trunks keep to M5 and M6. A 10% reserve on the horizontal
# layers leaves the detailed router room at the register file pins. The
# vertical layers keep none, because about 1,300 nets cross the foot of the
# register file stacks, where the logic column's M3 and the core's M5 give
# about 1,500 tracks. At a 5% reserve the global route of the first
# placement left 535 overflow there.
set_routing_layers -signal M2-M6 -clock M5-M6
set_global_routing_layer_adjustment M2-M6 0.10
set_global_routing_layer_adjustment M3 0.0
set_global_routing_layer_adjustment M5 0.0

# Global route
# Layer assignment runs resistance aware, which keeps the clock trunks on
# M6. Without it, a trunk that meets one horizontal edge with no free M6
# track drops to M4 there and then takes M4 for its other horizontal runs
# as well, because M4 needs fewer vias. Each global_route call sets the
# option afresh, so the incremental calls after repair carry it too.
set report_dir [file dirname $::env(STAGE_OUTPUT)]
pin_access
global_route -resistance_aware -congestion_report_file $report_dir/route_congestion.rpt -verbose

# Repair on routed wires
# Extraction read up to a third more slew than the global route estimate
# on short nets in the pin-edge strip (72 to 96 ps), so the margin is 25%.
estimate_parasitics -global_routing

# Return ports
# Repair sees the return ports' nets before the legalization and the whole
# global route after it, which lengthen them. In slice route 23, 16 ports
# read 90 to 98.9 ps after extraction at the SDC's 25 fF, while the
# estimate after the detailed route came within 3 ps of extraction. A
# tighter transition limit on the ports does not reach repair, which found
# the same 648 violations at 70 and 55 ps, so repair sizes the return
# drivers for 40 fF instead. Before amendment A, drivers sized up so left
# the strip too little room, and the route after the repair overflowed by
# 730 and 297 (slice routes 15 and 18).
set_load 40 [get_ports {ret_data* ret_valid}]

repair_design -slew_margin 25

# The SDC's load again for timing repair and the reports
set_load 25 [get_ports {ret_data* ret_valid}]

# Setup and hold repair
# Both keep 15 ps of setup slack on the estimate, since a return path
# through six wire buffers lost over 7 ps to the extracted wires.
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 15 -max_buffer_percent 40

# Clock transition
# Applied again on the global route's wires, 5 ps under the 60 ps limit
source $::env(PROJECT_ROOT)/flow/tcl/clock_transition.tcl
repair_clock_transition 55

# Legalization of the repair's cells
# The legalization moves cells up to 39 um out of the full strip, and the
# incremental global route after it had not ended after 40 minutes (slice
# route 13), so the slice is routed again whole.
detailed_placement
check_placement
global_route -resistance_aware -congestion_report_file $report_dir/route_congestion_repair.rpt -verbose

# Antennas
# The kit's technology LEF has no antenna rules and its library no diode,
# so there is nothing to repair. The check still runs, to fail on any
# rule that a changed LEF brings.
check_antennas -report_file $report_dir/route_antennas.rpt

# Decap and filler
# Every gap in the rows is filled before detailed routing, so that the
# router sees the decap cells' supply shapes. Decap takes what it can, and
# filler closes the odd gaps. SLVT cells sit on their own implant, so
# their rows take the SLVT versions.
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

# Detailed route
# The router reached 2 violations by its 22nd round and kept them for ten
# more, so it stops after a set number of rounds.
detailed_route \
  -output_drc       $report_dir/route_drc.rpt \
  -droute_end_iter  $::env(SLICE_ROUTE_ITERATIONS) \
  -verbose          1

# Reports
estimate_parasitics -global_routing
foreach corner {SS FF} {
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_latency -scenes SS -digits 1
report_clock_latency -scenes FF -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(STAGE_OUTPUT)
