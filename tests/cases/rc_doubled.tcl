# Wire RC with every capacitance doubled

set_layer_rc -layer li1 -resistance 1.04630e-01 -capacitance 2.69004e-04
set_layer_rc -layer met1 -resistance 1.91438e-03 -capacitance 3.10034e-04
set_layer_rc -layer met2 -resistance 1.91438e-03 -capacitance 2.95274e-04
set_layer_rc -layer met3 -resistance 2.67078e-04 -capacitance 3.39002e-04
set_layer_rc -layer met4 -resistance 2.67078e-04 -capacitance 3.19358e-04
set_layer_rc -layer met5 -resistance 2.77869e-05 -capacitance 3.58386e-04
set_layer_rc -via mcon -resistance 9.30000e-03
set_layer_rc -via via -resistance 4.50000e-03
set_layer_rc -via via2 -resistance 3.41000e-03
set_layer_rc -via via3 -resistance 3.41000e-03
set_layer_rc -via via4 -resistance 3.80000e-04
set_wire_rc -signal -h_resistance 1.38695e-03 -h_capacitance 3.70864e-04 -v_resistance 1.59533e-03 -v_capacitance 3.48428e-04
set_wire_rc -clock -h_resistance 2.67078e-04 -h_capacitance 3.39002e-04 -v_resistance 2.67078e-04 -v_capacitance 3.19358e-04
