# after global placement: the BIST stages fenced beside their banks, then the scan chains stitched
# by location
source [file join [file dirname [info script]] bist_fences.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
