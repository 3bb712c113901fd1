#!/usr/bin/env tclsh
# Run-time copies of the SRAM views for the flow (tclsh scripts/sram_views.tcl OUTDIR)

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set out [lindex $argv 0]
file mkdir $out

set macros {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

proc slurp {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

proc spill {path text} {
  set file [open $path.tmp w]
  puts -nonewline $file $text
  close $file
  file rename -force $path.tmp $path
}

foreach macro $macros {
  # LEF: the kit gives no antenna data, so every input pin gets a gate area
  # and the router's antenna repair protects it like a standard cell input.
  set lines {}
  foreach line [split [slurp $kit/lef/$macro.lef] \n] {
    lappend lines $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
      lappend lines "      ANTENNAGATEAREA 0.06 ;"
    }
  }
  spill $out/$macro.lef [join $lines \n]

  # Liberty: drop the 0.04 ns pin slew limit, which no driver meets at the
  # slow corner; the SDC sets the limit for these pins instead.
  set lines {}
  foreach line [split [slurp $kit/lib/${macro}_TT_1p8V_25C.lib] \n] {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} continue
    lappend lines $line
  }
  spill $out/${macro}_TT_1p8V_25C.lib [join $lines \n]
}
