# Rerouting of the nets that a fault changes

proc start_reroute {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  global_route -start_incremental
}

# Extraction refuses a net whose metal no longer reaches its pins, so the changed nets lose their
# wires and are routed again.
proc finish_reroute {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route -droute_end_iter $::route_iterations -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
}
