# Top stage with laypnr's noise cures off

# Turn the noise cures off as soon as a stage has its design. At the top
# they buffer every net that runs over a partition for crosstalk, which no
# limit of sign-off asks for: 8,204 buffers at global route, which then
# overflowed. The setting is kept in the database that the stage writes.
proc noise_cures_off {args} { set_signoff_parts -noise_cures 0 }
trace add execution read_db leave noise_cures_off
trace add execution link_design leave noise_cures_off

source flow/$::env(FLOW_STAGE).tcl
