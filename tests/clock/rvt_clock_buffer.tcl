# A bad input for the top's clock check (flow/checks/top_clocks.tcl): the
# tree stage's database with one RVT buffer put ahead of a register's clock
# pin, as the timing ECO's skew buffers stand. Read with the flow's default
# views (LVT and SLVT) the buffer has no timing model and the register no
# clock, and the check must fail; read with the RVT views it must not.
# Run through the flow in a copy of a routed top's folder:
#   make -f flow/top/route_flow.mk ... run RUN_SCRIPT=<this> with
#   PROBE_PIN, the register's clock pin (a pattern of one pin, '?' for '$')
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
set pin [get_pins $::env(PROBE_PIN)]
if {[llength $pin] != 1} {
  error "rvt_clock_buffer: $::env(PROBE_PIN) matches [llength $pin] pins"
}
set inst [[sta::sta_to_db_pin $pin] getInst]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [$inst getLocation] x y
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
  -buffer_name probe_skew_0 -net_name probe_skew_net_0
puts "probe: BUFx2_ASAP7_75t_R probe_skew_0 ahead of [get_full_name $pin]"
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
