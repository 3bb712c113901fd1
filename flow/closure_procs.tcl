# Procedures shared by the closure stage (flow/closure.tcl) and the repair
# stage after it (flow/repair.tcl)

# Extraction as at sign-off: the kit's maximum and minimum rule decks for
# the slow and fast corners, with the via resistances of the kit's
# documentation in place of the flow's. The flow's values are put back, so
# the database written at the end is unchanged. Extraction rewrites every
# wire in order and drops the router's minimum-area patches, so it must
# never run ahead of write_db. The parasitics are written as
# STAGE_slow.spef and STAGE_fast.spef and read for the two corners.
proc extract {stage} {
  set tech [ord::get_db_tech]
  set cuts {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
  set flow_cuts {}
  dict for {layer ohms} $cuts {
    dict set flow_cuts $layer [[$tech findLayer $layer] getResistance]
  }
  foreach {corner rules} {slow max fast min} {
    dict for {layer ohms} $cuts {
      [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(RESULTS_DIR)/${stage}_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/${stage}_$corner.spef
  }
  dict for {layer ohms} $flow_cuts {
    [$tech findLayer $layer] setResistance $ohms
  }
}

proc report_state {stage label} {
  puts [format "%s %s: setup %.3f ns, hold %.3f ns, slew violations %d, capacitance violations %d" $stage $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# The next larger size of a cell that the platform allows, or ""
proc stronger {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
    return ""
  }
  foreach next {2 4 6 8 12 16} {
    if {$next <= $size} continue
    set name $stem$next
    if {[llength [get_lib_cells -quiet */$name]] == 0} continue
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable} {
      return $name
    }
  }
  return ""
}

# Drivers (standard cells, not on clock nets) of the pins that break the
# current slew or capacitance limits, from the report written to PATH, as a
# dictionary from each driver to its net in the timer
proc limit_drivers {path} {
  report_check_types -max_slew -max_capacitance -violators > $path
  set drivers {}
  set report [open $path]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
    set output [[$iterm getNet] getFirstOutput]
    if {$output ne "NULL" && ![[[$output getInst] getMaster] isBlock] && ![dict exists $drivers [$output getInst]]} {
      dict set drivers [$output getInst] [get_nets -of_objects $pin]
    }
  }
  close $report
  return $drivers
}

# Tracker loop: the window update registers, which the change order's term
# reaches. The plan keeps 0.6 ns of setup slack on them in the routed base,
# so the setup repair sees them with that much more clock uncertainty.
proc loop_capture_pins {} {
  get_pins -of_objects [get_cells u_tracker/update_window*] -filter "is_register_clock"
}

proc loop_margin {margin} {
  set pins [loop_capture_pins]
  if {[llength $pins] != 96} {
    utl::error FLW 930 "tracker loop: [llength $pins] window update registers found, 96 expected"
  }
  set_clock_uncertainty -setup [expr {0.36 + $margin}] $pins
}

proc report_loop {stage label} {
  set path [lindex [find_timing_paths -to [get_pins -of_objects [get_cells u_tracker/update_window*] \
    -filter "direction == input"] -path_delay max -group_path_count 1] 0]
  puts [format "%s %s: tracker loop setup %.3f ns (%s to %s)" $stage $label \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
