name,figure,value
blackcap_mdc,bench_dual_beats_per_cycle,1
blackcap_mdc,bench_fill_4k_cycles,128
blackcap_mdc,bench_mbist_cycles,2807
blackcap_mdc,bench_mbist_from_ns,2176.83
blackcap_mdc,bench_mbist_to_ns,4538
blackcap_mdc,bench_peak_fab_q0_rd_en_fraction,1
blackcap_mdc,bench_peak_fab_q0_wr_en_fraction,1
blackcap_mdc,bench_peak_fab_q1_rd_en_fraction,1
blackcap_mdc,bench_peak_fab_q1_wr_en_fraction,1
blackcap_mdc,bench_peak_fab_q2_rd_en_fraction,1
blackcap_mdc,bench_peak_fab_q2_wr_en_fraction,1
blackcap_mdc,bench_peak_fab_q3_rd_en_fraction,1
blackcap_mdc,bench_peak_fab_q3_wr_en_fraction,1
blackcap_mdc,bench_peak_from_ns,4426.5
blackcap_mdc,bench_peak_rd_valid_fraction,1
blackcap_mdc,bench_peak_rsp_valid_fraction,0.999
blackcap_mdc,bench_peak_to_ns,5961.3
blackcap_mdc,bench_peak_wr_valid_fraction,1
blackcap_mdc,bench_read_beats_per_cycle,1
blackcap_mdc,bench_response_beats_per_cycle,0.997
blackcap_mdc,bench_write_beats_per_cycle,1
blackcap_mdc,cell_area_um2,5499.26
blackcap_mdc,core_area_um2,69201.1
blackcap_mdc,die_area_um2,70394.7
blackcap_mdc,excepted_endpoints,9108
blackcap_mdc,exceptions,29
blackcap_mdc,hold_slack_ns,0.001627
blackcap_mdc,max_delays_ns,33.437
blackcap_mdc,period_ns,0.937
blackcap_mdc,power_mw,257.615
blackcap_mdc,setup_slack_ns,0.054817
blackcap_mdc,synth_cells,29026
blackcap_mdc,timed_endpoints,70927
blackcap_mdc,wire_length_um,522177
mdc_quadrant,bench_fab_rd_per_fab_cycle,1
mdc_quadrant,bench_fab_wr_per_fab_cycle,1
mdc_quadrant,bench_ld_beats_per_core_cycle,1
mdc_quadrant,bench_mbist_from_ns,52.113
mdc_quadrant,bench_mbist_to_ns,3990.32
mdc_quadrant,bench_peak_from_ns,1554.12
mdc_quadrant,bench_peak_to_ns,5392.08
mdc_quadrant,bench_shift_from_ns,46.98
mdc_quadrant,bench_shift_to_ns,24052
mdc_quadrant,bench_st_out_beats_per_core_cycle,1
mdc_quadrant,cell_area_um2,2759.8
mdc_quadrant,core_area_um2,10716.3
mdc_quadrant,die_area_um2,11170
mdc_quadrant,excepted_endpoints,1620
mdc_quadrant,exceptions,23
mdc_quadrant,hold_slack_ns,0.006527
mdc_quadrant,max_delays_ns,13.437
mdc_quadrant,period_ns,0.937
mdc_quadrant,power_mw,53.985
mdc_quadrant,setup_slack_ns,0.081854
mdc_quadrant,synth_cells,17544
mdc_quadrant,timed_endpoints,24423
mdc_quadrant,wire_length_um,151696
