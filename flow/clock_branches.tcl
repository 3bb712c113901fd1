# Clock branches below the gates, built before the trunk
#
# Every branch has the same depth, so the trunk only has to balance its own
# sinks: a gate, one buffer at the branch's centre and one leaf buffer for
# each group of nearby sinks. Registers and SRAMs without a gate get the same
# branch after the trunk is built (clock_free_branches.tcl).
set ::branch_cell sky130_fd_sc_hd__clkbuf_16
set ::stand_in_cell $::env(KML_GATE_STAND_IN)
set ::group_size 24
set ::group_extent 120.0

# Sinks as {pin x y}, in microns
proc branch_sinks {net} {
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $pin [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  }
  return $sinks
}

proc centre {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Halve along the longer side until each group is small and compact
proc leaf_groups {sinks} {
  global ::group_size ::group_extent
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $group_size && max($width, $height) <= $group_extent} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]]] [leaf_groups [lrange $sorted $half end]]]
}

proc add_buffer {cell pins location name} {
  set pin_names [lmap pin $pins {get_full_name $pin}]
  insert_buffer -buffer_cell $cell -load_pins $pin_names -location $location -buffer_name $name
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
  return [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
}

# Leaf buffers, then the branch buffer that drives them from beside the gate
proc build_branch {sinks name location} {
  global ::branch_cell
  set inputs {}
  set count 0
  foreach group [leaf_groups $sinks] {
    lappend inputs [add_buffer $branch_cell [lmap sink $group {lindex $sink 0}] [centre $group] ${name}_leaf_$count]
    incr count
  }
  return [add_buffer $branch_cell $inputs $location ${name}_branch]
}

proc cell_location {inst} {
  set box [[sta::sta_to_db_inst $inst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Gated branches
set gates 0
foreach inst [get_cells -hierarchical *] {
  if {![string match *__sdlclkp_* [get_property $inst ref_name]]} continue
  set net [get_nets -of_objects [get_pins [get_full_name $inst]/GCLK]]
  set sinks [branch_sinks $net]
  if {[llength $sinks] == 0} continue
  regsub -all {[^A-Za-z0-9]+} [get_full_name $inst] _ name
  build_branch $sinks clock_$name [cell_location $inst]
  incr gates
}

utl::report "Clock branches: $gates behind gates"
