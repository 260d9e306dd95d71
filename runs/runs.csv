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
signoff-partition-1,2026-12-20,bsr_partition,signoff,f272ebf,34.4,0.0,8.2,,0,23070,3615.5,"whole sign-off run on route-partition-1; bench-based checks could not build (top SRAM models missing), crossings unlisted, no record row; layout and timing checks passed"
route-partition-2,2026-12-20,bsr_partition,final,fd7e5c1,30.6,0.0,10.0,0,0,22866,3598.5,"outline sized with the measured 9% growth at aspect 1.10: core 87.372 x 96.120 um; utilization 53.8%; hold cells 4.5%"
signoff-partition-2,2026-12-20,bsr_partition,signoff,fd7e5c1,37.2,0.0,9.7,,0,22866,3563.2,"whole sign-off run; failed clocks (slew 85.5 ps at TT beside an SRAM read clock pin) and mutants (22 of 30); the rest passed; recorded"
route-top-2,2026-12-20,bsr_top,final,b8ec61c,35.5,0.0,9.9,67,0,49206,6963.7,"four attempts at the overflow: 11.7 um channel, power RAM moved east, channel track adjustment (worse, set back), stop read against real tracks; routed with 0 violations; hold cells 7.95%"
route-partition-3,2026-12-20,bsr_partition,final,b8ec61c,60.8,0.0,10.3,0,0,22426,3576.3,"SRAM clock pins on buffers of their own, leading by 35 to 42 ps at SS; hold cells 3.7%; utilization 53.6%"
signoff-top-1,2026-12-20,bsr_top,signoff,b8ec61c,30.5,0.0,10.2,,,49206,6718.2,"partial sign-off (slack, electrical, crossings, levels, placement, macros) on route-top-2; crossings unlisted, levels failed on the partition's report; timing passed"
route-top-3,2026-12-20,bsr_top,final,8c845a2,92.9,0.0,10.2,6,0,47131,6765.5,"top with SRAM clock buffers on route-partition-3's views; spread 55.6 ps; hold cells 5.66%; rebuilt the same with the frozen outline"
signoff-partition-3,2026-12-21,bsr_partition,signoff,8c845a2,66.6,0.0,10.0,,0,22426,3541.1,"whole sign-off run; every check passed but mutants (22 of 30, bar 26); recorded"
signoff-top-2,2026-12-21,bsr_top,signoff,8c845a2,93.2,0.0,6.4,,,47131,6520.0,"partial sign-off (slack, electrical, clocks, crossings, placement, routing, grid) on route-top-3; all passed"
flat-timing-1,2026-12-21,bsr_top,flat,8c845a2,62.7,0.0,9.8,,,,,"flat timing of both levels in every mode at SS, TT and FF, all pass; core_clk 384.1 ps and 53.7 ps skew at SS, 10.4 ps in a partition; port clocks 209.1 ps, 6.6 ps"
scan-flush-2,2026-12-21,bsr_top,final,8c845a2,,,,,,,,"scan flush of the partition's 4 and the hierarchy's 20 chains and reset checks of the RTL and four netlists pass; each seen to fail on a damaged copy"
signoff-top-3,2026-12-21,bsr_top,signoff,8b30ba3,93.2,0.0,6.4,,27398,47131,6520.0,"first whole sign-off run of the top; failed ir (2.89% at the list RAM), drc (V6 spacing in the core grid) and levels (partition GDS written again); 26 passed; recorded"
route-top-4,2026-12-21,bsr_top,final,e2ba7eb,55.1,0.0,8.4,10,0,47421,6839.6,"list RAM with its own M5 straps, core V6 cuts at 78 nm pitch; hold cells 5.66%"
signoff-partition-4,2026-12-21,bsr_partition,signoff,e2ba7eb,66.6,0.0,10.0,,0,22426,3541.1,"whole sign-off run on the final partition with all eight tests: SIGNOFF PASS; mutants 28 of 30 and 19 of 20; recorded"
flat-timing-2,2026-12-21,bsr_top,flat,d3fb47e,25.5,0.0,5.1,,,,,"flat timing on route-top-4 in every mode at SS, TT and FF, all pass; core_clk 387.2 ps and 50.2 ps skew at SS, 10.4 ps in a partition; port clocks 208.8 ps, 9.2 ps"
signoff-top-4,2026-12-21,bsr_top,signoff,d3fb47e,57.1,0.0,5.6,,0,47421,6594.1,"whole sign-off run of the top: SIGNOFF PASS, 29 checks; IR drop 1.70%; mutants 27 of 30 and 18 of 20; recorded"
eco-planted-1,2026-12-21,bsr_partition,eco,a40f4ef,60.9,0.0,10.3,,0,22425,3576.3,"9 hold buffers before 4 scan inputs removed from a copy of the routed partition: hold -60.8 ps at SS and -39.8 ps at FF before; one round, 8 hold buffers, 12 nets routed, no other wire changed; unplanted layout passed on unchanged"
cell-count-1,2026-12-21,bsr_partition,final,e58af54,,,,,,22426,3576.3,"cells by class on route-partition-3's database: logic 14130, registers 5142, clock tree 295, hold 2155, repair buffers 573, ties 131; synthesis trials on the QN inverters, none taken"
cell-count-1,2026-12-21,bsr_top,final,e58af54,,,,,,47421,6839.6,"cells by class on route-top-4's database: logic 21627, registers 8132, clock tree 444, hold 6125, repair buffers 11069, ties 24; synthesized cells by unit"
hold-paths-1,2026-12-21,bsr_top,final,3949d21,,,8.4,,,47421,6594.1,"hold-fix cells of route-partition-3 and route-top-4 by path class: 438 of 2,155 and 1,504 of 6,125 needed with their chain; global-route estimate up to 14 ps more hopeful than extraction at SRAM inputs; a top clock 30 ps later saves no cell and costs at most 32"
hold-repair-1,2026-12-21,bsr_partition,route_detail,46b59e6,30.1,0.0,0.2,0,0,20727,3445.7,"hold repaired once on global routes at 0 ps for missing ends only, hold buffers for hold alone, no crosstalk buffering: hold cells 2155 -> 221 (0.54%); utilization 52.4%; sign-off slack then failed hold at FF by 0.9 fs, mended by the post-route stage at 2 ps (+1.1 ps)"
hold-repair-1,2026-12-21,bsr_top,final,46b59e6,,0.0,,27,0,33906,5476.8,"same settings on the trial partition: 47421 -> 33906 cells, hold-fix cells 6125 -> 885 (1.40%), 822 needed; post-route stage mended 41 hold misses at FF; flat timing passes, setup +30.0 ps SS, hold +0.2 ps FF; partition timed with its slow view at FF"
eco-planted-2,2026-12-21,bsr_partition,eco,596b268,,0.0,,,0,20726,3478.9,"4 scan inputs stripped of 5 hold buffers in a copy of signoff-clean-1 routed partition: hold -3.7 ps at FF and 4 nets unrouted before; one round, 4 hold buffers, 8 nets routed, no other wire changed"
signoff-clean-1,2026-12-21,both,signoff,2e92091,48.7,0.0,0.6,,0,116665,,"make signoff from a clean clone in 94 min: partition failed electrical (scan enable slew 369 ps against 320) and record; top failed levels and record; check-final failed on inverter pairs in the enable tree, flat-timing by 0.1 ps hold at FF; the rest passed; recorded"
signoff-clean-2,2026-12-21,both,signoff,e8c5f81,39.9,0.0,0.6,,0,119059,,"make signoff from a clean clone in 107 min with --record: partition SIGNOFF PASS (28 checks); top failed electrical alone (7 pins of the test_mode net at 351 ps against 320); flat timing, clock latency, hold-fix area, scan flush and reset checks pass; check-final failed on the enable tree check, which passes as since committed; recorded"
eco-slew-1,2026-12-21,bsr_top,signoff,3fe46c5,92.4,0.0,1.2,,0,34747,5520.5,"post-route stage run again on signoff-clean-2 routed top with case-analysis inputs freed for slew and repair aimed 10% under the limits: 5 slew pins and 25 hold ends mended in one round; whole top sign-off SIGNOFF PASS (28 checks); flat timing, clock latency, check-final, hold-fix area, scan flush and reset checks pass"
scan-enable-1,2026-12-21,both,flat,d7f086f,,,,,,,,"scan_en freed in capture on the routed netlists of eco-slew-1 and signoff-clean-2 with their sign-off parasitics: 28,676 enable pins reached after 23.7 to 1,403.5 ps at SS; may switch 308.0 to 8,462.4 ps after a core_clk edge at SS, wider at TT and FF; broken copy with one enable tied low failed"
signoff-views-1,2026-12-21,both,signoff,b2105e0,30.7,0.0,0.6,,0,,,"make signoff --record from an empty build folder in 83 min with the partition's views timed on extracted wires: both levels SIGNOFF PASS (28 and 29 checks); every own check passes; top core_clk skew over both levels 31.9 ps at SS (77.2); flat setup +28.3 ps; recorded"
release-1,2026-12-21,both,signoff,bc12e7b,30.7,0.0,0.6,,0,119720,,"make signoff --release from a clean clone in 78 min: both levels SIGNOFF PASS with the release bars and nothing open (29 and 30 checks, record passes); every own check passes; figures equal to signoff-views-1; hand-off: 36 of 36 constraint read-backs within 0.5 ps; a second clean clone rebuilt all 40 views equal"
power-baseline-1,2026-12-21,both,signoff,bc12e7b,,,,,,,,"power breakdown of release-1 sign-off at TT by the scripts of 187db31: design-set 16.343 mW a partition and 30.581 mW at the top, 95.954 mW for the block of 174.954 mW; SRAM clock pins 62.9 mW of it, register clock pins 14.6 mW (estimate), clock tree 7.4 mW; every sum within 0.01 mW of sign-off; broken copies failed as they must"
tests-extra-1,2026-12-21,bsr_top,rtl,d6534e5,,,,,,,,"benches beside the testbench in Verilator and four-state: random synchronizer settling, test-mode reset release, core reset order both ways; 64 runs pass; port reset bypass survivor caught; port wait and regfile write clock survivors pass every run and stay listed; reset order breaks nothing"
tests-extra-2,2026-12-21,bsr_partition,rtl,8a71594,,,,,,,,"benches beside the testbench with the partition bench added: 80 runs pass in Verilator and four-state; port wait and regfile write clock survivors pass all 8 partition runs, including a core reset during the port wait; port wait fault caught in all 8"
reg-gating-1,2026-12-21,bsr_partition,synth,d39d145,-44.8,-2279.9,,,,19215,2925.3,"register clock gates of 1.1: one new gate before 48 flops; 19401 cells and 2936.9 um2 at 9c93567; against core_clk tightened by 120 ps; area of standard cells; equivalent to RTL and to the RTL of release 1.0"
reg-gating-1,2026-12-21,bsr_top,synth,d39d145,-51.3,-3162.3,,,,24390,3988.7,"register clock gates of 1.1: 96 new gates before 4689 flops, AO cells 6309 to 3639; 30670 cells and 4596.6 um2 at 9c93567; against core_clk tightened by 120 ps; own standard cells; equivalent to RTL; bench passes in both simulators"
sram-gating-1,2026-12-21,both,signoff-only,0fc7793,52.7,0.0,0.7,0,,"20827/34326",,"SRAM clock gates: partition 18.143 mW (design-set 6.143, SRAM clock pins 1.032), top design-set 12.695 mW; SRAM leads 36.9-41.2 ps at SS; slack, clocks, electrical, power pass at both levels"
tests-extra-3,2026-12-21,both,rtl,86fb713,,,,,,,,"sign-off mutants on the RTL of 1.1 (835399f): top 24 of 30 and 19 of 20, below the bar of 26; partition 28 of 30 and 19 of 20; ahead bench and test-mode run with idle clocks high catch survivors 20 and 28; read gate open, queue enable reset and power_avg survivors listed; 84 bench runs and 17 mutant checks pass"
signoff-power-1,2026-12-21,both,signoff,a56a935,41.8,0.0,0.6,0,0,112622,,"make signoff --record with SRAM and register clock gates: partition SIGNOFF PASS, top FAIL on mutants only (24 of 30, bar 26); design-set power 31.346 mW (release-1 95.954); every own check passes; runs/signoff.csv renewed"
recover-trial-1,2026-12-21,bsr_partition,eco-trial,9fee304,20.2,,,,,,,"repair_timing -recover_power 100 -setup_margin 20 on the routed partition of signoff-power-1, not routed: 1,836 cells changed, power -1.7% with the timer default activity, leakage of the logic 10.7 to 5.4 uW, setup +41.8 to +20.2 ps; not added to the flow"
release-check-1,2026-12-21,both,signoff,4749b2a,41.8,0.0,0.6,0,0,112622,,"make signoff --release on a clean clone (layout built at a56a935, nothing rebuilt at 4749b2a): partition SIGNOFF PASS 29; top SIGNOFF FAIL on mutants only (24 of 30 by the locked testbench, bar 26); record checks and every own check pass; 1.1 not released"
tb-extend-1,2026-12-21,bsr_top,rtl,d420125,,,,,,,,"slice testbench with ahead_drops, test_mode_low and test_mode_high by added lines only: 11 runs pass, 33.2 s together on a loaded machine; top mutants with the testbench alone 27 of 30 and 19 of 20 on the draw of tests-extra-3, survivors 20, 22 and 28 caught by the new runs; the 11 runs also pass on the RTL of 1.0 (bc12e7b)"
tb-extend-2,2026-12-21,bsr_partition,rtl,d420125,,,,,,,,"partition mutants with the 11 runs of the slice testbench: 28 of 30 and 19 of 20, survivors 5, 18 and 97 as before; 36.1 s together on a loaded machine"
hold-trial-1,2026-12-21,bsr_top,route_global,89ae56e,63.9,0.0,0.7,2,,28528,5205.1,"scan chains stitched one clock gate's registers at a time, from the placed top of signoff-power-1: 698 hold cells at global route (1,216 in signoff-power-1), 30 on shift paths; SRAM clocks led by 19 to 31 ps at FF"
hold-trial-2,2026-12-21,bsr_top,final,2120915,72.7,0.0,1.6,3,,28533,5203.7,"also the SRAM clock lead kept at 28 ps or more at FF: 702 hold-fix cells at the top (1,360 in signoff-power-1), 537 port to partition pin, 118 port to register, 30 scan shift, 17 register to register, 0 SRAM inputs; sign-off timing and clocks pass; identical to the layout that make signoff-layout built on main"
signoff-rel11-1,2026-12-22,both,signoff,19e5f38,41.8,0.0,0.6,0,0,112081,,"make signoff --record with the scan chains ordered by clock gate, the SRAM lead kept at FF and the testbench's eleven runs: both levels SIGNOFF PASS; top mutants 27 of 30 and 19 of 20 from the testbench alone; top hold-fix cells 702 (1,360 in signoff-power-1); design-set power 31.343 mW; every own check passes; runs/signoff.csv renewed"
release-1.1,2026-12-22,both,signoff,2f87d15,41.8,0.0,0.6,0,0,112081,,"make signoff --release on a clean clone (layout built at b506fe7, nothing rebuilt at 2f87d15, DEFs equal to signoff-rel11-1): both levels SIGNOFF PASS (29 and 30) with nothing open; top mutants 27 of 30 and 19 of 20 from the testbench alone; every own check passes; hand-off 36 of 36 read-backs within 0.5 ps; release 1.1"
tb-eco-1,2026-12-22,bsr_top,rtl,a092628,,,,,,,,"patched testbench in Verilator: ahead_drops fails on the RTL of 1.1 (AHEAD_DROPPED 0 is 3, STALE_DROPPED 1 is 3) and passes on the ECO's RTL; all eleven runs pass on the ECO's RTL in 21.0 to 33.4 s together"
tb-eco-2,2026-12-22,bsr_top,rtl,a092628,,,,,,,,"patched testbench in the four-state simulator: ahead_drops fails on the RTL of 1.1 and passes on the ECO's; all eleven runs pass on the ECO's RTL; three faulty copies of the ECO's aligner each caught"
eco-bench-1,2026-12-22,bsr_top,rtl,1c92e83,,,,,,,,"sign-off's lock, design, bench, coverage and mutants on the ECO's configuration: all pass; 98.6% lines, 96.8% branches; mutants 27 of 30 and 19 of 20, survivors 3, 16, 24 and 94 as in 1.1"
eco1-1,2026-12-22,bsr_top,eco,4134087,72.0,0.0,1.7,,0,28545,,"functional ECO 1 on the routed top of 1.1 (start DEF sha256 527a45f1 checked): 12 gates added, 0 repair cells, no start cell moved or removed, 11 fill cells gave way, 28 nets touched and 28 routed again, 0 router violations; changed registers keep 419.3 ps setup at SS and 32.2 ps hold at FF"
eco-start-1,2026-12-22,bsr_top,eco,669b13e,,,,,,,,"make eco-start-broken on the top of a clean build of 1.1: the start check fails on a copy of the final DEF with one coordinate changed (sha256 934af38a, expected 527a45f1), as it must"
eco1-repair-1,2026-12-22,bsr_top,eco,669b13e,,,,,,,,"make eco-repair-planted: ECO stage with the hold margin raised to 40 ps; 7 hold buffers in front of the changed registers that missed (32.2 to 39.3 ps at FF), every changed pin 44.2 ps or more after, 0 router violations, 35 nets routed"
signoff-eco1-1,2026-12-22,both,signoff,4134087,41.8,0.0,0.6,0,0,112093,,"make signoff --record on a clean clone, 1.1 built from the frozen sources (top DEF sha256 527a45f1), ECO applied: partition SIGNOFF PASS (28); ECO'd top 29 checks passed and frozen failed only on its except list of 11 fill names, which sign-off does not count (list dropped at 84bcd42, frozen then passes on the same layout); top setup/hold +71.7/+1.7 ps; cells added 12, removed, moved and resized 0, nets rerouted 28; mutants 27 of 30 and 19 of 20; every own check passes except cell-classes and cells-by-unit, which lacked the ECO's synthesized netlist in the top folder (linked at 84bcd42, both then pass); design-set power 31.343 mW; runs/signoff.csv renewed with the ECO'd top's rows"
release-1.2,2026-12-22,both,signoff,494b1b0,41.8,0.0,0.6,0,0,112093,,"make signoff --release on a clean clone (1.1 built and ECO applied at d5125ee in one pass, top DEF sha256 527a45f1, ECO'd DEF equal to eco1-1's; nothing rebuilt at 494b1b0): partition SIGNOFF PASS (29), ECO'd top SIGNOFF PASS (31) with frozen and goals; top setup/hold +71.7/+1.7 ps; mutants 27 of 30 and 19 of 20 from the patched testbench alone; every own check passes; design-set power 31.343 mW; eco-handoff 36 of 36 read-backs within 0.5 ps; release 1.2"
probe-1,2026-12-22,both,bench,86dc0cb,,,,,,,,"make tests-extra-port_down tests-extra-settle_port_down: aligner port-down assertion bound beside the testbench; no offer from a port that was down in reset_port (976 and 951 port-down cycles, Verilator and four-state), reset_core, review_align, ahead_drops and the settling bench's reset_port and reset_core with seeds 1 to 3; fails on a mutant that offers while the port is down"
unit-1,2026-12-22,both,bench,0d0ef22,,,,,,,,"make ci-unit from an empty build: top_control_tb 2565 and 2609 checks passed in Verilator and four-state, mac_array_tb, partition_tb and beam_path_tb pass in both, at 0.8 ns; broken copies fail"
grade-before-1,2026-12-22,both,signoff,494b1b0,-44.4,,0.6,,,,,"release 1.2 rebuilt in a clean clone (ECO'd top DEF sha256 190a581d as released), sign-off's slack check alone with the grade's constraints and limits: partition -44.4 ps (MAC byte product real_low_by_real), top -14.5 ps (air_time capture), hold +0.6 and +1.7 ps"
grade-place-1,2026-12-22,bsr_partition,place_detail,f040b50,33.8,0.0,-8.7,0,,20868,3467.4,"partition at 800 ps in release 1.2's outline: placed -66.3 ps before repair, +33.8 after; SLVT 2.2%; routed 54.8% of the core, so the core was sized again"
signoff-grade-1,2026-12-22,both,signoff,b31cd92,7.2,0.0,0.6,0,0,,,"make signoff in the working build: both levels pass every check but record; partition +37.7/+0.6 ps, top +7.2/+2.0 ps at the air_time capture; flat +4.5/+6.5 ps; hold-fix cells 494 and 721; energy per RB 36.287 nJ (-3.09%); every own check passes"
east-strip-1,2026-12-22,bsr_top,final,a67819c,19.3,0.0,1.6,0,0,28883,,"trial: the east interface's 137 registers in a strip beside their pins; within 12 ps of the mean arrival after the tree; setup after global route +7.6 ps (+0.4 before), after routing +19.3 ps (+6.0) by the layout's extraction; hold cells 758 at global route (707)"
signoff-rel13-1,2026-12-22,both,signoff,4d06443,23.1,0.0,0.6,0,0,115875,,"make signoff --record on a clean clone: both levels SIGNOFF PASS (28 and 29), every own check passes; partition +37.7/+0.6 ps, top +23.1/+1.7 ps, flat +21.6/+0.6 ps; hold-fix cells 494 and 789; energy per RB 36.086 nJ (-3.63%); runs/signoff.csv renewed"
tests-extra-4,2026-12-22,both,bench,ab5cbcf,,,,,,,,"make tests-extra on a clean clone at the grade's 0.8 ns: every run of the seven benches passes in both simulators, seeds 1 and 2, in 5.8 minutes on 4 threads; make tests-extra-mutants then passed in 9.9 minutes: 9 mutant runs caught, the 8 runs of the four listed survivors survive as listed"
ci-13,2026-12-22,both,ci,ab5cbcf,,,,,,,,".ci/run on a clean clone without HOME: make ci passed every step in 391 s (6.5 minutes in all), with other runs on the machine"
release-1.3,2026-12-22,both,signoff,383ff8f,23.1,0.0,0.6,0,0,115875,,"make signoff --release on a clean clone, layouts built in the same run (DEFs equal to signoff-rel13-1's): partition SIGNOFF PASS (29), top SIGNOFF PASS (30); partition +37.7/+0.6 ps, top +23.1/+1.7 ps, flat +21.6/+0.6 ps; hold-fix cells 494 and 789; energy per RB 36.086 nJ (-3.63% against release 1.2); every own check passes; 56.5 minutes; release 1.3"
ci-13b,2026-12-22,both,ci,43c53fa,,,,,,,,".ci/run on a clean clone without HOME: make ci passed every step in 446 s (7.5 minutes in all)"
fault-tests-1,2026-12-23,bsr_top,bench,d3b8477,,,,,,,,"beam_sum_scale_tb and the testbench run codebook_reset fail on the RTL of release 1.3 (209 and 254 errors; 20 errors) and pass on the mended RTL in both simulators; make sim passes all 12 runs; sign-off design and bench 14/14 and 20/20, 26.0 s of simulation; top_control_tb's new codebook step fails on the old registers and passes"
top-slack-1,2026-12-23,bsr_top,signoff,a3041ef,-2.9,-2.9,1.8,0,,,,"signoff --only slack on the top laid out from the mended RTL with the loader of release 1.3; air_time[31] to air_time_q[31] misses; the post-route stage read +2.8 ps against another reference register"
top-slack-2,2026-12-23,bsr_top,signoff,a3041ef-dirty,11.3,0.0,1.8,0,,,,"the routed top of top-slack-1 through the post-route stage with references taken from extracted wires, in a scratch build folder: the stage read -4.1 ps and repaired to +10.5 ps"
bsr_partition-slack-3,2026-12-23,bsr_partition,signoff,653f4a8,37.7,0.0,0.6,0,,,,"signoff --only slack after the loader change; partition final DEF 53b9aab5, same cell counts as release 1.3"
bsr_top-slack-3,2026-12-23,bsr_top,signoff,653f4a8,-0.08,-0.08,1.9,0,,,,"signoff --only slack after the loader change; air_time[16] misses by 0.08 ps where the post-route stage read +1.3 ps"
top-slack-4,2026-12-23,bsr_top,signoff,feefe04,9.2,0.0,1.9,0,,28756,,"signoff --only slack with setup under 5 ps counted as failing in the post-route stage; the stage repaired to +9.0 ps; top final DEF 2ca3efff"
signoff-rel131-1,2026-12-23,both,signoff,feefe04,9.2,0.0,0.6,0,0,115748,,"make signoff --record: both levels SIGNOFF PASS (28 and 29), every own check passes; partition +37.7/+0.6 ps, top +9.2/+1.9 ps, flat +9.3/+0.6 ps; hold-fix cells 494 and 690; energy per RB 36.269 nJ (-3.14% against release 1.2); runs/signoff.csv renewed"
release-1.3.1,2026-12-23,both,signoff,0522713,9.2,0.0,0.6,0,0,115748,,"make signoff --release on a clean clone, layouts built in the same run (DEFs equal to signoff-rel131-1's): partition SIGNOFF PASS (29), top SIGNOFF PASS (30); partition +37.7/+0.6 ps, top +9.2/+1.9 ps, flat +9.3/+0.6 ps; hold-fix cells 494 and 690; energy per RB 36.269 nJ (-3.14% against release 1.2); every own check passes; 51.5 minutes; release 1.3.1. A first attempt in a clone without the locked copies reported the lock N/A and was stopped"
handoff-1.3.1,2026-12-23,both,handoff,0522713,,,,,,,,"make handoff after release-1.3.1 in its clone: all views of both levels; SDC read-back 36 of 36 within 0.5 ps of sign-off; scan description 20 chains; 16.4 minutes"
ci-131,2026-12-23,both,ci,f94d2e1,,,,,,,,".ci/run on a clean clone with an empty HOME: make ci passed every step in 426 s (427 s in all), make unit 5 of 5 unit testbenches in both simulators"
ci-131b,2026-12-23,both,ci,516e294,,,,,,,,".ci/run on a clean clone with an empty HOME: make ci passed every step in 469 s"
fault-tests-2,2026-12-23,bsr_top,sim,d8ccc23,,,,,,,,"register_reset fails on the RTL of 1.3.1 (5 errors, both simulators, seeds 1 to 3) and passes on the mended register port; make sim 13 of 13 runs pass in both simulators, make unit passes"
top-slack-5,2026-12-23,bsr_top,signoff,d8ccc23,21.8,0.0,1.87,0,,28844,,"both levels laid out from the mended register port (partition final DEF 53b9aab5, as release 1.3.1); signoff --only slack on the top; the post-route stage read +21.2/+1.8 ps; hold-fix cells 772"
signoff-rec132,2026-12-23,bsr_top,signoff,91a61fb,21.8,0.0,1.87,0,,,,"signoff --only size,placement,routing,constrained,exceptions,slack --record on the top of top-slack-5: wire length 318,680 um was 2.0% under the record; power kept from the last whole run, since a partial run gives it without the partitions (38.52 mW)"
release-1.3.2-try1,2026-12-23,both,signoff,91a61fb,,,,,,,,"make signoff --release on a clean clone; stopped during the top's synthesis once a partial run showed the top's wire length 2.0% off the record"
release-1.3.2-try2,2026-12-23,both,signoff,4b53a28,21.8,0.0,0.6,0,0,115836,,"make signoff --release on a clean clone: partition SIGNOFF PASS (29); top SIGNOFF FAIL on the design check alone (bench/runs: 13 runs, at most 12), its other 29 checks passed; stopped during the own checks"
release-1.3.2,2026-12-23,both,signoff,01265bc,21.8,0.0,0.6,0,0,115836,,"make signoff --release on a clean clone: partition SIGNOFF PASS (29), top SIGNOFF PASS (30); partition +37.7/+0.6 ps, top +21.8/+1.9 ps, flat +13.7/+0.6 ps; hold-fix cells 494 and 772; SLVT 3.6% and 5.6%; core_clk 391.2/37.8 ps; energy per RB 36.141 nJ (-3.48% against release 1.2); every own check passes; partition DEF 53b9aab5, top DEF 0863aa4d; 49.8 minutes; release 1.3.2"
handoff-1.3.2,2026-12-23,both,handoff,01265bc,,,,,,,,"make handoff after release-1.3.2 in its clone: all views of both levels; SDC read-back 36 of 36 within 0.5 ps of sign-off; scan description 4 and 20 chains; 17.2 minutes"
ci-132,2026-12-23,both,ci,199adbb,,,,,,,,".ci/run on a clean clone with an empty HOME: make ci passed every step in 360 s"
ci-132b,2026-12-23,both,ci,30ad3cd,,,,,,,,".ci/run on a clean clone with an empty HOME: make ci passed every step in 362 s"
