# Clock cells' power in one activity trace, summed by master (typical corner)
# Run as power.tcl, with POWER_BY_MASTER naming the output file.
source [file dirname [info script]]/power.tcl

set out [open $::env(POWER_BY_MASTER) w]
puts $out [format "%-14s %6s %10s %10s %10s" master cells internal switching total]
foreach master {sdlclkp_4 clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1 clkinv_8 clkinv_4 clkinv_2 clkinv_1 dlygate4sd3_1} {
  set cells [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__$master"]
  if {[llength $cells] == 0} {
    continue
  }
  set listing $::env(POWER_BY_MASTER).$master
  report_power -instances $cells -digits 8 > $listing
  set file [open $listing]
  set text [read $file]
  close $file
  file delete $listing
  set internal 0.0
  set switching 0.0
  set total 0.0
  set counted 0
  foreach line [split $text "\n"] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 0]]} {
      set internal [expr {$internal + [lindex $line 0]}]
      set switching [expr {$switching + [lindex $line 1]}]
      set total [expr {$total + [lindex $line 3]}]
      incr counted
    }
  }
  # a report that lists fewer instances than were asked for is not summed
  if {$counted != [llength $cells]} {
    puts "power_by_master: FAIL $master: $counted of [llength $cells] instances read"
    exit 1
  }
  puts $out [format "%-14s %6d %10.3f %10.3f %10.3f" $master $counted \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$total * 1e3}]]
}
close $out
puts "power_by_master: written $::env(POWER_BY_MASTER) (mW)"
