set_layer_rc -layer M7 -resistance 1.0E-02 -capacitance 1.0E-01
