# the scan-out drivers wait, with a constant input, for the chain ends that scan stitching joins to
# them after global placement; timing-driven global placement removes such buffers (r23's first
# try lost u_pad_ring.scan_out_driver_0), so they are kept from here until the stitching
set_dont_touch [get_cells *.scan_out_driver_*]
