# Clock arrivals balanced at the slow corner
#
# The arrival at every sink is read with the placement estimate. Delay
# buffers go in front of the top buffer of each early wire, then in front of
# each early leaf, and every round is measured before the next. Last, the
# AXI tree is delayed at its root to the core clock's mean, since the
# crossings between the two clocks are timed as synchronous paths.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::delay_cell sky130_fd_sc_hd__clkbuf_1
set ::delay_step 0.27
set ::delay_count 0

source $::env(KML_FLOW)/clock_procs.tcl

# Every round measures a legal placement. Delay stages inserted at one point
# and measured there read 0.15 ns each, and about 0.25 ns once the detailed
# placement had spread them.
proc legalize {} {
  source $::env(KML_FLOW)/padding.tcl
  detailed_placement
}

# Top wires: whole stages in front of each top buffer, never more than its
# latest leaf needs to reach the target. Balancing a wire on its mean put
# that wire's late leaves above every other sink.
proc unit_means {port} {
  set block [ord::get_db_block]
  set port_leaves [tree_leaves [[$block findBTerm $port] getNet]]
  set means {}
  foreach inst [$block getInsts] {
    if {![string match *clock_*_top_* [$inst getName]]} continue
    set leaves [tree_leaves [[$inst findITerm X] getNet]]
    if {[dict exists $port_leaves [lindex [dict keys $leaves] 0]]} {
      dict set means [$inst getName] [tcl::mathfunc::max {*}[dict values [leaf_arrivals $leaves]]]
    }
  }
  return $means
}

proc balance_units {port rounds} {
  set block [ord::get_db_block]
  set target ""
  for {set round 0} {$round < $rounds} {incr round} {
    legalize
    source $::env(KML_FLOW)/clock_parasitics.tcl
    set means [unit_means $port]
    if {$target eq ""} {
      set target [percentile [dict values $means] 0.9]
      dict for {top arrival} $means {
        utl::report [format "Clock balance %s: %s mean %.3f ns" $port $top $arrival]
      }
    }
    set added 0
    dict for {top arrival} $means {
      set stages [expr {int(($target - $arrival) / $::delay_step)}]
      if {$stages <= 0} continue
      add_delays [$block findInst $top] A [expr {min($stages, 4)}] clock_delay_unit
      incr added
    }
    utl::report [format "Clock balance %s units, round %d: target %.3f ns, %d units delayed" $port $round $target $added]
    if {$added == 0} break
  }
}

# Leaves: stages in front of each leaf that is early against the latest
# few, so that one slow leaf does not pull every other one along
proc balance_leaves {port rounds} {
  set block [ord::get_db_block]
  set target ""
  for {set round 0} {$round < $rounds} {incr round} {
    legalize
    source $::env(KML_FLOW)/clock_parasitics.tcl
    set arrivals [leaf_arrivals [tree_leaves [[$block findBTerm $port] getNet]]]
    if {$target eq ""} {
      set target [percentile [dict values $arrivals] 0.9]
    }
    set added 0
    dict for {leaf arrival} $arrivals {
      set stages [expr {int(($target - $arrival) / $::delay_step + 0.25)}]
      if {$stages <= 0} continue
      set inst [$block findInst $leaf]
      add_delays $inst [clock_input $inst] [expr {min($stages, 4)}] clock_delay_leaf
      incr added
    }
    utl::report [format "Clock balance %s leaves, round %d: target %.3f ns, %d leaves delayed" $port $round $target $added]
    if {$added == 0} break
  }
}

foreach port {clk aclk} {
  balance_units $port 4
  balance_leaves $port 3
}

# AXI root delayed towards the core clock's mean arrival, stopping within
# 0.3 ns below it. The means may differ by 0.6 ns, and an AXI tree delayed
# to the core's mean reached its latest sink 3.515 ns after the pin at global
# route (commit 6124856), over the insertion limit.
proc arrival_difference {} {
  legalize
  source $::env(KML_FLOW)/clock_parasitics.tcl
  return [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]
}

set difference [arrival_difference]
set added 0
while {$difference > 0.3 && $added < 24} {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm aclk] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set box [[[ord::get_db_block] findBTerm aclk] getBBox]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $loads -buffer_name aclk_delay \
    -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMax] / 1000.0 + 12.0}]]
  set next [arrival_difference]
  incr added
  set step [expr {$difference - $next}]
  set difference $next
  if {$next < $step / 2} {
    break
  }
}
utl::report [format "Clock balance: %d delay stages, %d AXI root stages, mean arrivals %.3f ns apart" \
  $::delay_count $added $difference]
foreach port {clk aclk} {
  set arrivals [concat {*}[lmap {leaf pins} [tree_leaves [[[ord::get_db_block] findBTerm $port] getNet]] {
    lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}
  }]]
  utl::report [format "Clock balance %s sinks: earliest %.3f ns, median %.3f ns, latest %.3f ns" $port \
    [percentile $arrivals 0] [percentile $arrivals 0.5] [percentile $arrivals 1]]
}
