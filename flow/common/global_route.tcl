# Before global routing

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Route clock nets on M4 to M6, near the resistance that the tree was built for. Run R6's leaves were free
# to use M2 and M3 and reached 114.7 ps of clock-pin slew at typical, against 93 ps at the slow corner in the
# estimate on M5.
set_routing_layers -clock M4-M6
