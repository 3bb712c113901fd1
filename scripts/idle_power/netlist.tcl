# Simulation netlist of a database, without the cells that have supply pins only
read_db $::env(POWER_ODB)
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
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
write_verilog -remove_cells $physical $::env(POWER_NETLIST)
