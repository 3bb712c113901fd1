# Loads of the far wires sized together, after the tree builder and before
# the balance
#
# flow/clock_size.tcl sizes the tree stage by stage, reading every cell with
# its stage swapped as a whole, and lets a cell slow its sinks up to the
# sizing target. On the tree of the seventh release run's placement, once
# the placement was legal, the level-one buffers below the repeaters had
# come out as clkbuf_4 and their sinks read up to 0.18 ns above that
# target: the rule unit's latest sink 3.467 ns as clkbuf_4, 3.359 ns with
# every level-one buffer below a repeater as clkbuf_8, 3.390 ns as
# clkbuf_16 (verdict queue 3.484, 3.422 and 3.478 ns). The loads of one
# repeater or top buffer share its wire, so they are sized here together:
# where the latest sink below such a wire lies above the sizing target and
# above the top wires' 90th percentile, its level buffers (not delay stages
# or repeaters) all take the one of clkbuf_4, clkbuf_8 and clkbuf_16 that
# puts that sink earliest, read on the legal placement with the placement
# estimate, as the balance reads it.
source $::env(KML_FLOW)/padding.tcl
detailed_placement
source $::env(KML_FLOW)/clock_parasitics.tcl
estimate_parasitics -placement

proc below_latest {net} {
  set arrivals [concat {*}[lmap {leaf pins} [tree_leaves $net] {
    lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}
  }]]
  expr {[llength $arrivals] > 0 ? [tcl::mathfunc::max {*}$arrivals] : 0.0}
}

if {![info exists ::size_target] || ![info exists ::axi_insts]} {
  utl::error FLW 942 "Clock group sizing: no sizing target from flow/clock_size.tcl"
}
# Only wires above the 90th percentile of the top wires' latest sinks, which
# the balance brings the others up to: an earlier sink below that point
# would only get more delay stages. Each reading estimates the whole block
# again (about 20 s).
set group_target [expr {max($::size_target, [percentile [dict values [top_arrivals clk max]] 0.9])}]
utl::report [format "Clock group sizing: wires whose latest sink lies above %.3f ns" $group_target]
set group_counts {}
set group_block [ord::get_db_block]
foreach inst [$group_block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16" ||
      ![regexp {^clock_.*_(repeater|top)_} [$inst getName]] || [dict exists $::axi_insts $inst]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set load [$iterm getInst]
    if {[regexp {^clock_.*_level[0-9]+_} [$load getName]] && [regexp {__clkbuf_} [[$load getMaster] getName]]} {
      lappend loads $load
    }
  }
  if {[llength $loads] == 0} continue
  set latest [below_latest $net]
  if {$latest <= $group_target} continue
  set masters [lmap load $loads {$load getMaster}]
  set best ""
  set best_latest $latest
  foreach cell {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} {
    foreach load $loads {
      $load swapMaster [[ord::get_db] findMaster $cell]
    }
    estimate_parasitics -placement
    set reading [below_latest $net]
    if {$reading < $best_latest - 0.005} {
      set best $cell
      set best_latest $reading
    }
  }
  foreach load $loads master $masters {
    $load swapMaster [expr {$best eq "" ? $master : [[ord::get_db] findMaster $best]}]
  }
  estimate_parasitics -placement
  if {$best ne ""} {
    dict incr group_counts [string map {sky130_fd_sc_hd__ {}} $best]
    utl::report [format "Clock group sizing: %d loads of %s as %s, latest sink below %.3f to %.3f ns" \
      [llength $loads] [$inst getName] [string map {sky130_fd_sc_hd__ {}} $best] $latest $best_latest]
  }
}
set parts {}
dict for {cell count} $group_counts {
  lappend parts "$count wires' loads as $cell"
}
utl::report "Clock group sizing: [expr {[llength $parts] ? [join $parts {, }] : {no change}}]"
