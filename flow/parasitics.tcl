source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# the platform leaves the supply layers without resistance, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.47030E-01
