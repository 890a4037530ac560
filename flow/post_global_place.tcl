source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffers added by timing-driven placement join the supply nets here.
global_connect
