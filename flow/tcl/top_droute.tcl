# ---------------------------------------------------------------------------
# top_droute.tcl : top detailed routing
# ---------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/tcl/corners.tcl
read_corners $::env(SLICE_VIEWS)/cpl_slice_CORNER.lib
source $::env(PROJECT_ROOT)/flow/tcl/stage_checks.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $::env(STAGE_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7

# Detailed route
# The guides come from the global route stage's database. Each round
# writes its violations, so a run that stalls can be mapped.
set report_dir [file dirname $::env(STAGE_OUTPUT)]
detailed_route \
  -output_drc           $report_dir/route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter      $::env(TOP_ROUTE_ITERATIONS) \
  -verbose              1

# Reports
estimate_parasitics -global_routing
foreach corner {SS FF} {
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_latency -scenes SS -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(STAGE_OUTPUT)
