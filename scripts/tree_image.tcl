# Shapes for the placement and clock-tree picture (scripts/tree_image.py)
#
# Reads TREE_ODB and writes TREE_SHAPES: each instance's box by kind (SRAM,
# register, clock cell, other logic; fill, tap and decap cells left out,
# and no supply wire), and the routed wires of each clock net by the tree
# level of its driver, as scripts/idle_power/power_by_level.tcl names the
# levels. A clock net without routing is drawn as lines from its driver to
# each load.
read_db $::env(TREE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc level_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *__sdlclkp_* $master]} {
    set output [[$inst findITerm GCLK] getNet]
    set input [[$inst findITerm CLK] getNet]
    if {$output ne "NULL" && $input ne "NULL" && [llength [$input getBTerms]] > 0} {
      foreach iterm [$output getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [regexp {__(clkbuf|clkinv|sdlclkp)_} [[[$iterm getInst] getMaster] getName]]} {
          return unit
        }
      }
    }
    return leaf
  }
  set name [lindex [split $name /] end]
  if {[regexp {^clock_delay_|^aclk_delay} $name]} { return delay }
  if {[regexp {^clock_.*_level0_} $name]} { return level0 }
  if {[regexp {^clock_.*_level[0-9]+_} $name]} { return upper }
  if {[regexp {^clock_.*_(repeater|top)_|^clock_repeater|^wire[0-9]|^max_cap[0-9]} $name]} { return top }
  if {[regexp {^clock_.*_leaf_} $name]} { return leaf }
  if {[regexp {^clock_a?clk_free} $name]} { return unit }
  return other
}

set out [open $::env(TREE_SHAPES) w]
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {__(fill|tapvpwrvgnd|decap|diode)} $name]} continue
  if {[$master isBlock]} {
    set kind sram
  } elseif {[regexp {__(clkbuf|clkinv|sdlclkp)_} $name]} {
    set kind clock
  } elseif {[$master isSequential]} {
    set kind register
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $out "cell $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
  dict incr counts $kind
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set level top
    set origin ""
    foreach bterm [$net getBTerms] {
      set origin [$bterm getBBox]
    }
  } else {
    set level [level_of [$driver getInst]]
    set origin [$driver getBBox]
  }
  set wire [$net getWire]
  set drawn 0
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [$step cget -shape]
        if {[$shape isVia]} continue
        puts $out "wire $level [expr {[$shape xMin] / $dbu}] [expr {[$shape yMin] / $dbu}] [expr {[$shape xMax] / $dbu}] [expr {[$shape yMax] / $dbu}]"
        incr drawn
      }
    }
  }
  if {$drawn == 0 && $origin ne ""} {
    set x0 [expr {([$origin xMin] + [$origin xMax]) / 2.0 / $dbu}]
    set y0 [expr {([$origin yMin] + [$origin yMax]) / 2.0 / $dbu}]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set box [$iterm getBBox]
      puts $out "line $level $x0 $y0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]"
    }
  }
  dict incr counts "$level nets"
}
close $out
puts "tree_image: [join [lmap {k v} $counts {format "%s %d" $k $v}] {, }]"
