# Lane settings that break the floorplan targets, over the real ones
source [file join [file dirname [info script]] .. .. .. flow sic_lane setup.tcl]
set utilization 0.60
set macro_orientation MX
set signal_layers {Metal2 TopMetal1}
