name,figure,value
blackcap_mdc,bench_dual_beats_per_cycle,1
blackcap_mdc,bench_fill_4k_cycles,128
blackcap_mdc,bench_mbist_cycles,2807
blackcap_mdc,bench_read_beats_per_cycle,1
blackcap_mdc,bench_response_beats_per_cycle,0.997
blackcap_mdc,bench_write_beats_per_cycle,1
blackcap_mdc,cell_area_um2,5856.55
blackcap_mdc,core_area_um2,69201.1
blackcap_mdc,die_area_um2,70394.7
blackcap_mdc,hold_slack_ns,0.007258
blackcap_mdc,period_ns,0.937
blackcap_mdc,power_mw,244.779
blackcap_mdc,setup_slack_ns,0.023923
blackcap_mdc,synth_cells,28867
blackcap_mdc,wire_length_um,516505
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
