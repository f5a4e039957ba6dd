name,figure,value
blackcap_mdc,bench_dual_beats_per_cycle,1
blackcap_mdc,bench_fill_4k_cycles,128
blackcap_mdc,bench_mbist_cycles,2807
blackcap_mdc,bench_read_beats_per_cycle,1
blackcap_mdc,bench_response_beats_per_cycle,0.997
blackcap_mdc,bench_write_beats_per_cycle,1
blackcap_mdc,cell_area_um2,5618.33
blackcap_mdc,core_area_um2,69201.1
blackcap_mdc,die_area_um2,70394.7
blackcap_mdc,excepted_endpoints,8982
blackcap_mdc,exceptions,29
blackcap_mdc,hold_slack_ns,0.009645
blackcap_mdc,max_delays_ns,33.437
blackcap_mdc,period_ns,0.937
blackcap_mdc,power_mw,243.31
blackcap_mdc,setup_slack_ns,0.00292
blackcap_mdc,synth_cells,28574
blackcap_mdc,timed_endpoints,70561
blackcap_mdc,wire_length_um,518117
mdc_quadrant,bench_dual_beats_per_cycle,1
mdc_quadrant,bench_fill_4k_cycles,128
mdc_quadrant,bench_mbist_cycles,2807
mdc_quadrant,bench_read_beats_per_cycle,1
mdc_quadrant,bench_response_beats_per_cycle,0.997
mdc_quadrant,bench_write_beats_per_cycle,1
mdc_quadrant,cell_area_um2,2734.14
mdc_quadrant,core_area_um2,10716.3
mdc_quadrant,die_area_um2,11170
mdc_quadrant,excepted_endpoints,1608
mdc_quadrant,exceptions,21
mdc_quadrant,hold_slack_ns,0.010006
mdc_quadrant,max_delays_ns,13.437
mdc_quadrant,period_ns,0.937
mdc_quadrant,power_mw,49.0145
mdc_quadrant,setup_slack_ns,0.106934
mdc_quadrant,synth_cells,16999
mdc_quadrant,timed_endpoints,24320
mdc_quadrant,wire_length_um,151467
