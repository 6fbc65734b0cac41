# ---------------------------------------------------------------------------
# top_cts.tcl : top clock trees and timing repair
# ---------------------------------------------------------------------------

# Libraries, setup and hold corners
source $::env(PROJECT_ROOT)/flow/tcl/corners.tcl
read_corners $::env(SLICE_VIEWS)/cpl_slice_CORNER.lib
source $::env(PROJECT_ROOT)/flow/tcl/stage_checks.tcl
source $::env(PROJECT_ROOT)/flow/tcl/repeater_rows.tcl
read_db $::env(STAGE_INPUT)
read_constraints $::env(STAGE_SDC)
set block [ord::get_db_block]
check_macros

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# Parasitic estimate
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock  -layer M6
set_wire_rc -signal -h_resistance 0.0118619 -h_capacitance 0.176146 \
                    -v_resistance 0.0125311 -v_capacitance 0.147030

# Clock trunks on M6 and M7
# The global router keeps every clock net that drives no register on the
# clock layers, so the trunks above the leaf buffers stay on M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7

# Slice clock pins
# The builder puts hardened blocks on a macro tree of its own, which fed
# four slices from one leaf buffer over up to 174 um of unbuffered wire
# and clocked them late at FF. The slices' clock pins are taken off the
# tree here and get branches of their own below.
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cpl_slice"} continue
  set iterm [$inst findITerm clk_core]
  lappend slice_pins $iterm
  $iterm disconnect
}
puts "slice spine: [llength $slice_pins] slice clock pins taken off the builder's tree"

# Register trees
# The global router took the double-spacing rule off one clock net at a
# time to relieve congestion and restarted its rounds after each, so the
# trees get no non-default rule.
# The builder moves a tree buffer that falls on a blockage, and the branch
# point of the register tree's east half lies on the monitor keep-out. Its
# buffers went to x = 62 um, about 90 um west of their sinks, and 29 leaf
# buffer inputs saw 135 ps. Without that, the buffer is placed on the
# keep-out and legalized to the nearest row beside it (x = 147.7 um).
clock_tree_synthesis \
  -root_buf                     BUFx12_ASAP7_75t_L \
  -buf_list                     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -no_obstruction_aware \
  -apply_ndr                    none \
  -sink_clustering_enable \
  -sink_clustering_size         16 \
  -sink_clustering_max_diameter 25 \
  -balance_levels \
  -repair_clock_nets
set_propagated_clock [all_clocks]
pull_into_band
detailed_placement


# Constraints on the tree
# Port delays count from the mean clock arrival at the registers, which
# exists only now.
set ::clock_tree_built 1
read_constraints $::env(STAGE_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Slice clock spine
# ---------------------------------------------------------------------------
# A BUFx12 beside the clock port drives a spine along the middle of the
# band to a BUFx12 in each slot, and each slot's buffer drives one BUFx12
# per slice at the band edge under the slice's clock pin. Delay
# stages (BUFx2) ahead of a slice's own buffer bring its flip-flops, at the
# mean of the view's shortest and longest clock path, to the median arrival
# at the top's flip-flops at SS. The spine's own delay is more than that
# target allows, so the register tree starts later (below).
proc view_insertion {} {
  set source [open $::env(SLICE_VIEWS)/cpl_slice_SS.lib]
  set text [read $source]
  close $source
  foreach type {min max} {
    set pattern "timing_type : ${type}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
    if {![regexp $pattern $text - path($type)]} { error "no ${type}_clock_tree_path in the slice's SS view" }
  }
  return [expr {($path(min) + $path(max)) / 2.0}]
}

proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

set flop_clocks [get_pins -of_objects [get_cells [all_registers -clock clk_core -edge_triggered] -filter "ref_name != cpl_slice"] \
                   -filter "is_clock"]
set arrivals [lsort -real [lmap pin $flop_clocks {get_property $pin arrival_max_rise}]]
set flop_median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set insertion [view_insertion]
set target [expr {$flop_median - $insertion}]
puts [format "slice spine: top flip-flops %.1f to %.1f ps, median %.1f ps, slice insertion %.1f ps, target at the slice pins %.1f ps" \
  [lindex $arrivals 0] [lindex $arrivals end] $flop_median $insertion $target]

# Band and clock port
lassign [band_row_range] band_bottom band_top
set margin      [ord::microns_to_dbu 1.0]
set port_net    [$block findNet clk_core]
set port_box    [[lindex [$port_net getBTerms] 0] getBBox]
set spine_y     [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set spine_x     [expr {[$port_box xMax] + 2 * $margin}]

set leaf_master  [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# place_buffer NAME MASTER X Y INPUT_NET: a placed buffer and its output net
proc place_buffer {name master x y input} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block [string map {clkbuf clknet clkdly clknet_dly} $name]]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Spine repeaters
# As one net of about 190 um, the spine kept 119.3 ps at the last slot
# buffer after sizing (top tree 26). A BUFx12 halfway between each two
# slot buffers repeats it, and each slot buffer hangs on the piece that
# passes it.
set piece [place_buffer clkbuf_slice_spine $leaf_master $spine_x $spine_y $port_net]
set slot_xs [lsort -integer -unique [lmap iterm $slice_pins {lindex [$iterm getAvgXY] 1}]]
foreach slot_x $slot_xs next_x [lrange $slot_xs 1 end] {
  set slot_net($slot_x) [place_buffer clkbuf_slice_slot_$slot_x $leaf_master $slot_x $spine_y $piece]
  if {$next_x eq ""} break
  set repeater_x [expr {($slot_x + $next_x) / 2}]
  set piece [place_buffer clkbuf_slice_spine_$repeater_x $leaf_master $repeater_x $spine_y $piece]
}

# build_branch INDEX ITERM STAGES: a slice's delay stages and own buffer
proc build_branch {index iterm stages} {
  global band_top band_bottom margin slot_net leaf_master delay_master
  lassign [$iterm getAvgXY] - pin_x pin_y
  set edge_y [expr {$pin_y > $band_top ? $band_top - $margin : $band_bottom + $margin}]
  set net $slot_net($pin_x)
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set net [place_buffer clkdly_slice_${index}_$stage $delay_master $pin_x $edge_y $net]
  }
  set net [place_buffer clkbuf_slice_$index $leaf_master $pin_x $edge_y $net]
  $iterm connect $net
}

proc remove_branch {index iterm} {
  global block
  $iterm disconnect
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name eq "clkbuf_slice_$index" || [string match clkdly_slice_${index}_* $name]} {
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$pin isOutputSignal]} { odb::dbNet_destroy $net }
      }
      odb::dbInst_destroy $inst
    }
  }
}

# The timer does not see every arrival that new buffers change, so each
# measurement starts from arrivals computed afresh, and every slice is
# measured before any branch is rebuilt.
proc measure_branches {} {
  global slice_pins
  pull_into_band
  detailed_placement
  estimate_parasitics -placement
  sta::arrivals_invalid
  set arrivals {}
  foreach iterm $slice_pins { lappend arrivals [pin_arrival $iterm] }
  return $arrivals
}

set stage_delay 18.0
foreach iterm $slice_pins {
  set index [regsub -all {\D} [[$iterm getInst] getName] {}]
  set stages($index) 0
  set step($index) $stage_delay
  build_branch $index $iterm 0
}
set slowest [tcl::mathfunc::max {*}[measure_branches]]
puts [format "slice spine: slowest slice without delay stages %.1f ps, target %.1f ps" $slowest $target]

# Register tree delay
# Where the slowest slice comes later than the target, the top's own tree
# starts later by as much, through BUFx12 stages beside the clock port, and
# the target follows the top's flip-flops. BUFx4 stages gave 30 ps each but
# left the builder's root net with a 135 ps transition.
set root_delay 28.0
set root_stages [expr {max(0, int(round(($slowest - $target) / $root_delay)))}]
if {$root_stages} {
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clkbuf_slice_spine"} { lappend loads $iterm }
  }
  foreach iterm $loads { $iterm disconnect }
  set net $port_net
  set root_master $leaf_master
  for {set stage 1} {$stage <= $root_stages} {incr stage} {
    set net [place_buffer clkdly_tree_$stage $root_master $spine_x $spine_y $net]
  }
  foreach iterm $loads { $iterm connect $net }
  measure_branches
  set arrivals [lsort -real [lmap pin $flop_clocks {get_property $pin arrival_max_rise}]]
  set flop_median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set target [expr {$flop_median - $insertion}]
  puts [format "slice spine: %d delay stages ahead of the register tree, top flip-flops %.1f to %.1f ps, median %.1f ps, target %.1f ps" \
    $root_stages [lindex $arrivals 0] [lindex $arrivals end] $flop_median $target]
}

# Each round corrects each slice's delay stages by the delay per stage
# that its last change showed.
for {set round 1} {$round <= 4} {incr round} {
  set arrivals [measure_branches]
  set changed 0
  foreach iterm $slice_pins arrival $arrivals {
    set index [regsub -all {\D} [[$iterm getInst] getName] {}]
    if {[info exists last_stages($index)] && $last_stages($index) != $stages($index)} {
      set slope [expr {($arrival - $last_arrival($index)) / ($stages($index) - $last_stages($index))}]
      if {$slope > 4.0} { set step($index) $slope }
    }
    set correction [expr {int(round(($target - $arrival) / $step($index)))}]
    if {$stages($index) + $correction < 0} { set correction [expr {-$stages($index)}] }
    puts [format "slice spine: round %d slice %s arrival %.1f ps with %d stages of %.1f ps, %+d" \
      $round $index $arrival $stages($index) $step($index) $correction]
    if {$correction == 0 || $round == 4} continue
    set last_arrival($index) $arrival
    set last_stages($index) $stages($index)
    incr stages($index) $correction
    remove_branch $index $iterm
    build_branch $index $iterm $stages($index)
    incr changed
  }
  if {!$changed} break
}
set_dont_touch [get_nets {clknet_slice_* clknet_dly_*}]
sta::arrivals_invalid
foreach iterm $slice_pins {
  puts [format "slice spine: %s arrival %.1f ps at SS" [[$iterm getInst] getName] [pin_arrival $iterm]]
}

# ---------------------------------------------------------------------------
# Lone early registers
# ---------------------------------------------------------------------------
# The builder leaves a few registers alone on a branch buffer's net, ahead
# of every other register (one at 328.4 ps where the next came at 363.0 ps
# on this estimate, and 330.7 against 338.8 and 347.0 ps in flat timing of
# top route 15). Each register more than 15 ps ahead of the first
# percentile of the top's arrivals gets BUFx2 stages beside it, one per
# 18 ps that it is ahead.
estimate_parasitics -placement
sta::arrivals_invalid
set arrivals [lsort -real [lmap pin $flop_clocks {get_property $pin arrival_max_rise}]]
set first_percentile [lindex $arrivals [expr {[llength $arrivals] / 100}]]
set lone 0
foreach pin $flop_clocks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival >= $first_percentile - 15.0} continue
  set sink_stages [expr {max(1, int(round(($first_percentile - $arrival) / $stage_delay)))}]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  set net [$iterm getNet]
  $iterm disconnect
  for {set stage 1} {$stage <= $sink_stages} {incr stage} {
    set net [place_buffer clkdly_sink_${lone}_$stage $delay_master $x $y $net]
  }
  $iterm connect $net
  puts [format "lone register %s at %.1f ps, first percentile %.1f ps, %d stages" \
    [get_full_name $pin] $arrival $first_percentile $sink_stages]
  incr lone
}
if {$lone} {
  pull_into_band
  detailed_placement
  set_dont_touch [get_nets clknet_dly_sink_*]
}

# Port delays count from the mean arrival at the registers, which the tree
# delay has moved
read_constraints $::env(STAGE_SDC)
unset_case_analysis [get_ports scan_en]

# Scan chains along the tree
source $::env(PROJECT_ROOT)/flow/tcl/scan_reorder.tcl
reorder_scan_chains
estimate_parasitics -placement

# Clock transition
# The timer holds clock pins to the data limit, so the clock limit of 60 ps
# at SS is applied here by sizing the tree's drivers, 5 ps under it for the
# difference between estimated and extracted wires.
source $::env(PROJECT_ROOT)/flow/tcl/clock_transition.tcl
repair_clock_transition 55
pull_into_band
detailed_placement
estimate_parasitics -placement


puts "clock tree, before repair"
foreach corner {SS FF} {
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
set slices [get_cells -filter "ref_name == cpl_slice" *]
report_clock_latency -scenes SS -digits 1

report_clock_skew -setup -scenes SS -digits 1
report_clock_skew -hold -scenes FF -digits 1

# Setup and hold repair
# Hold is repaired at FF and SS together, with a 10 ps margin for the
# difference between estimated and extracted wires. The band has room for
# about a tenth more cells, so the repair may add that many. A repair that
# runs out of buffers (RSZ-0060) keeps what it inserted, and the hold that
# is left is reported below.
# The hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which
# the platform's list of barred cells takes out with every xp cell. With
# plain buffers, 4,173 cells still left -8.8 ps at FF.
repair_design -slew_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 10} message]} {
  puts "hold repair stopped: $message"
}
set_dont_use $delay_cells
pull_into_band
detailed_placement
check_placement
estimate_parasitics -placement
global_connect
check_supply_pins

# Reports
puts "clock tree, after repair"
foreach corner {SS FF} {
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_skew -setup -scenes SS -digits 1
report_clock_skew -hold -scenes FF -digits 1
report_checks -path_delay max -scenes SS -group_path_count 5 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -scenes FF -group_path_count 5 -endpoint_path_count 1 -digits 1
report_checks -path_delay max -scenes SS -through [get_pins -of_objects $slices -filter "direction == input"] -digits 1
report_checks -path_delay min -scenes FF -through [get_pins -of_objects $slices -filter "direction == input"] -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cts
report_design_area

# Buffers that the scan reorder left without a load, deleted after the
# last command of the timer (scan_reorder.tcl)
puts "scan reorder: [remove_idle_buffers $block] idle buffers removed"

write_db $::env(STAGE_OUTPUT)
