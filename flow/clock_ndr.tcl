# Double width and double spacing for the tree's long wires, sourced at the
# end of the tree stage (flow/cts_post.tcl) when KML_CLOCK_NDR is 1
#
# The nets driven by the distribution's top buffers, repeaters and level
# buffers above level 0 carry the tree's long wires. In the eighth release
# run (runs record, Release runs, section Eighth release run), such a top
# wire of the free branch ran 403 um on met1 and 175 um on met2 after the
# closure's route, although the clock nets are given met3 and met4, and
# read 0.233 ns of wire delay where the tree stage's estimate gave 0.027 ns.
# The rule halves the resistance of those wires on whatever layer the
# detailed router puts them, and the double spacing lowers their coupling.
# Level-0 nets and leaf nets keep the default rule: their wires are short,
# and they are most of the clock wire.
set ndr_block [ord::get_db_block]
# li1 and met5, which the signals do not use, keep their own width and
# spacing, so that no layer of the rule is left with a spacing of zero.
set ndr_layers {met1 met2 met3 met4}
set ndr_widths {li1 *1 met5 *1}
set ndr_spacings {li1 *1 met5 *1}
foreach layer $ndr_layers {
  lappend ndr_widths $layer *2
  lappend ndr_spacings $layer *2
}
if {[$ndr_block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width $ndr_widths -spacing $ndr_spacings
}
set ndr_dbu [expr {double([$ndr_block getDbUnitsPerMicron])}]
set ndr_count 0
set ndr_span 0.0
foreach inst [$ndr_block getInsts] {
  set name [$inst getName]
  if {![regexp {^clock_.*_(top|repeater|level([0-9]+))_[0-9]+$} $name -> kind level]} continue
  if {$kind ne "top" && $kind ne "repeater" && $level == 0} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 951 "Clock trunk rule: $name has no output net"
  }
  if {[$net getSigType] ne "CLOCK"} {
    $net setSigType CLOCK
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
  set box [$net getTermBBox]
  set ndr_span [expr {$ndr_span + ([$box dx] + [$box dy]) / $ndr_dbu}]
  incr ndr_count
}
if {$ndr_count == 0} {
  utl::error FLW 952 "Clock trunk rule: no top, repeater or level net found"
}
utl::report [format "Clock trunk rule: %d nets at double width and spacing on %s, %.0f um of half-perimeter" \
  $ndr_count [join $ndr_layers {, }] $ndr_span]
