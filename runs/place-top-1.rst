place-top-1
===========

The first placement of the top with the five-column partition as a block,
read from its abstract and its timing views, on commit 7ba0382. The command
was::

   make bsr_top-check bsr_top-report bsr_top-picture

The flow took 79 s on 4 threads. Every timing figure uses the typical-only
SRAM views, the partition's views from its placement and ideal clocks, so it
is an estimate.

Outline
-------

::

   FLOW floorplan: partitions 89.694 x 100.170 um, die 396.900 x 198.450 um, 7.06 um at the row's ends, 7.12 um above the queue RAMs

The first attempt with a square partition stopped at the floorplan
(``FLOW-ERROR floorplan: the row's ends leave -8.4 um``), and the second
failed the layout check on two channels, of 14.9 um between the second beam
bank and the power RAM and 12.2 um between the power RAM and the list RAM,
because those RAMs were centred at shares of the edge. They now follow the
beam banks at 10 um, and all 28 channels are within 12 um.

The check also listed nine unconstrained endpoints: the partitions' reset
pins, which only a set_max_delay bounds, and the data input of the register
port's synchronizer of the raw core reset. The reset pins were bounded
already and the check now counts only endpoints that no path reaches. The
synchronizer got its own bound.

Timing
------

::

   Startpoint: u_beam_path.u_power_avg.candidate_value[2]$_DFFE_PP_
   Endpoint: u_beam_path.u_beam_select.beats[6]$_DFF_P_
                   777.13   data arrival time
                    44.25   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells of its own at synthesis (plan 16,000)
     - 29,477
   * - Cells placed, buffers included
     - 34,812
   * - Worst core_clk setup
     - +44.3 ps
   * - Worst port_clk and cfg_clk setup
     - +689.0 ps and +2,206.9 ps
   * - Hold, ideal clocks
     - -8.4 ps
   * - Utilization, partitions and SRAMs included
     - 62.3%
   * - Congestion overflow (trial global route)
     - 3, on M2, M4 and M6, at 9.1% use

The target of -44 ps or better is met. The three overflows were not traced
and are left for the first global route of the full pass.
