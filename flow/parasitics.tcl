# Wire RC for the estimates
# Capacitance is fitted per layer to run 8's extracted parasitics
# (scripts/rc/fit_layers.py), since the platform's values read 21% low on
# placement and put Metal5 at half its extracted figure. Resistance stays at
# the platform's values, which lie above the extracted ones on Metal2 and
# Metal3. The placement estimate's wire values also carry the routed detour
# over the Steiner length (1.21 on signal nets, 1.28 on clock nets).
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.81E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 2.08E-04
set_layer_rc -layer Metal4 -resistance 8.08E-04 -capacitance 1.73E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.75E-04
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.09E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.85E-04

set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
set_layer_rc -via Via3 -resistance 2.0E-3
set_layer_rc -via Via4 -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
