# Router checks and repairs

# Count opens, dead ends, loops and joints of the routed wiring by metal alone
proc check_routed_wiring {args} {
  return [check_wiring {*}$args]
}

# Mend the markers left on the routed design; returns the count that remains
proc mend_router_markers {args} {
  return [finish_route {*}$args]
}
