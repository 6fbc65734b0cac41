# ---------------------------------------------------------------------------
# slice_views.tcl : slice abstract and timing model for the top
# ---------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/tcl/stage_checks.tcl
read_db $::env(STAGE_INPUT)
set view $::env(VIEW)

# Abstract
# M1 to M5 are blocked whole, so the top routes over the slice on M7 only.
# The M6 obstruction is taken out and M6 keeps only its supply pins, because
# the global router blocks its top layer over a macro's obstruction on the
# layer below: with a whole M6 it left M7 no track over any slice. The top
# reserves M6 over each slice with an obstruction of its own.
if {$view eq "lef"} {
  set whole $::env(STAGE_OUTPUT).whole
  write_abstract_lef -bloat_occupied_layers $whole
  set source [open $whole]
  set text [read $source]
  close $source

  set obs_start [string first "\n  OBS\n" $text]
  if {$obs_start < 0} { error "abstract has no obstructions" }
  set pins [string range $text 0 [expr {$obs_start - 1}]]
  set obs  [string range $text $obs_start end]
  if {[regsub {\n\s*LAYER M6 ;\n\s*RECT [^\n]*;} $obs {} obs] != 1} {
    error "abstract has no single M6 obstruction to take out"
  }
  foreach layer {M1 M2 M3 M4 M5} {
    if {![regexp "\n\\s*LAYER $layer ;\n\\s*RECT " $obs]} { error "abstract has no $layer obstruction" }
  }

  # Each obstruction covers the whole outline. The occupied area of the
  # routed slice reaches 0.08 um higher than the placed slice's, and the
  # top is placed on the one and signed off on the other.
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $pins - width height]} { error "abstract has no size" }
  set rects [regsub -all {RECT [^\n]*;} $obs "RECT  0 0 $width $height ;" obs]
  if {$rects != [regexp -all {LAYER [^\n]*;} $obs]} { error "abstract has a layer with more than one obstruction" }

  set abstract [open $::env(STAGE_OUTPUT) w]
  puts -nonewline $abstract $pins$obs
  close $abstract
  file delete $whole
  puts "abstract: M1 to M5 blocked whole, M6 left to the supply pins"
  exit
}

# Libraries of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${view}_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Parasitics
# The routed slice gives its extracted parasitics and its clock tree. A
# placed slice, as continuous integration builds it, gives estimates and an
# ideal clock.
set spef [file rootname $::env(STAGE_INPUT)].spef
if {[file exists $spef]} {
  set ::clock_tree_built 1
  read_constraints $::env(STAGE_SDC)
  set_propagated_clock [all_clocks]
  read_spef $spef
  puts "views: extracted parasitics from $spef, propagated clock"
} elseif {[llength [get_cells -quiet clkbuf_*]]} {
  set ::clock_tree_built 1
  read_constraints $::env(STAGE_SDC)
  set_propagated_clock [all_clocks]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "views: estimated parasitics, propagated clock"
} else {
  read_constraints $::env(STAGE_SDC)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "views: estimated parasitics, ideal clock"
}

# Timing model
write_timing_model -library_name cpl_slice_$view -cell_name cpl_slice $::env(STAGE_OUTPUT)
