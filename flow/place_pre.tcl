# before global placement: the scan-out drivers kept until the stitching, and the BIST stages fenced
# beside their banks
source [file join [file dirname [info script]] scan_keep.tcl]
source [file join [file dirname [info script]] bist_fences.tcl]
