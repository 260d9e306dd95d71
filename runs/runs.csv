run,date,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,notes
place-partition-1,2026-12-20,bsr_partition,place_detail,64f47ac,32.6,0.0,-8.7,0,,11024,1788.7,"placed with ideal clocks; estimate on typical-only SRAM views; utilization 51.1%"
synth-partition-1,2026-12-20,bsr_partition,synth,ccb8f24-dirty,-63.1,-2558.2,,,,10677,1580.7,"standard cells without SRAMs; ideal clocks and wires by fan-out; estimate on typical-only SRAM views; equivalent to RTL"
synth-top-1,2026-12-20,bsr_top,synth,ccb8f24-dirty,-220.5,-48953.1,,,,28518,4337.1,"own standard cells without SRAMs and partitions; ideal clocks and wires by fan-out; every miss starts at tx_tready; plan 16000 cells; equivalent to RTL"
mac-columns-4,2026-12-20,bsr_partition,synth,5ecf5f6,-56.6,,,,,11347,2540.9,"MAC_COLUMNS = 4 for the choice of columns; area with macros"
mac-columns-5,2026-12-20,bsr_partition,synth,5ecf5f6,-48.8,,,,,18381,3736.2,"MAC_COLUMNS = 5, chosen; area with macros"
rtl-fix-egress,2026-12-20,bsr_top,synth,f2a21ac-dirty,-64.7,-3271.6,,,,29848,4501.1,"own standard cells without SRAMs and partitions; against core_clk tightened by 120 ps; ideal clocks and wires by fan-out; worst in u_beam_path.u_power_avg; tx_tready behind an output and skid register; control units +99.6 ps or more against the real clock; equivalent to RTL"
place-partition-2,2026-12-20,bsr_partition,place_detail,7ba0382,30.9,0.0,-8.7,0,,19990,3395.3,"five MAC columns; ideal clocks; estimate on typical-only SRAM views; utilization 50.3%"
place-top-1,2026-12-20,bsr_top,place_detail,7ba0382,44.3,0.0,-8.4,3,,34812,5834.6,"partition as a block from its placed views; ideal clocks; estimate; own cells 29477 at synthesis"
reset-check-1,2026-12-20,bsr_top,rtl,8728dcc,,,,,,,,"four-state reset check on the RTL passes; seen to fail with the tx_tvalid reset removed"
scan-flush-1,2026-12-20,bsr_partition,place_detail,62fc5db-dirty,,,,,,,,"scan flush of chains of 479, 1551, 1551 and 1549 flops, all inverting, passes; seen to fail with two SI pins of chain 2 swapped"
route-partition-1,2026-12-20,bsr_partition,final,4c4f331-dirty,28.1,0.0,8.7,0,0,23070,3615.5,"clock tree, routes, fill and GDS; func, shift and capture at SS and FF in repair; sign-off slack +34.4/+8.2 ps; hold cells 5.0% of cell area; utilization 52.9% without fill; estimate on typical-only SRAM views"
route-top-1,2026-12-20,bsr_top,route_global,8d5f4cb-dirty,22.7,0.0,10.6,2,,49789,6997.5,"stopped at global route on overflow 2 in the channel below u_part2; partitions read from their routed views; hold cells 6.3% of cell area; utilization 63.8%; trial past the stop routed with 0 violations and failed sign-off slack (hold -87 ps at FF) and electrical (core_clk slew at partition pins); estimate on typical-only SRAM views"
