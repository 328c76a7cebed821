name,figure,value
dpd,bench_latency_samples,8
dpd,bench_throughput_msps,368.73
dpd,cell_area_um2,8282.81
dpd,core_area_um2,26716.5
dpd,die_area_um2,40731.4
dpd,excepted_endpoints,4293
dpd,exceptions,12
dpd,hold_slack_ns,0.011728
dpd,latency_spread_samples,0
dpd,max_delays_ns,5.89084
dpd,period_ns,0.678168
dpd,power_mw,104.406
dpd,setup_slack_ns,0.044268
dpd,synth_cells,46527
dpd,timed_endpoints,38633
dpd,wire_length_um,540847
dpd_491,bench_latency_samples,10
dpd_491,bench_throughput_msps,492.13
dpd_491,cell_area_um2,9182.12
dpd_491,core_area_um2,29403.8
dpd_491,die_area_um2,43697.3
dpd_491,excepted_endpoints,4293
dpd_491,exceptions,12
dpd_491,hold_slack_ns,0.01454
dpd_491,latency_spread_samples,0
dpd_491,max_delays_ns,6.06038
dpd_491,period_ns,0.508626
dpd_491,power_mw,139.032
dpd_491,setup_slack_ns,0.022426
dpd_491,synth_cells,53733
dpd_491,timed_endpoints,40811
dpd_491,wire_length_um,602443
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
dpd_h3,cell_area_um2,4684.29
dpd_h3,core_area_um2,24717
dpd_h3,die_area_um2,38236.5
dpd_h3,excepted_endpoints,4295
dpd_h3,exceptions,12
dpd_h3,hold_slack_ns,0.016555
dpd_h3,latency_spread_samples,0
dpd_h3,max_delays_ns,5.89084
dpd_h3,period_ns,0.678168
dpd_h3,power_mw,85.6875
dpd_h3,setup_slack_ns,0.036874
dpd_h3,synth_cells,26131
dpd_h3,timed_endpoints,22969
dpd_h3,wire_length_um,447816
dpd_m10,bench_latency_samples,8
dpd_m10,bench_throughput_msps,368.73
dpd_m10,cell_area_um2,8729.75
dpd_m10,core_area_um2,26716.5
dpd_m10,die_area_um2,40731.4
dpd_m10,excepted_endpoints,4055
dpd_m10,exceptions,12
dpd_m10,hold_slack_ns,0.016105
dpd_m10,latency_spread_samples,0
dpd_m10,max_delays_ns,5.89084
dpd_m10,period_ns,0.678168
dpd_m10,power_mw,102.261
dpd_m10,setup_slack_ns,0.03084
dpd_m10,synth_cells,49017
dpd_m10,timed_endpoints,40057
dpd_m10,wire_length_um,621613
