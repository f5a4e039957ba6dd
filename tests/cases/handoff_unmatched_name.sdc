# Functional constraints of mdc_quadrant with one name missing from the netlist

source constraints/mdc_quadrant/func.sdc
set_false_path -hold -to [get_pins u_missing_register/D]
