# Global-route stage, second session: the clock trunk pass
# (flow/trunk_route.tcl). Run at the end of the global-route session, the
# pass routed 620.5 um of partition trunk and 541.3 um of top trunk below
# Metal4 away from pins (clean-checkout build); on the same databases, read
# alone in a session of its own, it routed none at either level. The cause
# in the global-route session is not known.
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source flow/trunk_route.tcl
write_db $::env(RESULTS_DIR)/5_1_grt.odb
