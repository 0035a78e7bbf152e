name,figure,value
msrx_channel,bench_completion_cycles,48
msrx_channel,bench_cycles,27204
msrx_channel,bench_idle_end_ns,18601.7
msrx_channel,bench_idle_start_ns,16474.7
msrx_channel,bench_load_end_ns,16097.5
msrx_channel,bench_load_start_ns,13801
msrx_channel,bench_rx_gbps,49.997
msrx_channel,cell_area_um2,15676.8
msrx_channel,core_area_um2,33640.6
msrx_channel,die_area_um2,35245.1
msrx_channel,excepted_endpoints,0
msrx_channel,exceptions,4
msrx_channel,hold_slack_ns,0.003131
msrx_channel,period_ns,0.709
msrx_channel,power_mw,76.4983
msrx_channel,setup_slack_ns,0.023007
msrx_channel,synth_cells,84507
msrx_channel,timed_endpoints,78948
msrx_channel,wire_length_um,607063
msrx_channel_eco,bench_completion_cycles,48
msrx_channel_eco,bench_cycles,27204
msrx_channel_eco,bench_idle_end_ns,18601.7
msrx_channel_eco,bench_idle_start_ns,16474.7
msrx_channel_eco,bench_load_end_ns,16097.5
msrx_channel_eco,bench_load_start_ns,13801
msrx_channel_eco,bench_rx_gbps,49.997
msrx_channel_eco,cell_area_um2,15683.9
msrx_channel_eco,core_area_um2,33640.6
msrx_channel_eco,die_area_um2,35245.1
msrx_channel_eco,excepted_endpoints,0
msrx_channel_eco,exceptions,4
msrx_channel_eco,hold_slack_ns,0.002998
msrx_channel_eco,period_ns,0.709
msrx_channel_eco,power_mw,76.5131
msrx_channel_eco,setup_slack_ns,0.023008
msrx_channel_eco,synth_cells,84283
msrx_channel_eco,timed_endpoints,78980
msrx_channel_eco,wire_length_um,608103
msrx_top,bench_completion_cycles,48
msrx_top,bench_cycles,27204
msrx_top,bench_idle_end_ns,18601.7
msrx_top,bench_idle_start_ns,16474.7
msrx_top,bench_load_end_ns,16097.5
msrx_top,bench_load_start_ns,13801
msrx_top,bench_rx_gbps,49.997
msrx_top,cell_area_um2,7707.22
msrx_top,core_area_um2,263490
msrx_top,die_area_um2,268069
msrx_top,excepted_endpoints,748
msrx_top,exceptions,14
msrx_top,hold_slack_ns,0.008645
msrx_top,max_delays_ns,10.709
msrx_top,period_ns,0.709
msrx_top,power_mw,490.752
msrx_top,setup_slack_ns,0.004007
msrx_top,synth_cells,24796
msrx_top,timed_endpoints,52055
msrx_top,wire_length_um,783857
msrx_top_b,bench_completion_cycles,50
msrx_top_b,bench_cycles,27204
msrx_top_b,bench_idle_end_ns,18602.4
msrx_top_b,bench_idle_start_ns,16475.4
msrx_top_b,bench_load_end_ns,16097.5
msrx_top_b,bench_load_start_ns,13801
msrx_top_b,bench_rx_gbps,49.997
msrx_top_b,cell_area_um2,7480.68
msrx_top_b,core_area_um2,263490
msrx_top_b,die_area_um2,268069
msrx_top_b,excepted_endpoints,748
msrx_top_b,exceptions,14
msrx_top_b,hold_slack_ns,0.005968
msrx_top_b,max_delays_ns,10.709
msrx_top_b,period_ns,0.709
msrx_top_b,power_mw,130.15
msrx_top_b,setup_slack_ns,0.010893
msrx_top_b,synth_cells,24927
msrx_top_b,timed_endpoints,52079
msrx_top_b,wire_length_um,777278
