# the scan-out drivers wait, with a constant input, for the chain ends that scan stitching joins to
# them after global placement; timing-driven global placement removes such buffers (r23's first
# try lost u_pad_ring.scan_out_driver_0), so they are kept from here until the stitching. The same
# file keeps them through each setup repair after the stitching, whose buffer removal took
# u_pad_ring.scan_out_driver_7 out of r25 at placement (3_6_place_repair_timing), so that
# scripts/check_scan.py found no end for chain 7; flow/unbuffer.tcl and flow/eco.tcl free them again,
# since placement's repair_design stopped on a kept driver (RSZ-3006, a CI rehearsal of 58a104c)
set_dont_touch [get_cells *.scan_out_driver_*]
