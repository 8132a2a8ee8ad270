set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners ss tt ff
foreach corner {ss tt ff} {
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
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
