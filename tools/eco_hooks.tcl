# Hooks of the place-and-route tool for metal-only ECOs

# Route with antenna cures in metal alone
#
# A metal-only change may add no cell, so the router's cure of antenna
# violations may use bridges but no diodes, repeaters or load gates.
proc route_bridging_antennas {drc_report} {
  detailed_route -output_drc $drc_report -verbose 1 -bridge_antennas
}
