# RTE wire parasitics for estimates

# Set the routing layers for the global-route estimate
# Capacitance is the extracted value per micron of routed wire. Resistance also carries the
# vias that the detailed router adds along each layer, about one V2 per micron of M2 and M3,
# which the global route does not show. Both are fitted to sign-off's extraction of run r06
# over its 51,584 routed signal nets.
set_layer_rc -layer M2 -resistance 5.0e-2 -capacitance 0.174
set_layer_rc -layer M3 -resistance 4.9e-2 -capacitance 0.168
set_layer_rc -layer M4 -resistance 2.4e-2 -capacitance 0.196
set_layer_rc -layer M5 -resistance 1.9e-2 -capacitance 0.179
set_layer_rc -layer M6 -resistance 1.6e-2 -capacitance 0.184
set_layer_rc -layer M7 -resistance 1.4e-2 -capacitance 0.161

# Set the signal wires for the placement estimate
# These are fitted to the nets of the 300 worst paths, not to the average net. Those nets cross
# the congested centre band, where the router detours and jogs, and their routed capacitance
# and resistance are 19% and 28% above what a fit to all nets gives (0.198 fF/um, 31 ohm/um).
set_wire_rc -signal -resistance 4.0e-2 -capacitance 0.235

# Set the clock wires for the placement estimate
# The routed tree runs on M2 to M5 with more than one via per micron of M2 and M3, so its nets
# over 10 um average 32 ohm/um, not M5's 19. With M5's value the estimate read about twice
# sign-off's setup TNS on the same netlist.
set_wire_rc -clock -resistance 3.2e-2 -capacitance 0.180
