# the extraction of extract_corners_apart (flow/extract.tcl), in a process of its own
read_db $::env(EXTRACT_ODB)
source [file join [file dirname [file normalize [info script]]] extract.tcl]
extract_write $::env(EXTRACT_PREFIX)
