# Clock trees for core_clk and axi_clk, built before the tree builder runs
#
# The unit gates stand beside the clock pin, which drives them directly, so
# the wire from the pin into the die is part of each unit's top stage and no
# root buffer is needed. Below each unit gate (or the buffer that stands in
# for one) a distribution of clkbuf_16 fans out to the leaves. A leaf is a
# clone of the RTL's gate, or a clkbuf_4 in place of a gate, that drives up
# to 16 sinks directly within an estimated load of 36 fF (pins and wire),
# which keeps the clock pins' slew within 150 ps at the typical corner
# without a leaf buffer. On the global route of a 42 fF limit, the wires of
# sparse groups (five or six sinks over 140 to 220 um) came to 10 to 22%
# more than the estimate, and seven leaves read 150 to 160 ps with the slow
# corner's wires and the typical cells. clock_balance.tcl then
# evens out the arrivals with delay stages below the unit gates and at the
# leaves.
set ::block [ord::get_db_block]
set ::dbu [expr {double([$::block getDbUnitsPerMicron])}]
set ::tree_cell sky130_fd_sc_hd__clkbuf_16
set ::gate_cell sky130_fd_sc_hd__sdlclkp_4
set ::leaf_cell sky130_fd_sc_hd__clkbuf_4
set ::leaf_size 16
set ::leaf_load 36.0
set ::wire_cap 0.17
set ::root_inset 20.0
set ::top_nodes 12
# Settings for tree-stage trials only (runs record Clock tree, section Far
# wires at the tree stage); the flow runs with the defaults: no far node is
# split, repeaters past 1,800 um, four top wires on the free branch.
set ::far_loads [expr {[info exists ::env(KML_FAR_LOADS)] ? $::env(KML_FAR_LOADS) : 1000}]
set ::repeater_distance [expr {[info exists ::env(KML_REPEATER_DISTANCE)] ? $::env(KML_REPEATER_DISTANCE) : 1800.0}]
set ::free_top_nodes [expr {[info exists ::env(KML_FREE_TOPS)] ? $::env(KML_FREE_TOPS) : 4}]
set ::level0_size 10
set ::level0_extent 160.0
set ::level_size 16
set ::level_extent 700.0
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

# Clock pin capacitance of a sink in fF, from the Liberty of the loaded corner
# (get_property gives it in the Liberty's unit, pF here)
proc pin_cap {iterm} {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::pin_caps($key)]} {
    set pins [get_lib_pins -quiet */$key]
    if {[llength $pins] == 0} {
      utl::error FLW 941 "Clock tree: no Liberty pin $key"
    }
    set ::pin_caps($key) [expr {[sta::capacitance_ui_sta [get_property [lindex $pins 0] capacitance]] * 1e15}]
  }
  return $::pin_caps($key)
}

# Estimated load of one leaf group in fF: its pins, and a wire of the half
# perimeter of their box (met1 and met2, 0.17 fF/um), longer by a tenth for
# each sink over three, as a Steiner tree of more pins is
proc group_load {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  set load [expr {$span * $::wire_cap * (1.0 + 0.1 * max(0, $count - 3))}]
  foreach item $items {
    set load [expr {$load + [pin_cap [lindex $item 0]]}]
  }
  return $load
}

# Leaf groups: halve along the longer side until each group's load is
# within the leaf load and it has at most the leaf size
proc leaf_clusters {items} {
  if {[llength $items] <= $::leaf_size && [group_load $items] <= $::leaf_load} {
    return [list $items]
  }
  if {[llength $items] == 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_clusters [lrange $sorted 0 [expr {$half - 1}]]] \
    [leaf_clusters [lrange $sorted $half end]]]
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

# Leaf stage of one gate: the gate keeps the first group, a clone takes each
# other, and each drives its few sinks directly
proc split_gate {gate} {
  global block ::gate_cell ::clone_count
  set master [[ord::get_db] findMaster $gate_cell]
  set output [[$gate findITerm GCLK] getNet]
  set groups [leaf_clusters [net_loads $output]]
  $gate swapMaster $master
  place_at $gate [centre [lindex $groups 0]]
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
    incr clone_count
  }
}

# Leaf stage below one unit gate: leaf gates, and a leaf buffer standing in
# for a gate in front of each group of other sinks
proc build_leaves {net name} {
  global ::leaf_cell ::leaf_count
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
  foreach group [leaf_clusters $direct] {
    add_buffer $leaf_cell $group ${name}_leaf_$count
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

# Groups of at most far_loads items, halved along the longer side
proc far_groups {items} {
  if {[llength $items] <= $::far_loads} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [far_groups [lrange $sorted 0 [expr {$half - 1}]]] [far_groups [lrange $sorted $half end]]]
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
  foreach group [clusters [net_loads $net] $::level0_size $::level0_extent] {
    if {[llength $group] == 1} {
      set location [lrange [lindex $group 0] 1 2]
      lappend nodes [list [list [lindex [lindex $group 0] 0]] {*}$location [list $location]]
      continue
    }
    set location [centre $group]
    set input [lindex [add_buffer $::tree_cell $group ${name}_level0_$count] 0]
    incr ::tree_count
    lappend nodes [list [list $input] {*}$location [list $location]]
    incr count
  }
  set level 1
  set extent $::level_extent
  # The free branch runs in idle, so its top wires across the die are few
  set top_nodes [expr {[string match *_free $name] ? $::free_top_nodes : $::top_nodes}]
  while {[llength $nodes] > $top_nodes} {
    set groups [clusters $nodes $::level_size $extent]
    set next {}
    set count 0
    foreach group $groups {
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set location [centre $group]
      set inputs {}
      set kids {}
      foreach node $group {
        lappend inputs [drive_node $node $location ${name}_level${level}_$count]
        lappend kids [lrange $node 1 2]
      }
      lappend next [list $inputs {*}$location $kids]
      incr count
    }
    set nodes $next
    set extent [expr {$extent * 2.0}]
    incr level
  }
  # A far top node whose buffers drive more than far_loads wires below it is
  # split by the places of those wires' ends into groups of at most
  # far_loads, each group's buffers moved to the centre of its ends and given
  # a top wire of its own.
  set split {}
  foreach node $nodes {
    lassign $node inputs x y kids
    set distance [expr {abs($x - [lindex $root 0]) + abs($y - [lindex $root 1])}]
    if {$distance <= 1800.0 || [llength $inputs] <= $::far_loads} {
      lappend split $node
      continue
    }
    set items {}
    foreach input $inputs kid $kids {
      lappend items [list $input {*}$kid]
    }
    set parts [far_groups $items]
    foreach part $parts {
      set location [centre $part]
      foreach item $part {
        place_at [[lindex $item 0] getInst] $location
      }
      lappend split [list [lmap item $part {lindex $item 0}] {*}$location [lmap item $part {lrange $item 1 2}]]
    }
    utl::report [format "Clock tree %s: far node at (%.0f, %.0f) with %d wires split into %d" $name $x $y [llength $inputs] [llength $parts]]
  }
  set nodes $split
  utl::report "Clock tree $name: $level levels, [llength $nodes] wires from the root point"
  # A wire longer than 1800 um gets a repeater halfway, since one clkbuf_16
  # drove a free-branch wire across the die with a slew of 1.3 ns
  set count 0
  foreach node $nodes {
    set distance [expr {abs([lindex $node 1] - [lindex $root 0]) + abs([lindex $node 2] - [lindex $root 1])}]
    set loads [llength [lindex $node 0]]
    if {$distance > $::repeater_distance} {
      set middle [list [expr {([lindex $node 1] + [lindex $root 0]) / 2.0}] [expr {([lindex $node 2] + [lindex $root 1]) / 2.0}]]
      set input [drive_node $node $middle ${name}_repeater_$count]
      set node [list [list $input] {*}$middle]
    }
    utl::report [format "Clock tree %s: top wire %d, %.0f um from the root, %d loads at its end" $name $count $distance $loads]
    set input [drive_node $node $root ${name}_top_$count]
    lappend ::top_wires [list [$input getInst] [lindex $node 1] [lindex $node 2]]
    incr count
  }
}

# Root point: inside the core, beside the pin
proc pin_point {port} {
  global block dbu
  set box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set inset [expr {$::root_inset * $dbu}]
  return [list [expr {min(max(([$box xMin] + [$box xMax]) / 2.0, [$core xMin] + $inset), [$core xMax] - $inset) / $dbu}] \
    [expr {min(max(([$box yMin] + [$box yMax]) / 2.0, [$core yMin] + $inset), [$core yMax] - $inset) / $dbu}]]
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
  set root [pin_point $port]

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
  utl::report [format "Clock tree %s: %d unit gates, root point (%.0f, %.0f)" $port [llength $units] {*}$root]
}

# Top buffers spread along the west edge (KML_TOP_SPREAD = 1). Every top
# wire of the core clock otherwise leaves the one root point beside the pin,
# at the west end of the deframer channel, and in the eighth release run
# the routers put long runs of several of them on met1 and met2 there
# (runs record, Release runs, section Eighth release run). Here the top
# buffers stand in a column at the root point's x, one slot per GCell row
# (6.9 um) centred on the root point, in the order of their wires' ends
# from south to north, so that each wire leaves on a row of its own and no
# two wires cross at the root. The unit gates and the stand-in stay at the
# root point and reach their top buffers upwards or downwards.
proc spread_tops {port} {
  set root [pin_point $port]
  set tops [lsort -real -index 2 $::top_wires]
  set count [llength $tops]
  set pitch 6.9
  set index 0
  foreach top $tops {
    set y [expr {[lindex $root 1] + ($index - ($count - 1) / 2.0) * $pitch}]
    place_at [lindex $top 0] [list [lindex $root 0] $y]
    incr index
  }
  utl::report [format "Clock tree %s: %d top buffers spread from y = %.1f to %.1f um at x = %.1f um" $port $count \
    [expr {[lindex $root 1] - ($count - 1) / 2.0 * $pitch}] [expr {[lindex $root 1] + ($count - 1) / 2.0 * $pitch}] [lindex $root 0]]
}

set ::top_wires {}
build_clock clk
if {[info exists ::env(KML_TOP_SPREAD)] && $::env(KML_TOP_SPREAD)} {
  spread_tops clk
}
set ::top_wires {}
build_clock aclk
utl::report "Clock trees: $::clone_count gate clones, $::leaf_count leaf buffers, $::tree_count tree buffers"
