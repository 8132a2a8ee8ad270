# The band rail's links (band_rail.tcl) on a finished top, as a stage of its
# own: from this folder's 6_final.odb, written back with its DEF for the GDS
# step. Routed wires do not move: the links take free M3 tracks only.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] band_rail.tcl]
band_rail::link
band_rail::check 5.4
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
