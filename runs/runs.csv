run,stage,clk_core_wns_ps,clk_core_tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,note
r0_first_synthesis,place,-72.5,-1092,,,,13236,66196,first full netlist; ideal clocks; statistics adder on the input path
r1_place,place,0.0,0.0,,,,14376,68358,statistics events registered; counts read from the working bank; ideal clocks
