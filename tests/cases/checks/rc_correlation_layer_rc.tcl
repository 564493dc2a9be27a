# Layer RC near the extraction of a routed build, with M4's capacitance 8% high
set_layer_rc -layer M2 -resistance 2.970E-02 -capacitance 1.743E-01
set_layer_rc -layer M3 -resistance 3.128E-02 -capacitance 1.327E-01
set_layer_rc -layer M4 -resistance 1.803E-02 -capacitance 1.751E-01
set_layer_rc -layer M5 -resistance 1.899E-02 -capacitance 1.262E-01
set_layer_rc -layer M6 -resistance 1.188E-02 -capacitance 1.550E-01
set_layer_rc -layer M7 -resistance 1.251E-02 -capacitance 1.225E-01
