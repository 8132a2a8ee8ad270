# the layout of DATABASE with SPEF, timed at the one corner CORNER (ss, tt
# or ff), as sign-off times each corner in a session of its own: a
# reference register chosen by the mean clock arrival then belongs to that
# corner alone
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner [string tolower $::env(CORNER)]
if {[lsearch -exact {ss tt ff} $corner] < 0} {
  puts "FAIL CORNER is $::env(CORNER), not one of SS, TT and FF"
  exit 1
}
define_corners $corner
set upper [string toupper $corner]
# the RVT FF library of the simple cells is also linked under the other
# libraries' date, so the glob finds it twice
set files [lsearch -all -inline -not [lsort [glob $libraries/asap7sc7p5t_*_{LVT,SLVT,RVT}_${upper}_nldm_2*.lib*]] *_250407.*]
if {[info exists ::env(MACRO_LIBS_$upper)]} {
  lappend files {*}$::env(MACRO_LIBS_$upper)
}
foreach library $files {
  read_liberty -corner $corner $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
