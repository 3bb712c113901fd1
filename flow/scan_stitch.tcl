# Scan chains, stitched by location after global placement
#
# Chains 0 to 6 take the core domain's flops and chain 7 the AXI domain's.
# Within a domain the flops are ordered along a Hilbert curve over the core
# and cut into chains of equal length, so each link joins near neighbours.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# The clock port behind a net, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc hilbert_index {x y order} {
  set size [expr {1 << $order}]
  set index 0
  for {set step [expr {$size >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Scan flops by domain, in Hilbert order
set span [expr {max([$core dx], [$core dy])}]
set domains {clk {} aclk {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    utl::error FLW 931 "scan flop [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  set x [expr {int(65535.0 * ($x - [$core xMin]) / $span)}]
  set y [expr {int(65535.0 * ($y - [$core yMin]) / $span)}]
  dict lappend domains $port [list [hilbert_index $x $y 16] $inst]
}

set chains {}
foreach {port first count} {clk 0 7 aclk 7 1} {
  set flops [lsort -integer -index 0 [dict get $domains $port]]
  if {[llength $flops] == 0} {
    utl::error FLW 932 "no scan flops on $port"
  }
  set length [expr {int(ceil([llength $flops] / double($count)))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set members {}
    foreach entry [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
      lappend members [lindex $entry 1]
    }
    dict set chains [expr {$first + $chain}] $members
  }
}

# The Q net of a flop, made if the flop drives nothing yet
proc output_net {flop} {
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

# Stitch: scan_in, SCD to the previous Q, and the last Q to scan_out through
# a buffer, in place of the tie cell that held the port low
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
dict for {chain members} $chains {
  [[lindex $members 0] findITerm SCD] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set i 1} {$i < [llength $members]} {incr i} {
    [[lindex $members $i] findITerm SCD] connect [output_net [lindex $members [expr {$i - 1}]]]
  }

  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  set last [lindex $members end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect [output_net $last]
  [$buffer findITerm X] connect $port_net
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::report "Scan chain $chain: [llength $members] flops"
}
