# Netlist and traced scan chains of a placed or routed database
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)
file mkdir $out

# Cells with supply pins only (taps, fill, decap) have no logic to simulate
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/kimberlite.v

# Next link of a chain: the scan inputs and scan outputs that a net
# reaches through buffers and inverters
proc scan_sinks {net} {
  set found {}
  set inverted 0
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {__(bufinv|clkinvlp|clkinv|inv|buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} $master -> kind]} {
        set output NULL
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal]} {
            set output [$term getNet]
          }
        }
        if {$output ne "NULL"} {
          lappend nets [list $output [expr {$inversions + ($kind in {bufinv clkinvlp clkinv inv})}]]
        }
      }
    }
  }
  return $found
}

# Walk each chain from scan_in to scan_out
set lengths {}
set on_chain 0
set failures 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set end ""
  while {$end eq ""} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      puts "FAIL scan_shift: chain $chain breaks after $length flops at net [$net getName], which reaches [llength $sinks] scan inputs or ports"
      incr failures
      break
    }
    lassign [lindex $sinks 0] kind target count
    incr inversions $count
    if {$kind eq "port"} {
      set end $target
      break
    }
    incr length
    set net [[$target findITerm Q] getNet]
    if {$net eq "NULL" || $length > 100000} {
      puts "FAIL scan_shift: chain $chain ends at [$target getName], whose Q is open"
      incr failures
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    puts "FAIL scan_shift: chain $chain from scan_in\[$chain\] ends at $end"
    incr failures
  }
  puts "scan_shift: chain $chain traced, $length flops, $inversions inversions, ends at $end"
  lappend lengths $length
  incr on_chain $length
}

# Every scan flop on a chain, and the plain flops listed
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {__s?e?df[a-z]*_[0-9]+$} [$master getName]]} continue
  if {[$master findMTerm SCD] ne "NULL"} {
    incr scan_flops
  } else {
    lappend plain_flops [$inst getName]
  }
}
puts "scan_shift: $scan_flops scan flops, $on_chain on the chains; plain: $plain_flops"
if {$scan_flops != $on_chain} {
  puts "FAIL scan_shift: [expr {$scan_flops - $on_chain}] scan flops are on no chain"
  incr failures
}

set file [open $out/chains.svh w]
puts $file "// Chain lengths traced from [file tail $::env(SCAN_ODB)] by scan_netlist.tcl"
puts $file "function automatic int chain_length(input int chain);"
puts $file "  case (chain)"
for {set chain 0} {$chain < 8} {incr chain} {
  puts $file "    $chain: return [lindex $lengths $chain];"
}
puts $file "    default: return 0;"
puts $file "  endcase"
puts $file "endfunction"
close $file

if {$failures > 0} {
  exit 1
}
