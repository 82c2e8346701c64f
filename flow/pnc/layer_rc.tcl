# Layer resistance and capacitance, fitted by scripts/fit_layer_rc.py to the extraction of the routed top of run pnc-07
# 4998 nets, median error 0.4% in resistance and 16.8% in capacitance, with via layers at V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3 ohms
set_layer_rc -layer M2 -resistance 3.02159e-02 -capacitance 1.48866e-01
set_layer_rc -layer M3 -resistance 3.17075e-02 -capacitance 1.67260e-01
set_layer_rc -layer M4 -resistance 1.83214e-02 -capacitance 1.49317e-01
set_layer_rc -layer M5 -resistance 1.90759e-02 -capacitance 1.69882e-01
set_layer_rc -layer M6 -resistance 1.20480e-02 -capacitance 1.75832e-01
set_layer_rc -layer M7 -resistance 1.25999e-02 -capacitance 1.67767e-01
