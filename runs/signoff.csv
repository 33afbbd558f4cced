name,figure,value
flit_check,bench_cycles,5435
flit_check,bench_in_bytes_per_cycle,128
flit_check,bench_in_link_bytes_per_cycle,122.13
flit_check,bench_in_tlp_bytes_per_cycle,116.45
flit_check,bench_out_bytes_per_cycle,128
flit_check,bench_out_bytes_per_cycle_mix256_512,128
flit_check,bench_out_bytes_per_cycle_p128,128
flit_check,bench_out_bytes_per_cycle_p128_cpl128,128
flit_check,bench_out_bytes_per_cycle_p64,64
flit_check,bench_out_tlps_per_cycle_mrd,1
flit_check,cell_area_um2,20394.9
flit_check,core_area_um2,27039.4
flit_check,die_area_um2,28087.5
flit_check,excepted_endpoints,0
flit_check,exceptions,1
flit_check,hold_slack_ns,0.001987
flit_check,period_ns,0.952
flit_check,power_mw,50.6831
flit_check,setup_slack_ns,0.020212
flit_check,synth_cells,95042
flit_check,timed_endpoints,95426
flit_check,wire_length_um,1.54143e+06
queue_bank,bench_cycles,5435
queue_bank,bench_in_bytes_per_cycle,128
queue_bank,bench_in_link_bytes_per_cycle,122.13
queue_bank,bench_in_tlp_bytes_per_cycle,116.45
queue_bank,bench_out_bytes_per_cycle,128
queue_bank,bench_out_bytes_per_cycle_mix256_512,128
queue_bank,bench_out_bytes_per_cycle_p128,128
queue_bank,bench_out_bytes_per_cycle_p128_cpl128,128
queue_bank,bench_out_bytes_per_cycle_p64,64
queue_bank,bench_out_tlps_per_cycle_mrd,1
queue_bank,cell_area_um2,13639.8
queue_bank,core_area_um2,37981.4
queue_bank,die_area_um2,39268.1
queue_bank,excepted_endpoints,0
queue_bank,exceptions,1
queue_bank,hold_slack_ns,0.007973
queue_bank,period_ns,0.952
queue_bank,power_mw,84.8052
queue_bank,setup_slack_ns,0.012266
queue_bank,synth_cells,49066
queue_bank,timed_endpoints,82244
queue_bank,wire_length_um,1.51825e+06
rxtl,bench_cycles,5435
rxtl,bench_in_bytes_per_cycle,128
rxtl,bench_in_link_bytes_per_cycle,122.13
rxtl,bench_in_tlp_bytes_per_cycle,116.45
rxtl,bench_out_bytes_per_cycle,128
rxtl,bench_out_bytes_per_cycle_mix256_512,128
rxtl,bench_out_bytes_per_cycle_p128,128
rxtl,bench_out_bytes_per_cycle_p128_cpl128,128
rxtl,bench_out_bytes_per_cycle_p64,64
rxtl,bench_out_tlps_per_cycle_mrd,1
rxtl,cell_area_um2,4041.78
rxtl,core_area_um2,143469
rxtl,die_area_um2,251177
rxtl,excepted_endpoints,2414
rxtl,exceptions,14
rxtl,hold_slack_ns,-0.048082
rxtl,max_delays_ns,10.952
rxtl,period_ns,0.952
rxtl,power_mw,348.099
rxtl,setup_slack_ns,0.021955
rxtl,synth_cells,16461
rxtl,timed_endpoints,35758
rxtl,wire_length_um,1.08828e+06
