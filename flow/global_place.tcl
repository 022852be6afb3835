source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# SUPPLIES
# The port buffers that global placement adds join the supply nets
global_connect
