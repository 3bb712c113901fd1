# Clock power of one activity trace by tree level (typical corner)
#
# Run as power.tcl is run (POWER_ODB, POWER_SPEF, POWER_ACTIVITY), with
# POWER_BY_LEVEL naming the output file. Every clock cell (clkbuf, clkinv,
# sdlclkp) is put in one tree level by its name and place in the tree, as
# clock_tree.tcl, clock_balance.tcl and the later stages name them:
#   unit gates      a gate on the pin's net whose output drives tree cells
#   root stand-ins  the buffer that stands in for a unit gate (clock_*_free)
#   top             the buffer at the root point that drives one top wire
#   repeaters       a buffer half way along a long top wire
#   level N         distribution level N (0 drives the leaves)
#   leaf gates      every other gate (the RTL's leaf gates and their clones)
#   leaf buffers    a buffer that stands in for a leaf gate (clock_*_leaf_*)
#   delay stages    clock_delay_* and the AXI root's aclk_delay*
#   repair          a buffer that a repair step put on a clock net
#   other           anything else on a clock net (listed by name)
# For each level: cells, the load that they drive (pins and wire, from the
# parasitics), the mean activity of their outputs against the clock's own
# rate (a clock output that the trace does not give runs at the clock's
# rate, as power.tcl sets it), and internal, switching, leakage and total
# power in mW.
source [file dirname [info script]]/power.tcl

set period 12.0
if {[info exists ::env(POWER_PERIOD_NS)]} {
  set period $::env(POWER_PERIOD_NS)
}
set full_density [expr {2.0 / $period}]

# The trace's densities by pin, from the activity commands
set density {}
set file [open $::env(POWER_ACTIVITY)]
foreach line [split [read $file] "\n"] {
  if {![regexp {^set_power_activity -pins \[get_pins -quiet \{(.*)\}\] -density (\S+) -duty} $line -> names value]} continue
  foreach name $names {
    dict set density $name $value
  }
}
close $file

set block [ord::get_db_block]
set scene [sta::cmd_scene]
proc level_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *__sdlclkp_* $master]} {
    set output [[$inst findITerm GCLK] getNet]
    set input [[$inst findITerm CLK] getNet]
    set drives_tree 0
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [regexp {__(clkbuf|clkinv|sdlclkp)_} [[[$iterm getInst] getMaster] getName]]} {
          set drives_tree 1
        }
      }
    }
    if {$drives_tree && $input ne "NULL" && [llength [$input getBTerms]] > 0} {
      return "unit gates"
    }
    return "leaf gates"
  }
  set name [lindex [split $name /] end]
  if {[regexp {^clock_delay_|^aclk_delay} $name]} { return "delay stages" }
  if {[regexp {^clock_repeater|^wire[0-9]|^max_cap[0-9]|^max_length[0-9]} $name]} { return "repair" }
  if {[regexp {^clock_.*_level([0-9]+)_} $name -> level]} { return [format "level %d" $level] }
  if {[regexp {^clock_.*_repeater_} $name]} { return "repeaters" }
  if {[regexp {^clock_.*_top_} $name]} { return "top" }
  if {[regexp {^clock_.*_leaf_} $name]} { return "leaf buffers" }
  if {[regexp {^clock_a?clk_free} $name]} { return "root stand-ins" }
  return "other"
}

# Branch of a clock cell: the unit gate or stand-in at the root above it
proc branch_of {inst} {
  set name [$inst getName]
  if {[info exists ::branches($name)]} {
    return $::branches($name)
  }
  set branch $name
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] in {A CLK}} {
      set input [$iterm getNet]
    }
  }
  if {$input ne "" && $input ne "NULL" && [llength [$input getBTerms]] == 0 && [$input getFirstOutput] ne "NULL"} {
    set branch [branch_of [[$input getFirstOutput] getInst]]
  }
  set ::branches($name) $branch
  return $branch
}

set figures {}
set branch_figures {}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__(clkbuf|clkinv|sdlclkp)_} $master]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  set level [level_of $inst]
  if {$level eq "other"} {
    # a clock cell used as logic is no part of a tree
    if {$output eq "" || [[$output getNet] getSigType] ne "CLOCK"} continue
    lappend others "[$inst getName] ($master)"
  }
  set load 0.0
  set activity 1.0
  if {$output ne ""} {
    set pin_name "[$inst getName]/[[$output getMTerm] getName]"
    set net [[sta::find_pin $pin_name] net]
    if {$net ne "NULL"} {
      set load [expr {[$net capacitance $scene max] * 1e15}]
    }
    if {[dict exists $density $pin_name]} {
      set activity [expr {[dict get $density $pin_name] / $full_density}]
    }
  }
  lassign [sta::instance_power [sta::find_instance [$inst getName]] $scene] internal switching leakage total
  set row [expr {[dict exists $figures $level] ? [dict get $figures $level] : {0 0.0 0.0 0.0 0.0 0.0 0.0}}]
  lassign $row cells loads activities internals switchings leakages totals
  dict set figures $level [list [expr {$cells + 1}] [expr {$loads + $load}] [expr {$activities + $activity}] \
    [expr {$internals + $internal}] [expr {$switchings + $switching}] [expr {$leakages + $leakage}] [expr {$totals + $total}]]
  set branch [branch_of $inst]
  set part [expr {$level eq "leaf gates" || $level eq "leaf buffers" ? "leaves" : "distribution"}]
  set row [expr {[dict exists $branch_figures $branch $part] ? [dict get $branch_figures $branch $part] : {0 0.0 0.0}}]
  dict set branch_figures $branch $part [list [expr {[lindex $row 0] + 1}] [expr {[lindex $row 1] + $load}] [expr {[lindex $row 2] + $total}]]
  if {[$inst getName] eq $branch} {
    dict set branch_figures $branch activity $activity
  }
}

set out [open $::env(POWER_BY_LEVEL) w]
puts $out [format "%-16s %6s %10s %9s %9s %9s %9s %9s %9s" level cells "load fF" "fF/cell" activity \
  "int mW" "sw mW" "leak mW" "total mW"]
set sum {0 0.0 0.0 0.0 0.0 0.0}
foreach level {"unit gates" "root stand-ins" "top" "repeaters" "level 5" "level 4" "level 3" "level 2" "level 1" \
    "level 0" "delay stages" "leaf buffers" "leaf gates" "repair" "other"} {
  if {![dict exists $figures $level]} continue
  lassign [dict get $figures $level] cells loads activities internals switchings leakages totals
  puts $out [format "%-16s %6d %10.1f %9.1f %9.3f %9.3f %9.3f %9.4f %9.3f" $level $cells $loads \
    [expr {$loads / $cells}] [expr {$activities / $cells}] [expr {$internals * 1e3}] [expr {$switchings * 1e3}] \
    [expr {$leakages * 1e3}] [expr {$totals * 1e3}]]
  set sum [list [expr {[lindex $sum 0] + $cells}] [expr {[lindex $sum 1] + $loads}] [expr {[lindex $sum 2] + $internals}] \
    [expr {[lindex $sum 3] + $switchings}] [expr {[lindex $sum 4] + $leakages}] [expr {[lindex $sum 5] + $totals}]]
}
foreach level [dict keys $figures] {
  if {[lsearch -exact {"unit gates" "root stand-ins" "top" "repeaters" "level 5" "level 4" "level 3" "level 2" "level 1" \
      "level 0" "delay stages" "leaf buffers" "leaf gates" "repair" "other"} $level] < 0} {
    puts "power_by_level: FAIL level $level has no row"
    exit 1
  }
}
puts $out [format "%-16s %6d %10.1f %9s %9s %9.3f %9.3f %9.4f %9.3f" total [lindex $sum 0] [lindex $sum 1] "" "" \
  [expr {[lindex $sum 2] * 1e3}] [expr {[lindex $sum 3] * 1e3}] [expr {[lindex $sum 4] * 1e3}] [expr {[lindex $sum 5] * 1e3}]]

puts $out ""
puts $out [format "%-58s %8s %6s %9s %9s %6s %9s %9s" branch activity "dist" "load fF" "mW" leaves "load fF" "mW"]
foreach branch [lsort [dict keys $branch_figures]] {
  set activity [expr {[dict exists $branch_figures $branch activity] ? [dict get $branch_figures $branch activity] : 1.0}]
  set distribution [expr {[dict exists $branch_figures $branch distribution] ? [dict get $branch_figures $branch distribution] : {0 0.0 0.0}}]
  set leaves [expr {[dict exists $branch_figures $branch leaves] ? [dict get $branch_figures $branch leaves] : {0 0.0 0.0}}]
  puts $out [format "%-58s %8.3f %6d %9.1f %9.3f %6d %9.1f %9.3f" $branch $activity \
    [lindex $distribution 0] [lindex $distribution 1] [expr {[lindex $distribution 2] * 1e3}] \
    [lindex $leaves 0] [lindex $leaves 1] [expr {[lindex $leaves 2] * 1e3}]]
}
close $out
foreach other $others {
  puts "power_by_level: other clock cell $other"
}
puts "power_by_level: written $::env(POWER_BY_LEVEL)"
