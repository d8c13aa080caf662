# Router hooks of the metal-only change

# Route the unrouted nets in detail between two layers. Antennas are cured with
# metal bridges alone, because the change may add no cell.
proc route_changed_nets {drc_report bottom_layer top_layer} {
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -bridge_antennas -verbose 1
}

# Count the violations that are there, routing nothing
proc count_violations {drc_report} {
  detailed_route -check_only -output_drc $drc_report -verbose 0
  return [detailed_route_num_drvs]
}

# Count opens, dead ends and rings in the wiring
proc wiring_faults {} {
  return [check_wiring]
}
