# Detailed route of a metal-only ECO along global routes held to M2 to M4. No top layer is given,
# because the router then routes anew every net with wire above it. Antennas are cured by metal
# bridges, never by diodes.
detailed_route -bottom_routing_layer M2 -bridge_antennas -output_drc $::eco_drc_report -verbose 1
