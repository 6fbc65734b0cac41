# ---------------------------------------------------------------------------
# slice_pins.tcl : slice pin groups and pin-edge registers
# ---------------------------------------------------------------------------

# Height of the strip between the pin edge and the register file stacks
proc strip_top {} {
  set block [ord::get_db_block]
  set top [[$block getCoreArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set top [expr {min($top, [[$inst getBBox] yMin])}] }
  }
  return $top
}

# Pins
# The write data and return bits of the west stack's register files (0 to
# 3) take the west half of the south edge, those of the east stack the east
# half, so that each half's bits sit under its own files and, at the top,
# across the band from the other slice of the column half. The byte enables
# and the narrow command, control and scan pins go on M4 on the long edges
# within the strip's height, each beside the stack that it serves, as far
# as it serves one.
#
# The write data and byte enables of the upper two files of each stack (2,
# 3, 6 and 7) go on M4 on their stack's long edge beside those files, and
# the top brings them up the channel. With every pin on the south edge,
# about 1,300 nets crossed the foot of the stacks, the logic column's M3
# and M5 were 92% and 88% full from there to y = 72 um, and the detailed
# router kept over 12,000 violations after five rounds (slice routes 20
# and 21). The 288 pins off the south edge leave it 769.
proc place_slice_pins {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set middle [expr {$width / 2}]

  # Clock pin in the middle of the pin edge, on an M5 track
  set pitch  0.048
  set offset 0.012
  set clock_x [expr {$offset + round(($middle - $offset) / $pitch) * $pitch}]
  place_pin -pin_name clk_core -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.096} -force_to_die_boundary

  set groups [dict create west_edge {} east_edge {} west_side {} east_side {} west_far {} east_far {}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk_core"} continue
    if {[regexp {^wr_data\[(\d+)\]$} $name -> bit] && $bit / 64 % 4 >= 2} {
      dict lappend groups [expr {$bit < 256 ? "west_far" : "east_far"}] $name
    } elseif {[regexp {^wr_be\[(\d+)\]$} $name -> byte] && $byte / 8 % 4 >= 2} {
      dict lappend groups [expr {$byte < 32 ? "west_far" : "east_far"}] $name
    } elseif {[regexp {^(wr|ret)_data\[(\d+)\]$} $name -> kind bit]} {
      dict lappend groups [expr {$bit < 256 ? "west_edge" : "east_edge"}] $name
    } elseif {[regexp {^wr_be\[(\d+)\]$} $name -> byte]} {
      dict lappend groups [expr {$byte < 32 ? "west_side" : "east_side"}] $name
    } elseif {[regexp {^(wr_|rst_n|scan_en|scan_(in|out)\[0\])} $name]} {
      dict lappend groups west_side $name
    } else {
      dict lappend groups east_side $name
    }
  }

  set side_top [expr {[ord::dbu_to_microns [strip_top]] - 1.08}]

  # Far files' pins between the lower edge of file 2 and the top of file 3
  set stack_ys {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend stack_ys [[$inst getBBox] yMin] [[$inst getBBox] yMax] }
  }
  set stack_ys [lsort -integer -unique $stack_ys]
  set far_bottom [expr {[ord::dbu_to_microns [lindex $stack_ys 2]] + 1.08}]
  set far_top    [expr {[ord::dbu_to_microns [lindex $stack_ys end]] - 1.08}]
  set_io_pin_constraint -region left:$far_bottom-$far_top  -pin_names [dict get $groups west_far]
  set_io_pin_constraint -region right:$far_bottom-$far_top -pin_names [dict get $groups east_far]
  set_io_pin_constraint -region bottom:0-$middle      -pin_names [dict get $groups west_edge]
  set_io_pin_constraint -region bottom:$middle-$width -pin_names [dict get $groups east_edge]
  set_io_pin_constraint -region left:1.08-$side_top   -pin_names [dict get $groups west_side]
  set_io_pin_constraint -region right:1.08-$side_top  -pin_names [dict get $groups east_side]
  dict for {group names} $groups {
    puts "pins: $group [llength $names]"
  }

  # Pins of one layer stand two tracks apart. At one track the top's
  # stream pins did not route (top route 10). The clock pin's two tracks on
  # each side are kept free, since the pin placer does not count a pin
  # placed before it. The edge keeps every place but the first three M3
  # tracks at each corner: a pin on the die's corner (ret_data[244] at
  # x = 0) stopped the detailed router (DRT-0255, slice route 19), and the
  # placer's own corner rule at the 1.08 um margin leaves too few places.
  set clock_clearance [expr {2 * $pitch + 0.012}]
  set corner 0.108
  place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks -corner_avoidance 0 \
    -exclude bottom:0-$corner \
    -exclude bottom:[expr {$width - $corner}]-$width \
    -exclude bottom:[expr {$clock_x - $clock_clearance}]-[expr {$clock_x + $clock_clearance}]
}

# Pin-edge registers
# A register whose D comes from an input port through at most one buffer,
# or whose output reaches an output port through at most two buffers or
# inverters (the port buffer and the flip-flop's inverted output). Returns
# a dictionary of register name to its instance and port.
proc is_register {inst} {
  return [expr {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}]
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}
proc is_data_pin {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "D"}]
}

proc port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_register $inst] && [is_data_pin $iterm]} {
          dict set registers [$inst getName] [list $inst $bterm]
        } elseif {[is_repeater $inst]} {
          foreach next [[[$inst findITerm Y] getNet] getITerms] {
            if {[is_register [$next getInst]] && [is_data_pin $next]} {
              dict set registers [[$next getInst] getName] [list [$next getInst] $bterm]
            }
          }
        }
      }
    } else {
      set driver [$net getFirstOutput]
      for {set step 0} {$step < 3 && $driver ne "NULL"} {incr step} {
        set inst [$driver getInst]
        if {[is_register $inst]} {
          dict set registers [$inst getName] [list $inst $bterm]
          break
        }
        if {![is_repeater $inst]} break
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
      }
    }
  }
  return $registers
}
