# Insertion trim of the core clock, sourced by the last repair pass
#
# Once routed, the tree's latest sinks sit up to 0.09 ns over the 3.5 ns
# insertion limit at the slow corner, below the hold queue's and the verdict
# queue's delay stages, one statistics SRAM's and the rule unit's far top
# wires. While a sink is over the target, one delay stage on its clock path
# is taken out: the one with the least delay that covers the excess and an
# allowance, since the stage before it then drives the next one over a
# longer wire (a clkbuf_1 lost 0.07 ns of the 0.21 ns gained that way). A
# stage stays where taking it out could pull a sink below the floor, which
# keeps the skew within 0.55 ns. The rule unit's far paths have no delay
# stage, so their unit gate gets a clone beside it that takes the late top
# buffers. A clone loads the clock port's net, which made every sink 0.045 ns
# later once routed (0.068 ns with two), so only one gate is cloned and the
# target leaves room for it. Removing the rule unit's level-one buffers,
# which drive a single load each, was tried too: it loads their driver's
# 1,100 um net further and made the remaining branches 0.08 ns later.
source $::env(KML_FLOW)/clock_procs.tcl
set trim_target 3.40
set trim_allowance 0.1
set trim_floor 2.9
set trimmed_nets {}

# Clock path of a sink, root first, as the cells that drive it
proc trim_path {iterm} {
  set path {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} break
    set inst [[$net getFirstOutput] getInst]
    set path [linsert $path 0 $inst]
    set iterm [$inst findITerm [clock_input $inst]]
    if {$iterm eq "NULL"} break
  }
  return $path
}

proc trim_output {inst} {
  $inst findITerm [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
}

proc trim_arrivals {inst} {
  set leaves [tree_leaves [[trim_output $inst] getNet]]
  lmap pin [concat {*}[dict values $leaves]] {get_property [get_pins $pin] arrival_max_rise}
}

proc trim_delay {inst} {
  set output [get_pins [$inst getName]/[[[trim_output $inst] getMTerm] getName]]
  set input [get_pins [$inst getName]/[clock_input $inst]]
  expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}
}

# The joined nets are estimated from placement here and routed again after
# the repair
est::set_parasitics_src placement

# A stage is taken out by hand: remove_buffers merges the global routes of
# its two nets, and stops (GRT-0703) where they do not meet at its pins
proc trim_remove {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm X]]
  [$inst findITerm A] disconnect
  [$inst findITerm X] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $input
}

set sinks [all_registers -clock [get_clocks core_clk] -clock_pins]
set skipped {}
# One clone in the whole pass: the pass may trim again after routing
# (flow/repair.tcl), and a second clone there made every sink 0.045 ns
# later again on release 1.1's layout
if {![info exists cloned]} {
  set cloned {}
}
for {set round 0} {$round < 300} {incr round} {
  set latest 0
  set worst ""
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest && [get_full_name $pin] ni $skipped} {
      set latest $arrival
      set worst $pin
    }
  }
  if {$latest <= $trim_target} break
  set excess [expr {$latest - $trim_target}]
  set path [trim_path [sta::sta_to_db_pin $worst]]

  # Delay stages on the path, least delay first
  set stages {}
  foreach inst $path {
    if {[string match *clock_delay_* [$inst getName]]} {
      lappend stages [list $inst [trim_delay $inst]]
    }
  }
  set stages [lsort -real -index 1 $stages]
  set chosen ""
  foreach stage $stages {
    lassign $stage inst delay
    set earliest [tcl::mathfunc::min {*}[trim_arrivals $inst]]
    if {$earliest - $delay < $trim_floor} continue
    set chosen $stage
    if {$delay >= $excess + $trim_allowance} break
  }
  if {$chosen ne ""} {
    lassign $chosen inst delay
    set name [$inst getName]
    lappend trimmed_nets [[trim_remove $inst] getName]
    utl::report [format "Clock trim: %s at %.3f ns, delay stage %s (%.3f ns) removed" \
      [get_full_name $worst] $latest $name $delay]
    continue
  }

  # A path without delay stages: its unit gate gets a clone beside it that
  # takes the gate's top buffers with sinks over the target, while the
  # delay stages stay on the gate. Only one gate is cloned.
  set gate ""
  foreach inst $path {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
      set gate $inst
      break
    }
  }
  set next [lindex $path [expr {[lsearch -exact $path $gate] + 1}]]
  if {[llength $stages] > 0 || $gate eq "" || $next eq "" || [dict size $cloned] > 0 ||
      [llength [[[$gate findITerm GCLK] getNet] getITerms]] <= 2} {
    foreach pin [get_pins -of_objects [get_nets -of_objects $worst]] {
      lappend skipped [get_full_name $pin]
    }
    utl::report [format "Clock trim: %s at %.3f ns has no edit left" [get_full_name $worst] $latest]
    continue
  }
  dict set cloned [$gate getName] 1
  set output [[$gate findITerm GCLK] getNet]
  regsub -all {[^A-Za-z0-9]+} "[$gate getName]_trim" _ name
  set clone [odb::dbInst_create $block [$gate getMaster] clock_gate_$name]
  set net [odb::dbNet_create $block clock_gate_${name}_net]
  $net setSigType CLOCK
  foreach pin {CLK GATE SCE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$clone findITerm GCLK] connect $net
  set moved {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![tree_cell $load] || [string match *clock_delay_* [$load getName]]} continue
    if {[tcl::mathfunc::max {*}[trim_arrivals $load]] > $trim_target} {
      lappend moved $iterm
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  $clone setLocation {*}[$gate getLocation]
  $clone setPlacementStatus PLACED
  lappend trimmed_nets [$output getName]
  utl::report [format "Clock trim: %s at %.3f ns, unit gate %s cloned for %s" \
    [get_full_name $worst] $latest [$gate getName] [join [lmap iterm $moved {[$iterm getInst] getName}] ", "]]
}
est::set_parasitics_src global_routing
set latest [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin arrival_max_rise}]]
utl::report [format "Clock trim: latest sink %.3f ns after %d rounds (target %.2f ns)" $latest $round $trim_target]
