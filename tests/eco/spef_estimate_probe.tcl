# Probe of how the timing ECO's session times nets after an edit: the
# routed top with sign-off's SS and FF parasitics read, then a buffer put
# after access_address[5]'s flop (insert_buffer -net), then one pass of
# setup repair. It prints the wire capacitance of the flop's old net (which
# the buffer then drives) and of an untouched net (sign_arrived[5]'s D
# input), and the worst setup and hold after each step. PROBE_ESTIMATE=1
# runs estimate_parasitics -placement before read_spef (as eco.tcl does
# from 16e3a52), 0 does not (as before). Run through the flow in a routed
# top's folder, with PROBE_SPEF and PROBE_SPEF_FF sign-off's SPEFs;
# nothing is written.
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
read_spef -corner bc $::env(PROBE_SPEF_FF)
proc probe_slack {label} {
  puts [format "probe: %s: worst setup %.1f ps, hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
set other [get_full_name [get_nets -of_objects [get_pins {sign_arrived[5]$_SDFF_PN0_/D}]]]
set net [get_full_name [get_nets -of_objects [get_pins {access_address[5]$_DFFE_PP_/QN}]]]
puts "probe: touched net $net, untouched net $other"
report_net -corner wc $net
report_net -corner wc $other
probe_slack "as read"
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -buffer_name probe_buf -net_name probe_net
probe_slack "after the buffer"
report_net -corner wc $net
report_net -corner wc $other
repair_timing -setup -setup_margin 0 -max_passes 1 -skip_last_gasp
probe_slack "after one pass of setup repair"
report_net -corner wc $other
