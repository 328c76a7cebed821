name,figure,value
dpd,bench_latency_samples,8
dpd,bench_throughput_msps,368.73
dpd,cell_area_um2,8386.69
dpd,core_area_um2,26716.5
dpd,die_area_um2,40731.4
dpd,excepted_endpoints,4295
dpd,exceptions,12
dpd,hold_slack_ns,0.00972
dpd,latency_spread_samples,0
dpd,max_delays_ns,5.89084
dpd,period_ns,0.678168
dpd,power_mw,104.414
dpd,setup_slack_ns,0.037169
dpd,synth_cells,47735
dpd,timed_endpoints,38657
dpd,wire_length_um,545948
dpd_491,bench_latency_samples,10
dpd_491,bench_throughput_msps,492.13
dpd_491,cell_area_um2,9190.3
dpd_491,core_area_um2,29403.8
dpd_491,die_area_um2,43697.3
dpd_491,excepted_endpoints,4295
dpd_491,exceptions,12
dpd_491,hold_slack_ns,0.012649
dpd_491,latency_spread_samples,0
dpd_491,max_delays_ns,6.06038
dpd_491,period_ns,0.508626
dpd_491,power_mw,138.878
dpd_491,setup_slack_ns,0.015519
dpd_491,synth_cells,53685
dpd_491,timed_endpoints,40831
dpd_491,wire_length_um,604555
dpd_eco,bench_latency_samples,8
dpd_eco,bench_throughput_msps,368.73
dpd_eco,cell_area_um2,8355.9
dpd_eco,core_area_um2,26716.5
dpd_eco,die_area_um2,40731.4
dpd_eco,excepted_endpoints,4243
dpd_eco,exceptions,12
dpd_eco,hold_slack_ns,0.013551
dpd_eco,latency_spread_samples,0
dpd_eco,max_delays_ns,5.89084
dpd_eco,period_ns,0.678168
dpd_eco,power_mw,134.361
dpd_eco,setup_slack_ns,0.033686
dpd_eco,synth_cells,47317
dpd_eco,timed_endpoints,41315
dpd_eco,wire_length_um,556841
dpd_h3,bench_latency_samples,8
dpd_h3,bench_throughput_msps,368.73
dpd_h3,cell_area_um2,4696.26
dpd_h3,core_area_um2,24717
dpd_h3,die_area_um2,38236.5
dpd_h3,excepted_endpoints,4297
dpd_h3,exceptions,12
dpd_h3,hold_slack_ns,0.01317
dpd_h3,latency_spread_samples,0
dpd_h3,max_delays_ns,5.89084
dpd_h3,period_ns,0.678168
dpd_h3,power_mw,85.6883
dpd_h3,setup_slack_ns,0.036352
dpd_h3,synth_cells,26350
dpd_h3,timed_endpoints,22993
dpd_h3,wire_length_um,450596
dpd_m10,bench_latency_samples,8
dpd_m10,bench_throughput_msps,368.73
dpd_m10,cell_area_um2,8753.28
dpd_m10,core_area_um2,26716.5
dpd_m10,die_area_um2,40731.4
dpd_m10,excepted_endpoints,4057
dpd_m10,exceptions,12
dpd_m10,hold_slack_ns,0.013716
dpd_m10,latency_spread_samples,0
dpd_m10,max_delays_ns,5.89084
dpd_m10,period_ns,0.678168
dpd_m10,power_mw,102.651
dpd_m10,setup_slack_ns,0.035355
dpd_m10,synth_cells,49807
dpd_m10,timed_endpoints,40081
dpd_m10,wire_length_um,621239
