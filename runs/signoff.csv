name,figure,value
qm_slice,bench_cells_per_kcycle,1000
qm_slice,bench_latency_cycles,10
qm_slice,cell_area_um2,3972.36
qm_slice,core_area_um2,16866.1
qm_slice,die_area_um2,17443.3
qm_slice,excepted_endpoints,0
qm_slice,exceptions,3
qm_slice,hold_slack_ns,0.013489
qm_slice,period_ns,1.0667
qm_slice,power_mw,44.1376
qm_slice,setup_slack_ns,0.083473
qm_slice,synth_cells,14176
qm_slice,timed_endpoints,46575
qm_slice,wire_length_um,184277
