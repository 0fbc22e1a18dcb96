# Layer RC for the flow's estimates from global routes, set against sign-off's extraction of the
# routed chip. Sign-off takes the slow corner's extracted capacitance times 1.12 and the fast
# corner's times 0.88. Each value set was compared over the worst 200 setup endpoints at the slow
# corner of two netlists, the global routes of the route stage against the same netlist routed and
# extracted so (flow/rc_correlate.tcl and scripts/rc_table.py): r21's (the floorplan before
# 16e546a) and r25's (the current floorplan). The values set on r19's netlist (capacitance times
# 1.10 on Metal2-3 and 1.40 on Metal4-5) read the data-path delay 1.049 times the extracted at the
# median on r21's and 1.118 times on r25's, whose estimate then missed by 0.294 ns where the routed
# chip met by 0.031 ns at sign-off. Times 0.90 on Metal2-3 and 1.20 on Metal4-5 read 0.985 on r21's
# and 1.050 on r25's; on r25's the worst slack read +0.082 ns (extracted +0.031) and the capacitance
# of the nets over 100 fF 0.931 of the extracted (run record r26). The global routes overestimate the
# short Metal2-3 nets and underestimate the long detours round the SRAM strips on Metal4-5. Those
# are the slow corner's values; the fast corner's are 0.88 / 1.12 of them. Resistance stays the
# platform's: times 1.3 to 2.0 moved the median delay by under 1% (run record r21).
set platform_rc {
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
foreach {layer resistance capacitance} $platform_rc {
  set scale [expr {$layer in {Metal2 Metal3} ? 0.90 : 1.20}]
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner slow
  set_layer_rc -layer $layer -resistance $resistance \
    -capacitance [expr {$capacitance * $scale * 0.88 / 1.12}] -corner fast
}
