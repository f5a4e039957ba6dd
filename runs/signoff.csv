name,figure,value
mdc_quadrant,bench_dual_beats_per_cycle,1
mdc_quadrant,bench_fill_4k_cycles,128
mdc_quadrant,bench_mbist_cycles,2807
mdc_quadrant,bench_read_beats_per_cycle,1
mdc_quadrant,bench_response_beats_per_cycle,0.997
mdc_quadrant,bench_write_beats_per_cycle,1
mdc_quadrant,cell_area_um2,2902.19
mdc_quadrant,core_area_um2,10716.3
mdc_quadrant,die_area_um2,11170
mdc_quadrant,excepted_endpoints,1608
mdc_quadrant,exceptions,21
mdc_quadrant,hold_slack_ns,0.007606
mdc_quadrant,max_delays_ns,13.437
mdc_quadrant,period_ns,0.937
mdc_quadrant,power_mw,49.3111
mdc_quadrant,setup_slack_ns,0.058205
mdc_quadrant,synth_cells,16999
mdc_quadrant,timed_endpoints,24320
mdc_quadrant,wire_length_um,157305
