# Floorplan and scan targets, held against the placed database and the flow
# settings (FLOW_RESULTS names the flow's results; exits 1 on any failure)
set results $::env(FLOW_RESULTS)
read_db $results/3_place.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc setting {file name} {
  set stream [open $file r]
  set text [read $stream]
  close $stream
  if {![regexp -line "^export $name\\s*=\\s*(\\S+)" $text -> value]} {
    error "$name is not set in $file"
  }
  return $value
}

proc microns {value} {
  return [expr {$value / $::dbu}]
}

# Starting utilization: synthesized cells, taps and macros over the core
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $results/1_synth.odb
set cell_area 0.0
foreach inst [[[$synthesized getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  }
}
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
set target [setting flow/floorplan.mk FLOORPLAN_UTILIZATION]
check utilization [expr {abs($utilization - $target) <= 1.0}] \
  [format "%.2f%% (target %s%%): cells %.0f, taps %.0f, macros %.0f um2 in a %.2f x %.2f um core" \
    $utilization $target $cell_area $tap_area $macro_area $core_width $core_height]

set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
check aspect [expr {$aspect >= 1.0 && $aspect <= 1.5}] [format "%.3f:1" $aspect]

# Macros: planned side, read port facing its logic, 60 um channels
set plan {
  u_d0 {west south} u_d1 {west north}
  u_q0 {east south} u_q1 {east north}
  u_t0 {north south} u_t1 {north south} u_t2 {north south}
  u_s0 {south north} u_s1 {south north} u_s2 {south north}
}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {(u_[dtsq][0-2])/u_macro$} [$inst getName] -> key] || ![dict exists $plan $key]} {
    check "macro [$inst getName]" 0 "not in the plan"
    continue
  }
  set box [$inst getBBox]
  set lx [microns [expr {[$box xMin] - [$core xMin]}]]
  set ly [microns [expr {[$box yMin] - [$core yMin]}]]
  set ux [microns [expr {[$box xMax] - [$core xMin]}]]
  set uy [microns [expr {[$box yMax] - [$core yMin]}]]
  dict set boxes $key [list $lx $ly $ux $uy]

  # The side that the read port faces, from its data pins
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match {dout1*} [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + [microns [expr {$x - [$core xMin]}]]}]
      set sum_y [expr {$sum_y + [microns [expr {$y - [$core yMin]}]]}]
      incr count
    }
  }
  set offset_x [expr {$sum_x / $count - ($lx + $ux) / 2}]
  set offset_y [expr {$sum_y / $count - ($ly + $uy) / 2}]
  if {abs($offset_y) >= abs($offset_x)} {
    set facing [expr {$offset_y > 0 ? "north" : "south"}]
  } else {
    set facing [expr {$offset_x > 0 ? "east" : "west"}]
  }

  # On its side: no further than two channels from that core edge
  set edge_gap [dict create west $lx south $ly east [expr {$core_width - $ux}] north [expr {$core_height - $uy}]]
  lassign [dict get $plan $key] side read_side
  set gap [dict get $edge_gap $side]
  check "macro $key" [expr {$gap <= 120.0 && $facing eq $read_side}] \
    [format "%.1f um from the %s edge, read port faces %s (planned %s), %s" $gap $side $facing $read_side [$inst getOrient]]
}
check "macro count" [expr {[dict size $boxes] == 10}] "[dict size $boxes] of 10 SRAMs"

# Order along each side
proc box {key index} {
  return [lindex [dict get $::boxes $key] $index]
}
if {[dict size $boxes] == 10} {
  check "macro order" [expr {
    [box u_d0 1] > [box u_d1 3] && [box u_q0 1] > [box u_q1 3] &&
    [box u_t1 0] > [box u_t0 2] && [box u_t2 0] > [box u_t1 2] &&
    [box u_s1 0] > [box u_s0 2] && [box u_s1 2] < $core_width / 2 && [box u_s2 0] > $core_width / 2}] \
    "D0 above D1, Q0 above Q1, T0 T1 T2 west to east, S0 S1 left and S2 right of the centre line"
}

set narrowest 1e9
set narrowest_pair ""
dict for {key value} $boxes {
  lassign $value lx ly ux uy
  foreach gap [list $lx $ly [expr {$core_width - $ux}] [expr {$core_height - $uy}]] {
    if {$gap < $narrowest} {
      set narrowest $gap
      set narrowest_pair "$key and the core edge"
    }
  }
  dict for {other other_value} $boxes {
    if {$other eq $key} continue
    lassign $other_value olx oly oux ouy
    set gap [expr {max($olx - $ux, $lx - $oux, $oly - $uy, $ly - $ouy)}]
    if {$gap < $narrowest} {
      set narrowest $gap
      set narrowest_pair "$key and $other"
    }
  }
}
check channels [expr {$narrowest >= 60.0 - 1e-3}] [format "narrowest %.2f um, %s" $narrowest $narrowest_pair]

# Pins on their interface edges, on signal layers
set edges {
  fr_* west clk west rst_n west
  vd_* east
  s_axi_* south irq south aclk south aresetn south
  scan_* north test_mode north
}
set min_layer [setting flow/config.mk MIN_ROUTING_LAYER]
set max_layer [setting flow/config.mk MAX_ROUTING_LAYER]
check "routing layers" [expr {$min_layer eq "met1" && $max_layer eq "met4"}] "signals on $min_layer to $max_layer"
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set name [$bterm getName]
  set planned ""
  foreach {pattern side} $edges {
    if {[string match $pattern $name]} {
      set planned $side
      break
    }
  }
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend sides above-$max_layer
      }
      set gaps [dict create \
        west [expr {[$shape xMin] - [$die xMin]}] east [expr {[$die xMax] - [$shape xMax]}] \
        south [expr {[$shape yMin] - [$die yMin]}] north [expr {[$die yMax] - [$shape yMax]}]]
      lappend sides [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    }
  }
  if {$planned eq "" || [lsort -unique $sides] ne $planned} {
    lappend misplaced "$name ([join [lsort -unique $sides] ,], planned $planned)"
  }
}
check pins [expr {[llength $misplaced] == 0}] "$ports signal ports, [llength $misplaced] off their edge [lrange $misplaced 0 5]"

# Supplies: every supply pin on a net, and each net's grid in one piece
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net} message]}]
  check "supply $net" [expr {$connected && $floating == 0}] \
    "[expr {$connected ? "grid in one piece" : $message}], $floating supply pins on no net"
}

# Scan chains: traced from each scan_in through buffers to its scan_out
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# The scan inputs and scan_out ports that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {__(buf|clkbuf|dlygate|clkdlybuf)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

set chained {}
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set next [scan_loads [$bterm getNet]]
  set members {}
  while {[llength $next] == 1 && ![string match "scan_out*" [lindex $next 0]]} {
    set flop [lindex $next 0]
    if {[dict exists $chained [$flop getName]]} {
      lappend chain_faults "chain $chain loops at [$flop getName]"
      break
    }
    dict set chained [$flop getName] $chain
    lappend members $flop
    set next [scan_loads [[$flop findITerm Q] getNet]]
  }
  if {[llength $next] != 1 || [lindex $next 0] ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$next' after [llength $members] flops"
    continue
  }
  set domains {}
  foreach flop $members {
    dict incr domains [clock_port [[$flop findITerm CLK] getNet]]
  }
  set last [lindex $members end]
  if {[regexp {(^|/)u_(core|axi)_reset/} [$last getName]]} {
    lappend chain_faults "chain $chain ends on synchronizer [$last getName]"
  }
  if {[dict size $domains] != 1} {
    lappend chain_faults "chain $chain mixes domains $domains"
  }
  puts [format "chain %d: %d flops on %s" $chain [llength $members] [join [dict keys $domains] ,]]
  dict set chain_domains $chain [dict keys $domains]
}
set unchained 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
}
check "scan chains" [expr {[llength $chain_faults] == 0 && $unchained == 0}] \
  "8 chains, [dict size $chained] flops chained, $unchained scan flops off every chain [lrange $chain_faults 0 3]"
if {[info exists chain_domains] && [dict size $chain_domains] == 8} {
  set axi_chains {}
  dict for {chain domain} $chain_domains {
    if {$domain eq "aclk"} {
      lappend axi_chains $chain
    }
  }
  check "AXI chains" [expr {[llength $axi_chains] >= 1}] "AXI domain alone on chains $axi_chains"
}

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
