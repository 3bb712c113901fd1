# Change order CONTROL.discard_beyond, made by hand on the routed base of record
#
# make rebuilds the base, and its internal names change from run to run, so
# every object is found by a register name, a kept net name or connectivity.
# The new flop takes the register name that synthesis gives the patched RTL,
# so that equivalence and the frozen comparison pair it with that register.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../repair/6_final.odb ../repair/6_1_fill.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
# stronger, shared with the closure and repair stages (this script has its
# own report_state below)
source $::env(KML_FLOW)/closure_procs.tcl

# Registers by name
# Synthesis appends the flop type to a register's name
# (inject_enable$_SDFF_PN0_) and the database escapes brackets, so both are
# dropped from the key.
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
  dict set registers [string map {\\ ""} [lindex [split [$inst getName] \$] 0]] $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 960 "ECO: register $name not found"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc is_buffer {inst} {
  return [regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]
}

# The net behind any repair buffers
proc source_net {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [pin_net [$driver getInst] A]
  }
  return $net
}

# New cells and the nets whose pins change
set eco_cells {}
set eco_nets {}

proc touch {net} {
  if {$net ni $::eco_nets} {
    lappend ::eco_nets $net
  }
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 961 "ECO: net $name exists already, the base has the change"
  }
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

proc add_cell {master name pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::eco_cells $inst
  return $inst
}

# A gate in front of an input pin: the pin moves to the gate's output and
# the gate's input $old takes the pin's former net
proc gate_at_pin {iterm master name old pins} {
  set former [$iterm getNet]
  touch $former
  set net [new_net $name]
  $iterm disconnect
  $iterm connect $net
  return [add_cell sky130_fd_sc_hd__$master ${name}_gate [dict merge $pins [dict create $old $former X $net]]]
}

# A gate behind the driver of a kept net, which keeps its name and loads
proc gate_at_driver {net master name old pins} {
  set driver [$net getFirstOutput]
  set base [new_net ${name}_base]
  $driver disconnect
  $driver connect $base
  touch $net
  return [add_cell sky130_fd_sc_hd__$master ${name}_gate [dict merge $pins [dict create $old $base X $net]]]
}

proc report_state {label} {
  estimate_parasitics -placement
  utl::report [format "ECO %s: setup %.3f ns, hold %.3f ns, slew violations %d, capacitance violations %d" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Nets of the report that break an antenna rule
proc antenna_nets {report} {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
      set current $net
    } elseif {[string match *VIOLATED* $line] && [info exists current] && $current ni $nets} {
      lappend nets $current
    }
  }
  close $file
  return $nets
}

report_state "before the change"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_base.log
set base_antennas [antenna_nets $::env(REPORTS_DIR)/eco_antennas_base.log]
utl::report "ECO: the base breaks the antenna rules on [llength $base_antennas] nets: $base_antennas"

source $::env(KML_FLOW)/route_global.tcl
remove_fillers
global_route -start_incremental

# Placement as it stands
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# ---------------------------------------------------------------------------
# CONTROL.discard_beyond, beside inject_enable on CONTROL's clock leaf

set neighbour [register u_regfile/inject_enable]
set flop [odb::dbInst_create $block [$neighbour getMaster] \
  [string map {inject_enable discard_beyond} [$neighbour getName]]]
set discard_beyond [new_net discard_beyond]
lappend eco_cells $flop

# D from the neighbour's reset gate, with write data bit 1 for bit 0
set data0 [pin_net [register {u_regfile/reg_write_data[0]}] Q]
set data1 [pin_net [register {u_regfile/reg_write_data[1]}] Q]
set reset_gate [[pin_net $neighbour D] getFirstOutput]
set pins {}
set swapped 0
foreach iterm [[$reset_gate getInst] getITerms] {
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
  set net [$iterm getNet]
  if {$iterm eq $reset_gate} {
    set net [new_net eco_discard_beyond_next]
  } elseif {[source_net $net] eq $data0} {
    set net $data1
    incr swapped
  }
  dict set pins [[$iterm getMTerm] getName] $net
}
if {$swapped != 1} {
  utl::error FLW 962 "ECO: the reset gate of inject_enable does not take reg_write_data\[0\] once"
}
add_cell [[[$reset_gate getInst] getMaster] getName] eco_discard_beyond_next_gate $pins

# Scan: the new flop takes the chain position after inject_enable, so the
# flop that followed inject_enable, or the scan-out buffer, now follows it
set successor NULL
set pending [list [pin_net $neighbour Q]]
while {$successor eq "NULL" && [llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_out_buffer_* [$inst getName]]} {
      set successor $iterm
      break
    }
    if {[is_buffer $inst]} {
      lappend pending [pin_net $inst X]
    }
  }
}
if {$successor eq "NULL"} {
  utl::error FLW 963 "ECO: no scan successor of inject_enable"
}
set position [$successor getNet]
touch $position
$successor disconnect
$successor connect $discard_beyond

foreach {pin net} [list D [$block findNet eco_discard_beyond_next] CLK [pin_net $neighbour CLK] \
    SCE [pin_net $neighbour SCE] SCD $position Q $discard_beyond] {
  [$flop findITerm $pin] connect $net
  touch $net
}
utl::report "ECO: [$flop getName] on clock net [[pin_net $neighbour CLK] getName],\
  scan after inject_enable and before [[$successor getInst] getName]"

# The tracker sits across the die, so its loads get a buffer of their own
set beyond_tracker [new_net eco_discard_beyond_tracker]
add_cell sky130_fd_sc_hd__buf_6 eco_discard_beyond_buffer [list A $discard_beyond X $beyond_tracker]

# Read-back at CONTROL[1]: a local read of word 0x002 ORs the bit into
# answer_data[1], whose CONTROL term was 0
for {set bit 2} {$bit <= 13} {incr bit} {
  set address($bit) [pin_net [register "u_regfile/reg_address\[$bit\]"] Q]
}
set local_request [pin_net [register u_regfile/local_request] Q]
set high [new_net eco_control_word_high]
set middle [new_net eco_control_word_middle]
set low [new_net eco_control_word_low]
set select [new_net eco_control_read]
add_cell sky130_fd_sc_hd__nor4_2 eco_control_word_high_gate [list A $address(13) B $address(12) C $address(11) D $address(10) Y $high]
add_cell sky130_fd_sc_hd__nor4_2 eco_control_word_middle_gate [list A $address(9) B $address(8) C $address(7) D $address(6) Y $middle]
add_cell sky130_fd_sc_hd__nor3_2 eco_control_word_low_gate [list A $address(5) B $address(4) C $address(2) Y $low]
add_cell sky130_fd_sc_hd__and3_1 eco_control_read_gate [list A $address(3) B $local_request C $discard_beyond X $select]
gate_at_pin [[register {u_regfile/answer_data[1]}] findITerm D] a41o_1 eco_answer_data_1 B1 \
  [list A1 $high A2 $middle A3 $low A4 $select]

# ---------------------------------------------------------------------------
# Tracker loop: keep_window = late | duplicate | (discard_beyond & ~in_window)
#
# Synthesis kept the keep_window net for only some slices of the window and
# merged the keep mux into the candidate logic elsewhere. Every slice keeps
# its window for inspect[k] (keep_select = inspect[k] | fragment[k] &
# synchronized & keep_window) and the loop reads inspect[k] nowhere else, so
# the new term is ORed into each slice's inspect copy instead:
# inspect[k] | fragment[k] & synchronized & discard_beyond & ~in_window.

# late, in_window and ~current.synchronized as the classify stage registers them
set late [pin_net [register u_tracker/classify_late] D]
set in_window [source_net [pin_net [register u_tracker/classify_in_window] D]]
set unsynchronized [pin_net [register u_tracker/classify_unsynchronized] D]

# The loop drives in_window through an inverter, whose input is then the
# complement at no cost
set in_window_driver [$in_window getFirstOutput]
if {[regexp {__(clk)?inv_[0-9]+$} [[[$in_window_driver getInst] getMaster] getName]]} {
  set outside_window [pin_net [$in_window_driver getInst] A]
} else {
  set outside_window [new_net eco_outside_window]
  add_cell sky130_fd_sc_hd__inv_2 eco_outside_window_gate [list A $in_window Y $outside_window]
}
touch $outside_window

set beyond_window [new_net eco_beyond_window]
add_cell sky130_fd_sc_hd__and3b_4 eco_beyond_window_gate [list A_N $unsynchronized B $outside_window C $beyond_tracker \
  X $beyond_window]

# The slices spread over the whole loop, so their copy of the term is buffered
set beyond_slices [new_net eco_beyond_window_slices]
add_cell sky130_fd_sc_hd__buf_12 eco_beyond_window_buffer [list A $beyond_window X $beyond_slices]

# The scan successor stays on the register's own output. Where repair
# buffers carry inspect on, each buffered net gets its own gate for its
# loads, so a scan input behind a buffer keeps the plain copy too.
proc keep_loads {net fragment name} {
  set loads {}
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    if {[is_buffer [$iterm getInst]]} {
      keep_loads [pin_net [$iterm getInst] X] $fragment ${name}_[incr count]
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} return
  set keep [new_net eco_${name}]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $keep
  }
  touch $net
  add_cell sky130_fd_sc_hd__a21o_1 eco_${name}_gate [list A1 $fragment A2 $::beyond_slices B1 $net X $keep]
}

set slices 0
while {[dict exists $registers "u_tracker/g_slice_select\[$slices\].inspect"]} {
  set inspect [pin_net [register "u_tracker/g_slice_select\[$slices\].inspect"] Q]
  set fragment [pin_net [register "u_tracker/g_slice_select\[$slices\].fragment"] Q]
  keep_loads $inspect $fragment keep_slice_$slices
  incr slices
}
if {$slices == 0} {
  utl::error FLW 964 "ECO: no slice registers u_tracker/g_slice_select\[k\].inspect"
}
utl::report "ECO: the keep term goes into $slices slices"

# loop_discard: a synchronized bundle's fragment that is neither late nor
# in the window. It sets the two upper bits of classify_kind, which makes
# SLOT_DISCARD of SLOT_FRAGMENT.
for {set bit 0} {$bit < 3} {incr bit} {
  set loop_kind($bit) [pin_net [register "u_tracker/loop_kind\[$bit\]"] Q]
}
set fragment_slot [new_net eco_fragment_slot]
set loop_discard [new_net eco_loop_discard]
add_cell sky130_fd_sc_hd__nor3_1 eco_fragment_slot_gate [list A $loop_kind(0) B $loop_kind(1) C $loop_kind(2) Y $fragment_slot]
add_cell sky130_fd_sc_hd__and3b_1 eco_loop_discard_gate [list A_N $late B $beyond_window C $fragment_slot X $loop_discard]
foreach bit {1 2} {
  gate_at_pin [[register "u_tracker/classify_kind\[$bit\]"] findITerm D] or2_1 eco_classify_kind_$bit A \
    [list B $loop_discard]
}

# ---------------------------------------------------------------------------
# Classify stage: a discard slot is one event of count 1, whose kind is
# already LOSS

set classify_discard [new_net eco_classify_discard]
add_cell sky130_fd_sc_hd__and3b_1 eco_classify_discard_gate [list A_N [pin_net [register {u_tracker/classify_kind[0]}] Q] \
  B [pin_net [register {u_tracker/classify_kind[1]}] Q] C [pin_net [register {u_tracker/classify_kind[2]}] Q] \
  X $classify_discard]
gate_at_pin [[register u_tracker/count_event] findITerm D] or2_1 eco_count_event A [list B $classify_discard]
gate_at_pin [[register {u_tracker/count_base_value[0]}] findITerm D] or2_1 eco_count_base_value_0 A \
  [list B $classify_discard]

# classify_update opens the count stage's clock gates, and that enable has
# the least slack of the paths that the change touches. Its driver, the AND
# of classify_valid and the fragment or event term, is therefore replaced by
# an o21a that takes the discard term as well, so the enable gets no extra
# level. Any other driver gets an a21o behind it.
set classify_valid [pin_net [register u_tracker/classify_valid] Q]
set classify_update [$block findNet u_tracker/classify_update]
if {$classify_update eq "NULL"} {
  utl::error FLW 965 "ECO: kept net u_tracker/classify_update not found"
}
set update_gate [[$classify_update getFirstOutput] getInst]
set valid_input NULL
set term_input NULL
foreach iterm [$update_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
  if {[source_net [$iterm getNet]] eq $classify_valid} {
    set valid_input [$iterm getNet]
  } else {
    set term_input [$iterm getNet]
  }
}
set removed {}
if {[regexp {__and2_[0-9]+$} [[$update_gate getMaster] getName]] && $valid_input ne "NULL" && $term_input ne "NULL"} {
  set update_location [$update_gate getLocation]
  foreach iterm [$update_gate getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      touch [$iterm getNet]
    }
  }
  lappend removed [$update_gate getName]
  odb::dbInst_destroy $update_gate
  set update_gate [add_cell sky130_fd_sc_hd__o21a_4 eco_classify_update_gate \
    [list A1 $term_input A2 $classify_discard B1 $valid_input X $classify_update]]
} elseif {[regexp {__nor2b_[0-9]+$} [[$update_gate getMaster] getName]] && $valid_input eq [pin_net $update_gate B_N]} {
  # The same AND with the term inverted at A: an a21boi with the discard
  # term's complement keeps it one level
  set update_location [$update_gate getLocation]
  foreach iterm [$update_gate getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      touch [$iterm getNet]
    }
  }
  lappend removed [$update_gate getName]
  odb::dbInst_destroy $update_gate
  set discard_complement [new_net eco_classify_discard_complement]
  add_cell sky130_fd_sc_hd__inv_1 eco_classify_discard_complement_gate [list A $classify_discard Y $discard_complement]
  set update_gate [add_cell sky130_fd_sc_hd__a21boi_4 eco_classify_update_gate \
    [list A1 $term_input A2 $discard_complement B1_N $valid_input Y $classify_update]]
} else {
  utl::warn FLW 968 "ECO: classify_update is not driven by an AND of classify_valid, an a21o goes behind its driver"
  gate_at_driver $classify_update a21o_4 eco_classify_update B1 [list A1 $classify_valid A2 $classify_discard]
}

# count_valid is reset synchronously, so its new term takes the reset from
# its own D gate
set count_valid [register u_tracker/count_valid]
set core_reset [$block findNet core_reset_n]
if {$core_reset eq "NULL"} {
  utl::error FLW 966 "ECO: no net core_reset_n"
}

# The reset copy nearest the D input: a search through up to three levels
# of its gates, then the reset net itself
proc reset_copy {net reset depth} {
  set output [$net getFirstOutput]
  if {$depth == 0 || $output eq "NULL"} {
    return NULL
  }
  foreach iterm [[$output getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    if {[source_net [$iterm getNet]] eq $reset} {
      return [$iterm getNet]
    }
  }
  foreach iterm [[$output getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    set found [reset_copy [$iterm getNet] $reset [expr {$depth - 1}]]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return NULL
}
set reset [reset_copy [pin_net $count_valid D] $core_reset 3]
if {$reset eq "NULL"} {
  utl::warn FLW 966 "ECO: no copy of the core reset in the D logic of count_valid, the reset net itself is used"
  set reset $core_reset
}
touch $reset
gate_at_pin [$count_valid findITerm D] a31o_1 eco_count_valid B1 [list A1 $reset A2 $classify_valid A3 $classify_discard]

global_connect
utl::report "ECO: [llength $eco_cells] cells added, [llength $removed] removed ($removed),\
  [llength $eco_nets] nets with changed pins"

# ---------------------------------------------------------------------------
# Placement: the flop and its reset gate beside inject_enable, the buffer at
# the flop, and every other cell halfway between the mean of its drivers and
# the mean of its loads, leaving out the buffer across the die. This is
# repeated a few times, so that chains of new cells settle between their
# ends. Only new cells then move to legal sites.

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set beside [$neighbour getLocation]
set fixed [list $flop [$block findInst eco_discard_beyond_next_gate] [$block findInst eco_discard_beyond_buffer]]
foreach inst $fixed {
  $inst setLocation {*}$beside
  $inst setPlacementStatus PLACED
}
if {[info exists update_location]} {
  $update_gate setLocation {*}$update_location
  $update_gate setPlacementStatus PLACED
  lappend fixed $update_gate
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $eco_cells {
    if {$inst in $fixed} continue
    set inputs {}
    set loads {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ($net eq $beyond_tracker && [$iterm isInputSignal])} continue
      if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {$other ne $iterm && [[$other getInst] isPlaced]} {
            lappend loads [inst_centre [$other getInst]]
          }
        }
      } elseif {[set other [$net getFirstOutput]] ne "NULL" && [[$other getInst] isPlaced]} {
        lappend inputs [inst_centre [$other getInst]]
      }
    }
    if {[llength $inputs] == 0} {
      set inputs $loads
    } elseif {[llength $loads] == 0} {
      set loads $inputs
    }
    if {[llength $inputs] == 0} {
      utl::error FLW 967 "ECO: [$inst getName] connects to no placed cell"
    }
    set location {}
    foreach axis {0 1} {
      set from [expr {[tcl::mathop::+ {*}[lmap point $inputs {lindex $point $axis}]] / [llength $inputs]}]
      set to [expr {[tcl::mathop::+ {*}[lmap point $loads {lindex $point $axis}]] / [llength $loads]}]
      lappend location [expr {($from + $to) / 2}]
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
}

# The beyond-window gate taps the loop's outside_window net. Halfway to its
# loads it added 160 um of wire to that net and took 5 ps off the loop, so
# it stands beside the net's driver.
set tap_driver [[$outside_window getFirstOutput] getInst]
set beyond_gate [$block findInst eco_beyond_window_gate]
$beyond_gate setLocation {*}[$tap_driver getLocation]
$beyond_gate setPlacementStatus PLACED

set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $eco_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(KML_FLOW)/padding.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
dict for {name location} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $location} {
    incr moved
  }
}
foreach inst $eco_cells {
  utl::report [format "ECO: %-40s %-28s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] {expr {$value / 1000.0}}]]
}
utl::report "ECO: $moved cells of the base moved"
report_state "after the change"

# ---------------------------------------------------------------------------
# Slew on the changed nets, at the placement estimate: a new cell whose net
# is near the limit gets a buffer behind it, or steps up in size where its
# path has no time for one, and a base driver whose net the change
# lengthened gets a buffer beside it that takes the new cells' inputs. The
# first ECO on the dcd9a84 repair layout left 8 pins over the 1.0 ns limit
# at sign-off: a new and3b_1 driving 85 fF across 300 um (1.264 ns), and a
# tracker register whose net now reached a new gate (1.05 ns). The
# placement estimate read those nets at 1.36 and 0.77 ns, so the target here
# is 0.6 ns.
proc net_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc eco_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

set slew_target 0.6

# A buffer beside a driver that takes the given input pins of its net
proc buffer_loads {driver loads} {
  set count [llength $::buffers]
  set net [new_net eco_slew_net_$count]
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  set buffer [add_cell sky130_fd_sc_hd__buf_4 eco_slew_buffer_$count [dict create A [$driver getNet] X $net]]
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  utl::report "ECO: [$buffer getName] beside [[$driver getInst] getName] takes [llength $loads] inputs"
  lappend ::buffers $buffer
}

# New cells: a buffer behind one with time to spare, since a larger size
# also loads the base's nets in front of it (sizing the and3b_1 to and3b_4
# cost a tracker path 20 ps and left it 5 ps short at sign-off), and a
# larger size otherwise
set sized 0
set buffers {}
foreach inst $eco_cells {
  if {[$inst findITerm CLK] ne "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [get_nets -of_objects [eco_pin $iterm]]
    if {[net_slew $net] <= $slew_target} continue
    if {[get_property [eco_pin $iterm] slack_max] > 1.0} {
      buffer_loads $iterm [lmap load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set load
      }]
      continue
    }
    set start [[$inst getMaster] getName]
    while {[net_slew $net] > $slew_target} {
      set next [stronger [[$inst getMaster] getName]]
      if {$next eq ""} break
      $inst swapMaster [$db findMaster $next]
    }
    if {[[$inst getMaster] getName] ne $start} {
      utl::report "ECO: [$inst getName] sized from $start to [[$inst getMaster] getName]"
      incr sized
    }
  }
}

# Base drivers whose net reaches a new cell: a buffer beside the driver
# takes the new cells' inputs
set seen {}
foreach inst $eco_cells {
  if {$inst in $buffers} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set base_net [$iterm getNet]] eq "NULL" || $base_net in $seen} continue
    lappend seen $base_net
    set driver [$base_net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] in $eco_cells} continue
    if {[net_slew [get_nets -of_objects [eco_pin $iterm]]] <= $slew_target} continue
    buffer_loads $driver [lmap other [$base_net getITerms] {
      if {![$other isInputSignal] || [$other getInst] ni $eco_cells} continue
      set other
    }]
  }
}

if {$sized > 0 || [llength $buffers] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $eco_cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
utl::report "ECO: $sized new cells sized up, [llength $buffers] buffers beside drivers"
report_state "after the slew step"

# ---------------------------------------------------------------------------
# Routing: only the nets whose pins changed lose their wires

# Nets under a non-default rule (the clock trunk rule) lose theirs too and
# are routed again whole from their guides: left with their wires, an
# incremental detailed route reworked parts of 228 of them in the ninth
# release run's first repair pass and left them open. Their cells and
# connections stay as they are.
set ndr_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL" && $net ni $eco_nets} {
    lappend eco_nets $net
    incr ndr_nets
  }
}
utl::report "ECO: $ndr_nets nets under a non-default rule routed again whole"
foreach net $eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

# The router's antenna repair works on every net, and the base may keep a
# few violations of its own (on the 757dc97 closure, one SRAM input).
# It runs only while a net outside that list violates, so that the change
# does not pile diodes onto nets that it never touched.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3} {incr round} {
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log
  set violations {}
  foreach net [antenna_nets $::env(REPORTS_DIR)/eco_antennas_$round.log] {
    if {$net ni $base_antennas} {
      lappend violations $net
    }
  }
  utl::report "ECO: antenna round $round, [llength $violations] nets beyond the base's own: $violations"
  if {[llength $violations] == 0} break
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
