# After the first global placement

# Stitch the scan chains by location, then share the tie cells
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] tie_share.tcl]
