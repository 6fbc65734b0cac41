# ---------------------------------------------------------------------------
# corners.tcl : slow and fast libraries of a stage
# ---------------------------------------------------------------------------

# macro_lib names the macro's view, with CORNER where the corner goes
proc read_corners {macro_lib} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  define_corners SS FF
  foreach corner {SS FF} {
    foreach vt {LVT SLVT} {
      foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
      }
    }
    set lib [string map [list CORNER $corner LIB_DIR $lib_dir] $macro_lib]
    if {![file exists $lib]} { error "no timing view $lib" }
    read_liberty -corner $corner $lib
  }
}

# Signal wire capacitance scaled by factor, per layer on M2 to M7 and for
# placement estimates, resistance kept
proc scale_wire_capacitance {factor} {
  set tech  [ord::get_db_tech]
  set scene [lindex [sta::scenes] 0]
  foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set resistance  [expr {[est::layer_resistance $layer $scene] * 1e-9}]
    set capacitance [expr {$factor * [est::layer_capacitance $layer $scene] * 1e9}]
    set_layer_rc -layer $name -resistance $resistance -capacitance $capacitance
  }
  set resistance  [expr {[est::wire_signal_resistance $scene] * 1e-9}]
  set capacitance [expr {$factor * [est::wire_signal_capacitance $scene] * 1e9}]
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
}
