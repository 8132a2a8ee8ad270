# yosys -c tests/scan/cell_models.tcl OUT: behavioural models of the LVT, RVT and
# SLVT cells, from their typical Liberty. The clock gates have no function
# there, so tests/scan/clock_gates.v models them.
yosys -import
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] {
    read_liberty -ignore_miss_func $file
  }
}
write_verilog -noattr $::env(MODELS_OUT)
