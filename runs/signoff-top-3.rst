signoff-top-3
=============

The first whole sign-off run of the top, on route-top-3's layout with the
routed partition's views (commit 8b30ba3 for the configuration)::

   signoff run signoff/bsr_top.toml -j 8 --record

It took 63 minutes, 36 of them in DRC after the rest had ended. 26 checks
passed and three failed::

   PASS  crossings    10 of 10 items passed, 419 s
   PASS  lvs          7 of 7 items passed, 684 s
   PASS  slack        69 of 69 items passed, 734 s
   PASS  bench        16 of 16 items passed, 968 s
   PASS  gatesim      16 of 16 items passed, 2139 s
   FAIL  ir           0 of 2 items passed, 2242 s
           fail drop/VDD: 2.8854 % (at most 2), 20.2 mV at u_beam_path.u_beam_select.u_ram.u_macro (310.138, 7.584)
           fail drop/VSS: 2.5701 % (at most 2), 18 mV at u_beam_path.u_beam_select.u_ram.u_macro (310.138, 7.584)
   PASS  mutants      2 of 2 items passed, 3686 s
   FAIL  drc          3 of 4 items passed, 3781 s
           fail rule/V6.S.1-2-3: 27398 of 'Min. spacing between V6 : 45nm' at (241.60, 94.96) in bsr_top, ...
   FAIL  levels       0 of 1 items passed, 0 s
           fail bsr_partition: no run of its own has judged this GDS; see 'signoff help levels'
   figures: bench_rb_cycles=1344 synth_cells=29682 power_mw=61.656 period_ns=0.8889 setup_slack_ns=0.093169 hold_slack_ns=0.006411
   SIGNOFF FAIL bsr_top (not signed off): 26 passed; failed: ir, drc, levels

Setup slack is +93.2 ps and hold +6.4 ps over every mode and corner. The
mutant check caught 27 of 30 and 18 of 20. The run wrote the top's rows of
runs/signoff.csv.

Causes and fixes
----------------

- ir: the list RAM (``fakeram_32x46``) is 6.08 um wide, so one M5 strap of
  the core grid crossed it, and its 2 mW entered through the 14 cuts where
  that strap met its M4 supply pins. Every other place dropped 6 mV or
  less. Its macro grid now has M5 straps of its own at 1.08 um, tied to M6,
  which gives 70 cuts to its pins (route-top-4).
- drc: the core grid's M6 to M7 cuts stood closer than the 45 nm that the
  deck allows, as the partition's macro grid already avoided with a cut
  pitch of 78 nm. The core grid now uses the same pitch (route-top-4).
- levels: the partition's GDS was written again, with the same layout, when
  its outline was frozen in the settings, after signoff-partition-3 had
  judged the earlier file. The partition's next whole run judges the file
  that the top names.

DRC ran on 173 of the die's 861 windows and left 77,805 markers in 16 rules
that stock blocks break too. LVS traced the GDS's metal and vias to the
cells' pins, with the SRAMs taken as their LEF pins. The power of the
partitions and the SRAMs is only what their Liberty and the configured macro
power give.
