# ---------------------------------------------------------------------------
# slice_cts.tcl : slice clock tree and timing repair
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

source $::env(PROJECT_ROOT)/flow/tcl/stage_checks.tcl
read_db $::env(STAGE_INPUT)
read_constraints $::env(STAGE_SDC)
set block [ord::get_db_block]
check_macros

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# Parasitic estimate
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# Clock trunks on M5 and M6
# The global router keeps every clock net that drives no register on the
# clock layers, so the trunk above the leaf buffers stays on M5 and M6 and
# the leaf nets reach their flip-flops on the signal layers.
set_routing_layers -signal M2-M6 -clock M5-M6

# Register file clocks off the tree
# The tree builder puts macro clock pins on a tree of their own, which
# clocked the register files far from the flip-flops. Their read and write
# clocks are taken off clk_core here and hung on the register tree below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# Clock tree
# No non-default rule: at the foot of the register file stacks every
# vertical track is needed, and the global router took the double-spacing
# rule off one clock net at a time and restarted its rounds after each
# (five restarts in 35 minutes, slice route 12).
clock_tree_synthesis \
  -root_buf                     BUFx12_ASAP7_75t_L \
  -apply_ndr                    none \
  -buf_list                     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size         16 \
  -sink_clustering_max_diameter 25 \
  -balance_levels \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# Register file clocks on the tree
# Each register file gets a BUFx12 of its own near its clock pins, and the
# four files of each half of the slice a BUFx12 above those, fed from the
# net that clocks the write data's clock gate. The files are then clocked
# about 40 ps ahead of the mean of the flip-flops (25 ps at FF), which
# covers most of their 50 ps input hold time without a delay chain at each
# of the 1,150 inputs. The read data leaves early by as much, and the write
# and read commands have over 400 ps of setup slack to spare.
set root_net [get_nets -of_objects [get_pins u_write_gate.u_icg/CLK]]
set root_dbnet [$block findNet [get_full_name $root_net]]
puts "register files hung on [get_full_name $root_net]"

foreach iterm $sram_clock_pins {
  $iterm connect $root_dbnet
}
set core [$block getCoreArea]
set core_center [expr {([$core xMin] + [$core xMax]) / 2}]

# Each file's buffer stands on the M5 ground strap nearest its clock pins
# that crosses a row there, not at the pins. The east column's rows end
# 5.2 um past their last strap, and a BUFx12 at that end drew the slice's
# worst VSS drop (1.01%, slice route 7).
set strap_xs {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
    lappend strap_xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
proc strap_near_pin {block strap_xs pin_x pin_y} {
  set best {}
  foreach x [lsort -unique -integer $strap_xs] {
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$x < [$box xMin] || $x > [$box xMax] || $pin_y < [$box yMin] || $pin_y >= [$box yMax]} continue
      if {$best eq "" || abs($x - $pin_x) < abs($best - $pin_x)} { set best $x }
    }
  }
  return $best
}

set halves [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set suffix [regsub -all {\W+} $name _]
  lassign [[$inst findITerm rclk] getAvgXY] found pin_x pin_y
  set buffer_x [strap_near_pin $block $strap_xs $pin_x $pin_y]
  puts [format "%s clock buffer at x %.3f um, pins at %.3f um" $name \
    [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $pin_x]]
  insert_buffer \
    -buffer_cell BUFx12_ASAP7_75t_L \
    -net         $root_net \
    -load_pins   [concat [get_pins $name/rclk] [get_pins $name/wclk]] \
    -location    [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clkbuf_$suffix \
    -net_name    clknet_$suffix
  set half [expr {$pin_x < $core_center ? "west" : "east"}]
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/rclk]] -filter "direction == output"]]
  dict lappend halves $half [list [get_pins -of_objects $buffer -filter "direction == input"] $pin_x $pin_y]
}
dict for {half loads} $halves {
  set pins [lmap load $loads {lindex $load 0}]
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
  insert_buffer \
    -buffer_cell BUFx12_ASAP7_75t_L \
    -net         $root_net \
    -load_pins   $pins \
    -location    [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_sram_$half \
    -net_name    clknet_sram_$half
}

# The half buffers stand at the middle of their stacks, about 72 um of wire
# from the root net's driver, and that wire alone put their inputs above
# 60 ps at SS. One buffer halfway feeds both.
foreach iterm [$root_dbnet getITerms] {
  if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] driver_x driver_y }
}
set half_buffers [get_cells {clkbuf_sram_west* clkbuf_sram_east*}]
set half_x 0
set half_y 0
foreach buffer $half_buffers {
  lassign [[$block findInst [get_full_name $buffer]] getLocation] x y
  set half_x [expr {$half_x + $x / 2}]
  set half_y [expr {$half_y + $y / 2}]
}
insert_buffer \
  -buffer_cell BUFx12_ASAP7_75t_L \
  -net         $root_net \
  -load_pins   [get_pins -of_objects $half_buffers -filter "direction == input"] \
  -location    [list [ord::dbu_to_microns [expr {($driver_x + $half_x) / 2}]] \
                     [ord::dbu_to_microns [expr {($driver_y + $half_y) / 2}]]] \
  -buffer_name clkbuf_sram_feed \
  -net_name    clknet_sram_feed
foreach net [$block getNets] {
  if {[string match clknet_*sram* [$net getName]]} { $net setSigType CLOCK }
}
detailed_placement

# Constraints on the tree
# Port delays count from the mean clock arrival at the registers, which
# exists only now.
set ::clock_tree_built 1
read_constraints $::env(STAGE_SDC)

# Scan enable free, as in placement
unset_case_analysis [get_ports scan_en]

# Scan chains along the tree
# Stitched by location, a chain hops between the flip-flops of different
# leaf buffers at every few steps. Ordered by leaf net and arrival, the
# endpoints that missed hold before repair went from 577 to 353, and the
# hold buffers from 944 to 699 (slice route 21 in the run records).
estimate_parasitics -placement
source $::env(PROJECT_ROOT)/flow/tcl/scan_reorder.tcl
reorder_scan_chains
puts "scan reorder: [remove_idle_buffers $block] idle buffers removed"
estimate_parasitics -placement

# Clock transition
# The timer holds clock pins to the data limit, so the clock limit of 60 ps
# at SS is applied here by sizing the tree's drivers, 5 ps under it for the
# difference between estimated and extracted wires.
source $::env(PROJECT_ROOT)/flow/tcl/clock_transition.tcl
repair_clock_transition 55
detailed_placement
estimate_parasitics -placement
puts "clock tree, before repair"
foreach corner {SS FF} {
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}

# Setup and hold repair
# Both corners are loaded, so hold is repaired at FF and SS together, with
# a margin of 5 ps, and the route stage repairs hold again at 10 ps on the
# global route's wires. The hold buffers stand mostly in the strip at the
# pin edge, on scan paths, and at a 10 ps margin here (1,273 of them) the
# route after the route stage's repair overflowed there (slice route 18).
# The buffer limit is raised to 40% of the cells.
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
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
report_clock_latency -scenes SS -digits 1
report_clock_latency -scenes FF -digits 1
report_clock_skew -setup -scenes SS -digits 1
report_clock_skew -hold -scenes FF -digits 1
report_checks -path_delay max -scenes SS -group_path_count 3 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -scenes FF -group_path_count 3 -endpoint_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cts
report_design_area

write_db $::env(STAGE_OUTPUT)
