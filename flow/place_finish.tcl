# Global placement completion

source [file join [file dirname [info script]] channel_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
