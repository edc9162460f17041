name,figure,value
masonry_snb,bench_link_mbps,590.9
masonry_snb,cell_area_um2,11357.5
masonry_snb,core_area_um2,59127.1
masonry_snb,die_area_um2,61289.7
masonry_snb,excepted_endpoints,51106
masonry_snb,exceptions,31
masonry_snb,hold_slack_ns,0.006525
masonry_snb,max_delays_ns,17.778
masonry_snb,period_ns,1.111
masonry_snb,power_mw,114.611
masonry_snb,setup_slack_ns,0.119197
masonry_snb,synth_cells,59290
masonry_snb,timed_endpoints,81030
masonry_snb,wire_length_um,993651
masonry_snb_eco,bench_link_mbps,590.9
masonry_snb_eco,cell_area_um2,11358.2
masonry_snb_eco,core_area_um2,59127.1
masonry_snb_eco,die_area_um2,61289.7
masonry_snb_eco,excepted_endpoints,51106
masonry_snb_eco,exceptions,31
masonry_snb_eco,hold_slack_ns,0.008088
masonry_snb_eco,max_delays_ns,17.778
masonry_snb_eco,period_ns,1.111
masonry_snb_eco,power_mw,114.801
masonry_snb_eco,setup_slack_ns,0.113045
masonry_snb_eco,synth_cells,59290
masonry_snb_eco,timed_endpoints,81030
masonry_snb_eco,wire_length_um,993656
