name,figure,value
masonry_snb,bench_link_mbps,590.9
masonry_snb,cell_area_um2,11323.6
masonry_snb,core_area_um2,59127.1
masonry_snb,die_area_um2,61289.7
masonry_snb,excepted_endpoints,51032
masonry_snb,exceptions,31
masonry_snb,hold_slack_ns,0.007256
masonry_snb,max_delays_ns,17.778
masonry_snb,period_ns,1.111
masonry_snb,power_mw,114.466
masonry_snb,setup_slack_ns,0.116679
masonry_snb,synth_cells,59246
masonry_snb,timed_endpoints,80974
masonry_snb,wire_length_um,988675
masonry_snb_eco,bench_link_mbps,590.9
masonry_snb_eco,cell_area_um2,11324.7
masonry_snb_eco,core_area_um2,59127.1
masonry_snb_eco,die_area_um2,61289.7
masonry_snb_eco,excepted_endpoints,51032
masonry_snb_eco,exceptions,31
masonry_snb_eco,hold_slack_ns,0.007045
masonry_snb_eco,max_delays_ns,17.778
masonry_snb_eco,period_ns,1.111
masonry_snb_eco,power_mw,114.663
masonry_snb_eco,setup_slack_ns,0.108116
masonry_snb_eco,synth_cells,59246
masonry_snb_eco,timed_endpoints,80974
masonry_snb_eco,wire_length_um,988681
