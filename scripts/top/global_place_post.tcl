source [file join [file dirname [info script]] release_guides.tcl]
source [file join [file dirname [info script]] read_path.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
