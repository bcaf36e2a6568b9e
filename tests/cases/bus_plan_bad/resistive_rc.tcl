# Wire RC of M4 to M7 at forty times the kit's resistance, on which the longer bus
# stages cannot fit a cycle however they are repeated
set_layer_rc -layer M4 -resistance 0.812 -capacitance 0.1894
set_layer_rc -layer M5 -resistance 0.772 -capacitance 0.1716
set_layer_rc -layer M6 -resistance 0.476 -capacitance 0.1761
set_layer_rc -layer M7 -resistance 0.500 -capacitance 0.1470
