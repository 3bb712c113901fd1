# Clock trees for core_clk and axi_clk, built before the tree builder runs
#
# Every register and SRAM clock pin sits below the same stages: a unit gate
# (or a buffer standing in for one) at the tree's root point, a distribution
# tree of clkbuf_16, and a leaf gate or leaf buffer for each group of nearby
# sinks, which drives them through a clkbuf_16. Leaf gates are clones of the
# RTL's gate, each serving only its own group, so no gate has to reach across
# a unit, and the clkbuf_16 keeps the clock pins' slew within 150 ps at the
# typical corner. clock_balance.tcl then evens out the arrivals with delay
# buffers below the unit gates and at the leaves.
set ::block [ord::get_db_block]
set ::dbu [expr {double([$::block getDbUnitsPerMicron])}]
set ::tree_cell sky130_fd_sc_hd__clkbuf_16
set ::gate_cell sky130_fd_sc_hd__sdlclkp_4
set ::leaf_cell sky130_fd_sc_hd__clkbuf_4
set ::sink_cell sky130_fd_sc_hd__clkbuf_16
set ::leaf_size 20
set ::leaf_extent 150.0
set ::clone_count 0
set ::leaf_count 0
set ::tree_count 0

# Input pins of a net as {iterm x y}, x and y in microns
proc net_loads {net} {
  global dbu
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set box [$iterm getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return $loads
}

proc is_gate {iterm} {
  string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Halve along the longer side until each group is small and compact
proc clusters {items size extent} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && max($width, $height) <= $extent} {
    return [list $items]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size $extent] \
    [clusters [lrange $sorted $half end] $size $extent]]
}

proc place_at {inst location} {
  global dbu
  set master [$inst getMaster]
  set x [expr {round([lindex $location 0] * $dbu - [$master getWidth] / 2.0)}]
  set y [expr {round([lindex $location 1] * $dbu - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A buffer in front of the given loads; returns its input as {iterm x y}
proc add_buffer {cell items name} {
  set location [centre $items]
  insert_buffer -buffer_cell $cell -load_pins [lmap item $items {pin_name [lindex $item 0]}] \
    -location $location -buffer_name $name
  set net [[lindex [lindex $items 0] 0] getNet]
  set driver [$net getFirstOutput]
  return [list [[$driver getInst] findITerm A] {*}$location]
}

# Leaf stage of one gate: the gate keeps the first group, a clone takes each other
proc split_gate {gate} {
  global block ::gate_cell ::leaf_size ::leaf_extent ::clone_count
  set master [[ord::get_db] findMaster $gate_cell]
  set output [[$gate findITerm GCLK] getNet]
  set groups [clusters [net_loads $output] $leaf_size $leaf_extent]
  $gate swapMaster $master
  place_at $gate [centre [lindex $groups 0]]
  regsub -all {[^A-Za-z0-9]+} [$gate getName] _ base
  add_buffer $::sink_cell [lindex $groups 0] clock_sinks_${base}_0
  set count 0
  foreach group [lrange $groups 1 end] {
    incr count
    regsub -all {[^A-Za-z0-9]+} "[$gate getName]_$count" _ name
    set clone [odb::dbInst_create $block $master clock_gate_$name]
    set net [odb::dbNet_create $block clock_gate_${name}_net]
    $net setSigType CLOCK
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_at $clone [centre $group]
    add_buffer $::sink_cell $group clock_sinks_${base}_$count
    incr clone_count
  }
}

# Leaf stage below one unit gate: leaf gates and leaf buffers
proc build_leaves {net name} {
  global ::leaf_cell ::leaf_size ::leaf_extent ::leaf_count
  set direct {}
  foreach load [net_loads $net] {
    if {[is_gate [lindex $load 0]]} {
      split_gate [[lindex $load 0] getInst]
    } else {
      lappend direct $load
    }
  }
  if {[llength $direct] == 0} return
  set count 0
  foreach group [clusters $direct $leaf_size $leaf_extent] {
    set input [add_buffer $::sink_cell $group ${name}_sinks_$count]
    add_buffer $leaf_cell [list $input] ${name}_leaf_$count
    incr count
    incr leaf_count
  }
}

# A buffer at the given place driving every input pin of a node
proc drive_node {node location name} {
  global ::tree_cell ::tree_count
  insert_buffer -buffer_cell $tree_cell -load_pins [lmap iterm [lindex $node 0] {pin_name $iterm}] \
    -location $location -buffer_name $name
  incr tree_count
  set driver [[[lindex [lindex $node 0] 0] getNet] getFirstOutput]
  return [[$driver getInst] findITerm A]
}

# Distribution from the root point to the leaves. The bottom level drives
# groups of at most 10 leaves within 160 um. Above it, every buffer drives a
# single wire to one node of the level below and stands at the centre of its
# group, so no net carries more than one long wire, and a level can take up
# to 16 nodes within 700 um. A node that is alone in its group goes up to
# the next level as it is: scattered leaves, such as the SRAM clock pins on
# the free branch, otherwise got a chain of buffers each, which switched
# every cycle in idle. The top level stands at the root point, beside the
# unit gate.
proc build_distribution {net name root} {
  set nodes {}
  set count 0
  foreach group [clusters [net_loads $net] 10 160.0] {
    if {[llength $group] == 1} {
      lappend nodes [list [list [lindex [lindex $group 0] 0]] {*}[lrange [lindex $group 0] 1 2]]
      continue
    }
    set location [centre $group]
    set input [lindex [add_buffer $::tree_cell $group ${name}_level0_$count] 0]
    incr ::tree_count
    lappend nodes [list [list $input] {*}$location]
    incr count
  }
  set level 1
  set extent 700.0
  while {[llength $nodes] > 12} {
    set groups [clusters $nodes 16 $extent]
    set next {}
    set count 0
    foreach group $groups {
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set location [centre $group]
      set inputs {}
      foreach node $group {
        lappend inputs [drive_node $node $location ${name}_level${level}_$count]
      }
      lappend next [list $inputs {*}$location]
      incr count
    }
    set nodes $next
    set extent [expr {$extent * 2.0}]
    incr level
  }
  utl::report "Clock tree $name: $level levels, [llength $nodes] wires from the root point"
  set count 0
  foreach node $nodes {
    drive_node $node $root ${name}_top_$count
    incr count
  }
}

# Repeaters from the port to the root point: the first beside the pin,
# then one every 1500 um. A clkbuf_16 reaches the unit gates from 1300 um
# within the slew limit, and a second stage at the root point cost 0.5 ns of
# insertion at the slow corner.
proc build_root {port root} {
  global block dbu ::tree_cell ::tree_count
  set box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set start [list [expr {min(max(([$box xMin] + [$box xMax]) / 2.0, [$core xMin] + 10.0 * $dbu), [$core xMax] - 10.0 * $dbu) / $dbu}] \
    [expr {min(max(([$box yMin] + [$box yMax]) / 2.0, [$core yMin] + 10.0 * $dbu), [$core yMax] - 10.0 * $dbu) / $dbu}]]
  set distance [expr {abs([lindex $root 0] - [lindex $start 0]) + abs([lindex $root 1] - [lindex $start 1])}]
  set stages [expr {max(1, int(ceil($distance / 1500.0)))}]
  set items [net_loads [[$block findBTerm $port] getNet]]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set fraction [expr {($stage - 1.0) / $stages}]
    set input [lindex [add_buffer $tree_cell $items clock_${port}_root_$stage] 0]
    place_at [$input getInst] [list [expr {[lindex $start 0] + $fraction * ([lindex $root 0] - [lindex $start 0])}] \
      [expr {[lindex $start 1] + $fraction * ([lindex $root 1] - [lindex $start 1])}]]
    set items [list [list $input 0 0]]
    incr tree_count
  }
}

proc build_clock {port} {
  global block ::leaf_cell ::gate_cell
  set root_net [[$block findBTerm $port] getNet]

  # Gates with gates below them are unit gates; the rest are leaf gates
  set units {}
  set free {}
  set sinks {}
  foreach load [net_loads $root_net] {
    set iterm [lindex $load 0]
    set unit 0
    if {[is_gate $iterm]} {
      foreach item [net_loads [[[$iterm getInst] findITerm GCLK] getNet]] {
        if {[is_gate [lindex $item 0]]} {
          set unit 1
          lappend sinks {*}[net_loads [[[[lindex $item 0] getInst] findITerm GCLK] getNet]]
        } else {
          lappend sinks $item
        }
      }
    } else {
      lappend sinks $load
    }
    if {$unit} {
      lappend units [$iterm getInst]
    } else {
      lappend free $load
    }
  }
  set root [centre $sinks]

  # Sinks without a unit gate get a buffer standing in for one
  set stand_in [lindex [add_buffer $::tree_cell $free clock_${port}_free] 0]
  place_at [$stand_in getInst] $root
  set outputs [list [[[$stand_in getInst] findITerm X] getNet] clock_${port}_free]
  foreach unit $units {
    $unit swapMaster [[ord::get_db] findMaster $gate_cell]
    place_at $unit $root
    regsub -all {[^A-Za-z0-9]+} [$unit getName] _ name
    lappend outputs [[$unit findITerm GCLK] getNet] clock_$name
  }

  foreach {net name} $outputs {
    build_leaves $net $name
    build_distribution $net $name $root
  }
  build_root $port $root
  utl::report [format "Clock tree %s: %d unit gates, root point (%.0f, %.0f)" $port [llength $units] {*}$root]
}

build_clock clk
build_clock aclk
utl::report "Clock trees: $::clone_count gate clones, $::leaf_count leaf buffers, $::tree_count tree buffers"
