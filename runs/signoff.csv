name,figure,value
marcasite_spu,batch_fill_cycles,6.66667
marcasite_spu,bench_batch_cycles,348
marcasite_spu,bench_lanes,6
marcasite_spu,bench_stream8_rx_link_pct,99.9
marcasite_spu,bench_stream8_tx_link_pct,96.8
marcasite_spu,bench_virus_bank_duty_pct,58.1
marcasite_spu,bench_virus_from_ns,13308
marcasite_spu,bench_virus_rx_link_pct,92.8
marcasite_spu,bench_virus_to_ns,15304
marcasite_spu,bench_virus_tx_link_pct,86.4
marcasite_spu,cell_area_um2,8022.63
marcasite_spu,core_area_um2,220868
marcasite_spu,die_area_um2,220868
marcasite_spu,excepted_endpoints,84
marcasite_spu,exceptions,8
marcasite_spu,hold_slack_ns,0.003002
marcasite_spu,max_delays_ns,10.943
marcasite_spu,period_ns,0.943
marcasite_spu,power_mw,551.434
marcasite_spu,setup_slack_ns,0.016137
marcasite_spu,synth_cells,34050
marcasite_spu,timed_endpoints,57744
marcasite_spu,wire_length_um,849331
spu_partition,bench_batch_cycles,348
spu_partition,bench_lanes,6
spu_partition,bench_stream8_rx_link_pct,99.9
spu_partition,bench_stream8_tx_link_pct,96.8
spu_partition,bench_virus_bank_duty_pct,58.1
spu_partition,bench_virus_from_ns,13308
spu_partition,bench_virus_rx_link_pct,92.8
spu_partition,bench_virus_to_ns,15304
spu_partition,bench_virus_tx_link_pct,86.4
spu_partition,cell_area_um2,7640.33
spu_partition,core_area_um2,21919
spu_partition,die_area_um2,22921.2
spu_partition,excepted_endpoints,1320
spu_partition,exceptions,12
spu_partition,hold_slack_ns,0.004581
spu_partition,max_delays_ns,10.943
spu_partition,period_ns,0.943
spu_partition,power_mw,63.1209
spu_partition,setup_slack_ns,0.001286
spu_partition,synth_cells,49821
spu_partition,timed_endpoints,34734
spu_partition,wire_length_um,463683
