# Clock tree cells sized to their load, after the trees are built and before
# the balance
#
# clock_tree.tcl builds every distribution stage from clkbuf_16 and every
# leaf gate as sdlclkp_4. Under load the unit gates stay open, so each
# distribution buffer switches every cycle, and a clkbuf_16 on a short wire
# draws about twice the power of a clkbuf_4 on the same load (typical
# Liberty, 26 fF: 21.3 against 10.8 uW at 83.3 MHz). Each cell therefore
# takes the smallest candidate that keeps the latest sink below it under
# the sizing target, the core clock's 90th percentile less 0.05 ns with
# every stage at its largest cell, where the balance would bring an early
# sink with delay stages anyway. The reading is the arrival at the cell's
# own loads with the whole stage swapped to the candidate, at the slow
# corner with the placement estimate; a cell may add to it as much as its
# sinks lie below the target, or KML_SIZE_TOLERANCE (0 ns) where they are
# later, so a late branch keeps its largest cell. Its output slew stays
# within KML_SIZE_SLEW (0.45 ns, below the closure's 0.49 ns at which it
# sizes a driver up), and a leaf gate's within 0.18 ns, which drives clock
# pins and so stays inside the typical corner's 150 ps. The AXI tree is
# sized within the tolerance only. Stages are sized from the leaves
# upwards: leaf gates, then level 0, 1 and so on, then the repeaters and top
# buffers, so that each stage is sized on the inputs of the stage below as
# they will stay.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(KML_FLOW)/padding.tcl
detailed_placement
source $::env(KML_FLOW)/clock_parasitics.tcl

source $::env(KML_FLOW)/clock_procs.tcl
set ::size_tolerance [expr {[info exists ::env(KML_SIZE_TOLERANCE)] ? $::env(KML_SIZE_TOLERANCE) : 0.0}]
set ::size_slew [expr {[info exists ::env(KML_SIZE_SLEW)] ? $::env(KML_SIZE_SLEW) : 0.45}]
set ::size_leaf_slew 0.18

# Latest arrival at the loads of an output, and the output's slew, slow corner
proc size_reading {output} {
  set net [$output getNet]
  set latest 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  set slew [get_property [get_pins "[[$output getInst] getName]/[[$output getMTerm] getName]"] slew_max_rise]
  return [list $latest $slew]
}

# Readings of every cell of a stage as one master. A master swapped by hand
# leaves its net without the placement estimate, so every stage is swapped
# as a whole and estimated again before it is read.
proc stage_readings {insts cell output_name} {
  set master [[ord::get_db] findMaster $cell]
  foreach inst $insts {
    $inst swapMaster $master
  }
  estimate_parasitics -placement
  set readings {}
  foreach inst $insts {
    dict set readings $inst [size_reading [$inst findITerm $output_name]]
  }
  return $readings
}

# Latest sink arrival below each cell of a stage
proc subtree_latest {insts output_name} {
  set latest {}
  foreach inst $insts {
    set arrivals [concat {*}[lmap {leaf pins} [tree_leaves [[$inst findITerm $output_name] getNet]] {
      lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}
    }]]
    dict set latest $inst [expr {[llength $arrivals] > 0 ? [tcl::mathfunc::max {*}$arrivals] : 0.0}]
  }
  return $latest
}

# Each cell of a stage takes the smallest candidate that keeps every sink
# below it within the target, or within the tolerance of the largest cell
# where the sinks are already late
proc size_stage {insts candidates largest output_name slew_limit} {
  set choice {}
  set reference [stage_readings $insts $largest $output_name]
  set latest [subtree_latest $insts $output_name]
  foreach inst $insts {
    dict set choice $inst $largest
  }
  foreach cell [lreverse $candidates] {
    set readings [stage_readings $insts $cell $output_name]
    foreach inst $insts {
      lassign [dict get $reference $inst] latest_reference
      lassign [dict get $readings $inst] reading slew
      set allowed $::size_tolerance
      if {![dict exists $::axi_insts $inst]} {
        set allowed [expr {max($allowed, $::size_target - [dict get $latest $inst])}]
      }
      if {$reading <= $latest_reference + $allowed && $slew <= $slew_limit} {
        dict set choice $inst $cell
      }
    }
  }
  set counts {}
  foreach inst $insts {
    set cell [dict get $choice $inst]
    $inst swapMaster [[ord::get_db] findMaster $cell]
    dict incr counts $cell
  }
  estimate_parasitics -placement
  return $counts
}

proc size_report {stage counts} {
  set parts {}
  dict for {cell count} $counts {
    lappend parts "$count [string map {sky130_fd_sc_hd__ {}} $cell]"
  }
  utl::report "Clock sizing $stage: [join $parts {, }]"
}

set ::block [ord::get_db_block]

# The latest top wires each move to a clone of their unit gate beside it.
# A unit gate drives all its top buffers at the root, and on the rule
# unit's and the tracker's gates (six and nine clkbuf_16) that stage took
# 0.61 to 0.66 ns, ahead of a haul of 2,200 um to their farthest registers,
# which then sat up to 0.17 ns over the insertion limit whatever the sizes
# below. A clone alone drives its top buffer in about 0.35 ns. It loads the
# clock pin by 4 fF, which makes every sink later by some 0.02 ns, so only
# the few latest wires get one: the four latest above the 90th percentile
# of all top wires' latest sinks. A clone's name holds no top buffer's name,
# since the balance finds the top buffers by theirs.
set ::clone_limit 4
set ::clone_margin 0.0
set tops [top_arrivals clk max]
set late_target [expr {[percentile [dict values $tops] 0.9] + $::clone_margin}]
set late {}
dict for {top latest} $tops {
  if {$latest <= $late_target} continue
  set gate [[[[$::block findInst $top] findITerm A] getNet] getFirstOutput]
  if {$gate eq "NULL" || ![string match *__sdlclkp_* [[[$gate getInst] getMaster] getName]]} continue
  lappend late [list $top $latest [$gate getInst]]
}
set late [lrange [lsort -real -decreasing -index 1 $late] 0 [expr {$::clone_limit - 1}]]
set index 0
foreach entry $late {
  lassign $entry top latest gate
  regsub -all {[^A-Za-z0-9]+} [$gate getName] _ name
  set name gate_clone_${name}_[incr index]
  set clone [odb::dbInst_create $::block [$gate getMaster] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  foreach pin {CLK GATE SCE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$clone findITerm GCLK] connect $net
  set input [[$::block findInst $top] findITerm A]
  $input disconnect
  $input connect $net
  $clone setLocation {*}[$gate getLocation]
  $clone setPlacementStatus PLACED
  utl::report [format "Clock tree: %s cloned for %s (latest %.3f ns, target %.3f ns)" [$gate getName] $top $latest $late_target]
}
source $::env(KML_FLOW)/padding.tcl
detailed_placement
estimate_parasitics -placement

# Target: the core clock's 90th percentile, less a margin, with every
# stage at its largest cell; the balance brings earlier sinks up to about
# that point with delay stages. The AXI tree is sized within the
# tolerance only.
set core_pins [concat {*}[dict values [tree_leaves [[$::block findBTerm clk] getNet]]]]
set ::size_target [expr {[percentile [lmap pin $core_pins {get_property [get_pins $pin] arrival_max_rise}] 0.9] - 0.05}]
set ::axi_insts {}
set queue [list [[$::block findBTerm aclk] getNet]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![tree_cell [$iterm getInst]]} continue
    dict set ::axi_insts [$iterm getInst] 1
    foreach output [[$iterm getInst] getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
utl::report [format "Clock sizing: target %.3f ns, %d AXI tree cells" $::size_target [dict size $::axi_insts]]
set buffers [list sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8]
set gates [list sky130_fd_sc_hd__sdlclkp_2]

# Leaf gates: a gate whose output drives no other tree cell
set leaves {}
foreach inst [$::block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp {__(clkbuf|sdlclkp)_} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
      break
    }
  }
  if {$leaf} {
    lappend leaves $inst
  }
}
size_report "leaf gates" [size_stage $leaves $gates sky130_fd_sc_hd__sdlclkp_4 GCLK $::size_leaf_slew]

# Distribution stages by level, then repeaters and top buffers
set stages {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} continue
  set name [$inst getName]
  if {[regexp {^clock_.*_level([0-9]+)_} $name -> level]} {
    dict lappend stages [format "level %02d" $level] $inst
  } elseif {[regexp {^clock_.*_repeater_} $name]} {
    dict lappend stages "repeaters" $inst
  } elseif {[regexp {^clock_.*_top_} $name]} {
    dict lappend stages "top" $inst
  }
}
foreach stage [lsort [dict keys $stages]] {
  size_report $stage [size_stage [dict get $stages $stage] $buffers sky130_fd_sc_hd__clkbuf_16 X $::size_slew]
}
