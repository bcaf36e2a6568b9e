# Wire RC of M4 to M7 with a negative resistance on M6, which the plan must refuse
set_layer_rc -layer M4 -resistance 0.0203 -capacitance 0.1894
set_layer_rc -layer M5 -resistance 0.0193 -capacitance 0.1716
set_layer_rc -layer M6 -resistance -0.0119 -capacitance 0.1761
set_layer_rc -layer M7 -resistance 0.0125 -capacitance 0.1470
