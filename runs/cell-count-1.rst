cell-count-1
============

The placed cells of both levels counted by class on the routed databases of
route-partition-3 and route-top-4, and the synthesized netlists that these
were laid out from counted by unit. The databases and netlists were copied
unchanged into a build folder of their own, and the counts were made on
commit e58af54::

   make cell-classes BUILD=<copy>
   make cell-classes-broken BUILD=<copy>
   make cells-by-unit BUILD=<copy>
   make cells-by-unit-broken BUILD=<copy>

Each count took under 2 s. Both broken targets passed: the count by class
failed on a database cut short (``CHECK FAIL input``) and on a cell of an
unknown kind (``CHECK FAIL classes``), and the count by unit failed on a
netlist with a cell whose output it did not know.

Cells by class
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - Partition
     - Top
     - Four partitions and top
   * - Logic
     - 14,130
     - 21,627
     - 78,147
   * - Registers
     - 5,142
     - 8,132
     - 28,700
   * - Clock tree
     - 295
     - 444
     - 1,624
   * - Hold cells
     - 2,155
     - 6,125
     - 14,745
   * - Repair buffers
     - 573
     - 11,069
     - 13,361
   * - Ties
     - 131
     - 24
     - 548
   * - Total without taps, fill and macros
     - 22,426
     - 47,421
     - 137,125
   * - Taps and end caps
     - 1,208
     - 8,421
     - 13,253

The totals and areas (3,576.3 um2 and 6,839.6 um2 with taps) agree with
route-partition-3 and route-top-4. Some lines of the top's report::

   CELLS: hold                                             6125      387.1    11.0
   CELLS:   hold buffers named input                        165        9.6
   CELLS:   hold buffers named load_slew                   2314      135.0
   CELLS:   hold buffers named output                        97        5.7
   CELLS:   hold buffers named rebuffer                     652       38.0
   CELLS:   inserted by hold repair                        2897      198.9
   CELLS: repair buffers                                  11069     1004.0    19.8
   CELLS:   load_slew                                      7427      688.9
   CELLS:   rebuffer                                       3383      298.2

Inverters behind the flops
--------------------------

Every register is a ``DFFHQN`` that stores its RTL value, so logic that needs
the true value reads it through an inverter after QN. The count by unit sorts
these inverters by what they feed.

.. list-table::
   :header-rows: 1

   * - The inverter feeds
     - Partition, synthesized
     - Top, synthesized
     - Partition, routed
     - Top, routed
   * - A register or macro
     - 2,674
     - 1,070
     - 2,559
     - 365
   * - Logic only, the flop's own hold gate among it
     - 212
     - 3,035
     - 291
     - 2,805
   * - Several logic gates only
     - 411
     - 759
     - 417
     - 281
   * - One logic gate only
     - 235
     - 128
     - 347
     - 355
   * - An output port
     - 138
     - 99
     - 0
     - 0
   * - All
     - 3,670
     - 5,091
     - 3,614
     - 3,806

In the routed netlists, buffers of the layout count as logic, and a port
buffer stands between the inverter and the port. Where the logic takes the
complement, synthesis reads QN straight, with no inverter.

Synthesis trials
----------------

The partition was synthesized again with the synthesis script as committed
and with four single changes to a copy of it, and each netlist was proved
against the RTL with ``make bsr_partition-equiv``. Each synthesis took 25 to
36 s and each proof 12 to 13 s, except where noted. Slacks are synthesis's own
at core_clk, with the 120 ps setup margin, and cells include the three SRAMs.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area um2
     - WNS / TNS ps
     - Inverters after QN
     - Of these, logic only
     - Equivalence
   * - As committed
     - 19,401
     - 3,831.3
     - -66.1 / -3,198.5
     - 3,670
     - 858
     - proved
   * - Pin price 1 in the layout estimate
     - 19,805
     - 3,854.0
     - -43.4 / -3,475.0
     - 4,077
     - 1,265
     - proved
   * - Weak AOI, OAI, NAND and NOR sizes allowed
     - 19,751
     - 3,623.9
     - -78.8 / -9,473.7
     - 3,272
     - 460
     - proved
   * - Same-polarity rule left out
     - 19,401
     - 3,831.3
     - -66.1 / -3,198.5
     - 3,670
     - 858
     - not run
   * - Clock gates inferred (``ICGx1``)
     - 18,827
     - 3,788.2
     - -38.2 / -2,808.8
     - 3,580
     - 656
     - no answer (exit 2) after 13.4 min

Without the same-polarity rule the netlist is the same, byte for byte,
because the register policy already keeps every register in its own
polarity. No option of synthesis takes the inverters into the logic behind
them while the registers keep their names and polarity. The pin price gave
more of them. Allowing the weak sizes of the inverting gates removed 398 of
them and 5.4% of the area, but added 350 cells and lost 12.7 ps of worst
slack, and the layout bars those sizes.

The inferred clock gates tie their test enable low, so the flops behind them
would stop shifting in scan mode, and the proof found no relation between the
registers without a named reset. The top with the same change came to 25,546
cells against 29,692 (761 gates for 4,341 register bits, WNS -56.6 ps against
-54.0 ps, 48 s and 33 s of synthesis, 4,416 inverters after QN against
5,091). It was not proved.

None of these changes was taken.
