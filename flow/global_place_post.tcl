# After global placement

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] broadcast_trees.tcl]
