# metal-only ECO: antennas are cured with metal alone, so that the router adds no cell, and the
# wiring of the spliced layout is checked for opens
ECO_ROUTE_OPTIONS := -bridge_antennas
WIRING_CHECK := tools/check_wiring.tcl
