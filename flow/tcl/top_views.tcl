# ---------------------------------------------------------------------------
# top_views.tcl : top abstract and timing model for chip integration
# ---------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/tcl/stage_checks.tcl
read_db $::env(STAGE_INPUT)
set view $::env(VIEW)

# Abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT)
  exit
}

# Libraries of the corner
# One corner per session, because with several corners loaded the timing
# model of the fast corner is written with the slow corner's delays.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${view}_nldm_*.lib*]
  }
}
set slice_lib $::env(SLICE_VIEWS)/cpl_slice_$view.lib
if {![file exists $slice_lib]} { error "no slice timing view $slice_lib" }
read_liberty $slice_lib

# Constraints and parasitics
set ::clock_tree_built 1
read_constraints $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
set spef [file rootname $::env(STAGE_INPUT)].spef
if {![file exists $spef]} { error "no extracted parasitics $spef" }
read_spef $spef

# Timing model
write_timing_model -library_name suricate_cpl_$view -cell_name suricate_cpl $::env(STAGE_OUTPUT)
