# Probe of how the timing ECO's session times a net that an edit touches:
# the routed top with sign-off's SS parasitics read, then a buffer put after
# access_address[5]'s flop (insert_buffer -net). report_net shows the old
# net's wire capacitance before and after the insertion. PROBE_ESTIMATE=1
# runs estimate_parasitics -placement before read_spef (as eco.tcl does
# from the commit that added this probe), 0 does not (as before).
# Run through the flow in a routed top's folder, with PROBE_SPEF the SS
# SPEF of sign-off's parasitics; nothing is written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
if {$::env(PROBE_ESTIMATE) == 1} {
  estimate_parasitics -placement
}
read_spef -corner wc $::env(PROBE_SPEF)
set net [get_full_name [get_nets -of_objects [get_pins {access_address[5]$_DFFE_PP_/QN}]]]
puts "probe: net $net before the buffer"
report_net -corner wc $net
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -buffer_name probe_buf -net_name probe_net
puts "probe: net $net after the buffer, which now drives it"
report_net -corner wc $net
