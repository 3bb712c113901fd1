# Scan flops in place of every flop but the reset synchronizers'
#
# The scan master has two more pins than the plain one, so odb can't swap
# them: each flop is rebuilt under its own name with the same connections.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} $cell -> kind drive]} continue

  # The synchronizers' stages stay plain flops, so no chain passes through them.
  if {[regexp {(^|/)u_(core|axi)_reset/} $name]} {
    incr kept
    continue
  }

  set scan_master [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "no scan flop for $cell ($name)"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr replaced
}
utl::report "Scan replacement: $replaced flops replaced, $kept synchronizer flops kept"
