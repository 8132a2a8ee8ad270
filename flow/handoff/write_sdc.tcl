# openroad -exit flow/handoff/write_sdc.tcl, with FLOW_HOME, DATABASE, SPEF,
# CORNER, SDC_IN and SDC_OUT set, and optional MACRO_LIBS_SS, MACRO_LIBS_TT
# and MACRO_LIBS_FF (each a list of Liberty files): the mode's SDC for that
# corner
source [file dirname [info script]]/load.tcl

# The mode's SDC takes its port budgets from the register nearest the mean
# clock arrival, found at each corner by a sign-off helper that an
# integrator does not have. The copy for this corner names that corner's
# register instead.
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set chosen {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  dict set chosen $clock $pin
}

# insertion delay of each such clock at this corner, for the port table
set delays {}
dict for {clock pin} $chosen {
  lappend delays [format "# %s mean arrival at its registers: %s %.1f ps" $clock $upper [mean_clock_arrival $clock $corner]]
}

set input [open $::env(SDC_IN)]
set lines [split [string trimright [read $input] "\n"] "\n"]
close $input
set output [open $::env(SDC_OUT) w]
puts $output "# written by flow/handoff/write_sdc.tcl from [file tail $::env(SDC_IN)] and [file tail $::env(DATABASE)], for the $upper corner alone"
foreach line $delays {
  puts $output $line
}
set replaced 0
foreach line $lines {
  if {[regexp {^source .*/sdc\.tcl$} $line]} {
    puts $output "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
    if {![dict exists $chosen $clock]} {
      puts "FAIL no register was chosen for $clock"
      exit 1
    }
    set pattern [string map {[ \\[ ] \\]} [dict get $chosen $clock]]
    if {[llength [get_pins -quiet $pattern]] != 1} {
      puts "FAIL $pattern does not name exactly one pin"
      exit 1
    }
    puts $output "set $name \[list -clock $clock -reference_pin \[get_pins {$pattern}\]\]"
    incr replaced
    continue
  }
  if {[string match *at_mean_arrival* $line] || [string match *mean_clock_arrival* $line]} {
    puts "FAIL line not converted: $line"
    exit 1
  }
  puts $output $line
}
close $output
if {$replaced == 0} {
  puts "FAIL no at_mean_arrival in $::env(SDC_IN)"
  exit 1
}
dict for {clock pin} $chosen {
  puts "$clock: budgets from $pin"
}
foreach line $delays {
  puts [string range $line 2 end]
}
puts "written $::env(SDC_OUT)"
