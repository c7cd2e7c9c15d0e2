# Global placement set-up

source [file join [file dirname [info script]] scan_enable_free.tcl]
source [file join [file dirname [info script]] root_gates.tcl]
source [file join [file dirname [info script]] lane_regions.tcl]
