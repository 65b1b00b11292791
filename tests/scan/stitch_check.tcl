read_db $::env(SCAN_DB)
source [file join [file dirname [file normalize [info script]]] .. .. flow scan_stitch.tcl]
write_db $::env(SCAN_STITCHED_DB)
write_verilog $::env(SCAN_STITCHED_VERILOG)
