recover-trial-1
===============

A trial of power recovery by sizing on the routed partition of run
signoff-power-1, without routing the result or running sign-off on it::

   LEVEL=bsr_partition <router> -threads 4 -exit scripts/recover_power_trial.tcl

The script loads the post-route database at SS, TT and FF with the
extracted wires of the final layout, and runs
``repair_timing -recover_power 100 -setup_margin 20``, which downsizes cells
and moves them to higher threshold voltages where setup keeps 20 ps.

.. list-table:: Partition, the timer's own activity at TT
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells changed
     -
     - 1,836
   * - Worst setup slack, this session
     - +41.75 ps
     - +20.19 ps
   * - Worst hold slack, this session
     - -20.04 ps
     - -20.04 ps
   * - Logic power, internal, switching and leakage
     - 33.9 mW
     - 33.0 mW
   * - Standard-cell leakage of the logic
     - 10.7 uW
     - 5.4 uW
   * - Total
     - 52.9 mW
     - 52.0 mW (-1.7%)

The power figures use the timer's default activity, not the workload, and
so stand far above sign-off's 18.1 mW. In the workload the partition's
logic outside registers, clock tree and SRAMs draws 1.17 mW and its
standard cells leak 0.017 mW (signoff-power-1), so the same share would save
about 0.02 mW a partition, while half of the setup margin goes. The stage
was not added to the flow. The session's hold figure differs from
sign-off's (+0.6 ps) and was not traced, since the trial changes no hold
path.
