source flow/load.tcl
read_db $::env(FLOW_BUILD)/place.odb
write_def $::env(FLOW_BUILD)/place.def
