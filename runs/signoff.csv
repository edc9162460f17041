name,figure,value
masonry_snb,bench_link_mbps,590.9
masonry_snb,cell_area_um2,11476.9
masonry_snb,core_area_um2,59127.1
masonry_snb,die_area_um2,61289.7
masonry_snb,excepted_endpoints,51108
masonry_snb,exceptions,31
masonry_snb,hold_slack_ns,0.00393
masonry_snb,max_delays_ns,17.778
masonry_snb,period_ns,1.111
masonry_snb,power_mw,114.958
masonry_snb,setup_slack_ns,0.108418
masonry_snb,synth_cells,59571
masonry_snb,timed_endpoints,81030
masonry_snb,wire_length_um,1.1633e+06
masonry_snb_eco,bench_link_mbps,590.9
masonry_snb_eco,cell_area_um2,11478.1
masonry_snb_eco,core_area_um2,59127.1
masonry_snb_eco,die_area_um2,61289.7
masonry_snb_eco,excepted_endpoints,51108
masonry_snb_eco,exceptions,31
masonry_snb_eco,hold_slack_ns,0.002798
masonry_snb_eco,max_delays_ns,17.778
masonry_snb_eco,period_ns,1.111
masonry_snb_eco,power_mw,115.149
masonry_snb_eco,setup_slack_ns,0.095583
masonry_snb_eco,synth_cells,59571
masonry_snb_eco,timed_endpoints,81030
masonry_snb_eco,wire_length_um,1.16332e+06
