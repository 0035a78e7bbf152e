name,figure,value
msrx_channel,bench_completion_cycles,50
msrx_channel,bench_cycles,27204
msrx_channel,bench_idle_end_ns,18602.4
msrx_channel,bench_idle_start_ns,16475.4
msrx_channel,bench_load_end_ns,16097.5
msrx_channel,bench_load_start_ns,13801
msrx_channel,bench_rx_gbps,49.997
msrx_channel,cell_area_um2,15978.3
msrx_channel,core_area_um2,33640.6
msrx_channel,die_area_um2,35245.1
msrx_channel,excepted_endpoints,0
msrx_channel,exceptions,4
msrx_channel,hold_slack_ns,0.00207
msrx_channel,period_ns,0.709
msrx_channel,power_mw,18.9844
msrx_channel,setup_slack_ns,0.025272
msrx_channel,synth_cells,84370
msrx_channel,timed_endpoints,82696
msrx_channel,wire_length_um,605993
