name,figure,value
gpm_array,bench_cu64_cycles,775
gpm_array,bench_refine_end_ns,4950.75
gpm_array,bench_refine_start_ns,4709.34
gpm_array,cell_area_um2,9493.33
gpm_array,core_area_um2,281431
gpm_array,die_area_um2,284370
gpm_array,excepted_endpoints,8
gpm_array,exceptions,10
gpm_array,hold_slack_ns,-0.011476
gpm_array,max_delays_ns,0.943
gpm_array,period_ns,0.943
gpm_array,power_mw,237.674
gpm_array,setup_slack_ns,-0.025973
gpm_array,synth_cells,32938
gpm_array,timed_endpoints,57942
gpm_array,wire_length_um,2.31066e+06
gpm_tile,bench_cu64_cycles,775
gpm_tile,bench_refine_end_ns,4950.75
gpm_tile,bench_refine_start_ns,4709.34
gpm_tile,cell_area_um2,6539.39
gpm_tile,core_area_um2,10014.7
gpm_tile,die_area_um2,10461.1
gpm_tile,excepted_endpoints,0
gpm_tile,exceptions,2
gpm_tile,hold_slack_ns,0.001849
gpm_tile,period_ns,0.943
gpm_tile,power_mw,13.9599
gpm_tile,setup_slack_ns,0.003238
gpm_tile,synth_cells,36025
gpm_tile,timed_endpoints,29454
gpm_tile,wire_length_um,344764
