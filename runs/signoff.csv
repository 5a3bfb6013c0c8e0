name,figure,value
xfmr_engine,bench_hist_latency_cycles,22
xfmr_engine,bench_rebuild_cycles,115
xfmr_engine,bench_step_cycles,279
xfmr_engine,cell_area_um2,1.14517e+06
xfmr_engine,core_area_um2,4.20151e+06
xfmr_engine,die_area_um2,4.23321e+06
xfmr_engine,excepted_endpoints,12
xfmr_engine,exceptions,12
xfmr_engine,hold_slack_ns,0.051043
xfmr_engine,max_delays_ns,7.042
xfmr_engine,period_ns,7.042
xfmr_engine,power_mw,59.6003
xfmr_engine,setup_slack_ns,0.061539
xfmr_engine,synth_cells,98841
xfmr_engine,timed_endpoints,34344
xfmr_engine,wire_length_um,4.96384e+06
