run,level,step,cells,flops,clock gates,buffers,inverters,macros,SLVT share,area um2
quad_rtl1_synth,fsb_quad,synthesis,5898,2152,54,0,1201,4,0.2%,2943
quad_rtl2_synth,fsb_quad,synthesis,6652,2435,70,0,1318,4,0.2%,3072
quad_rtl2_place,fsb_quad,detailed placement (982 tap cells),8530,2435,70,631,1461,4,0.0%,3387
link_standin_place,fsb_link stand-in,detailed placement (7259 tap cells),24170,3704,0,7750,2622,8,3.1%,52088
link_rtl1_synth,fsb_link,synthesis,68992,25284,1154,338,7784,8,7.6%,40844
link_rtl2_synth,fsb_link,synthesis,68839,25284,1154,340,7672,8,7.8%,40847
link_rtl2_place,fsb_link,detailed placement (2687 tap cells),81503,25284,1154,10179,7690,8,3.3%,64958
