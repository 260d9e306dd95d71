run,date,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,notes
place-partition-1,2026-12-20,bsr_partition,place_detail,64f47ac,32.6,0.0,-8.7,0,,11024,1788.7,"placed with ideal clocks; estimate on typical-only SRAM views; utilization 51.1%"
