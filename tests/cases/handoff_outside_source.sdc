# Functional constraints of mdc_quadrant that take the mean clock arrival
# from the sign-off command's folder, outside the hand-off folder, as the
# hand-off copies of ports.sdc once did

source constraints/mdc_quadrant/func.sdc
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
