name,figure,value
fsb_quad,cell_area_um2,1569.48
fsb_quad,core_area_um2,5808.67
fsb_quad,die_area_um2,6162.79
fsb_quad,excepted_endpoints,3092
fsb_quad,exceptions,6
fsb_quad,hold_slack_ns,0.00672
fsb_quad,max_delays_ns,1
fsb_quad,period_ns,1
fsb_quad,setup_slack_ns,0.201145
fsb_quad,synth_cells,6648
fsb_quad,timed_endpoints,11208
fsb_quad,wire_length_um,70951.5
