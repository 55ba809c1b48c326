# Layer figures for the estimate on the global routes, fitted to the extraction of the routed top's
# signal nets over 20 um (kohm/um, fF/um). The detailed router puts about 0.4 vias on each micron,
# twice as many as the global routes hold, so each layer's resistance carries its share of them.
# Capacitance is raised by a tenth, because the critical nets run in the strip and channels, where
# coupling is higher than the average.
set_layer_rc -layer M2 -resistance 0.0409 -capacitance 0.1815
set_layer_rc -layer M3 -resistance 0.0473 -capacitance 0.1947
set_layer_rc -layer M4 -resistance 0.0242 -capacitance 0.2112
set_layer_rc -layer M5 -resistance 0.0215 -capacitance 0.2442
set_layer_rc -layer M6 -resistance 0.0135 -capacitance 0.1562
set_layer_rc -layer M7 -resistance 0.0121 -capacitance 0.1925
