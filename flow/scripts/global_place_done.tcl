# After global placement: reset trees, scan chains, then supplies of every
# added cell. The trees go first, so that the stitch sees the synchronizers
# where they end up.
source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] clock_gate_split.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect
