# the flow's own synthesis with every module border kept, so that each cell belongs to the
# module that the RTL gives it; the borders cost some buffers and logic against the flat run
set_keep_hierarchy -all
source [file join [file dirname [info script]] synth.tcl]
