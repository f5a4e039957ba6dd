# Top stage with laypnr's noise cures off

# Turn the noise cures off as soon as a stage has its design. At the top
# they buffer every net that runs over a partition for crosstalk, which no
# limit of sign-off asks for: 8,204 buffers at global route, which then
# overflowed. The setting is kept in the database that the stage writes.
proc noise_cures_off {args} { set_signoff_parts -noise_cures 0 }
trace add execution read_db leave noise_cures_off
trace add execution link_design leave noise_cures_off

# Pad no end that already meets the hold margin. Padded, laypnr's hold
# repair at global route took the network outputs from 16 to 22 ps of hold
# at FF to 37 to 50 ps with two BUFx2 each, which cost noc_wr_data about
# 55 ps of setup at SS.
set ::hold_repair_options -hold_missed_only

source flow/$::env(FLOW_STAGE).tcl
