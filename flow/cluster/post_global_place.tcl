source [file join [file dirname [info script]] band_snap.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
