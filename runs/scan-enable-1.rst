scan-enable-1
=============

The arrival of ``scan_en`` at every scan flop and clock gate of the whole
slice, and the window after a ``core_clk`` edge in which a tester may switch
it. The run used copies of the routed netlists of eco-slew-1 (top) and
signoff-clean-2 (partition) and of the parasitics that their sign-off runs
extracted, at commit d7f086f::

   make scan-enable-delay PNR_THREADS=2 BUILD=<copy>
   make scan-enable-delay-broken PNR_THREADS=2 BUILD=<copy>

Each corner took 14 s. Every mode holds ``scan_en`` constant by case
analysis, so sign-off times no path from it. The run frees it in the
capture mode, launches it at the ``core_clk`` edge at its pin with the
constraints' driver, and times it to the enable pins of the 28,644 scan flops
and 32 clock gates of both levels, all of which it reaches.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest arrival
     - Latest arrival
     - Setup slack at 10 ns
     - Hold slack
     - May switch after the edge
   * - SS
     - 23.7 ps
     - 1,403.5 ps
     - +8,462.4 ps
     - -308.0 ps
     - 308.0 to 8,462.4 ps
   * - TT
     - 16.1 ps
     - 945.1 ps
     - +8,894.7 ps
     - -233.4 ps
     - 233.4 to 8,894.7 ps
   * - FF
     - 11.8 ps
     - 705.1 ps
     - +9,127.0 ps
     - -194.4 ps
     - 194.4 to 9,127.0 ps

The report at SS (``checks/flat/scan_enable_delay_slow.rpt``)::

   28676 enable pins, 28644 of scan flops and 32 of clock gates, 0 not reached
   earliest 23.7 ps at u_reg_port.u_cfg_sync.stage1[0]$_DFF_P_/SE
   latest 1403.5 ps at u_part3/u_ingress.stage[109]$_SDFF_PP0_/SE
   worst setup slack 8462.4 ps and hold slack -308.0 ps from a switch at the clock edge
   scan_en may switch from 308.0 to 8462.4 ps after a core_clk rising edge at its pin

The earliest pin at every corner is the enable of the first stage of the
register port's synchronizer, which the ``scan_en`` pin drives with no
buffer between, and whose clock arrives about 323 ps after the edge at SS.
The latest is in ``u_part3``'s ingress, behind eleven buffers and inverters,
six of them inside the partition, with slews up to 304 ps (a path report
taken in a separate session on the same inputs).

The negative hold slack is no fault of the layout, because ``scan_en`` is
not meant to switch at a clock edge, but a switch must wait 308 ps after
the edge at SS. Switching at the falling edge of a 10 ns test
clock leaves more than 3 ns on either side at every corner.

The broken run tied the enable of ``bank_drop_q`` low in a copy of the
partition's netlist, and the check failed on that pin in all four copies, as
it must::

   FLAT-ERROR u_part0/bank_drop_q$_DFF_P_/SE is not reached from scan_en

Not checked: the window holds for the routed layouts of these runs only,
and it rests on the 5% derate and the SRAM views' typical timing like every
other flat figure. The switch of ``test_mode`` is not timed, because it is
static.
