fault-tests-1
=============

Two faults of the top's RTL after release 1.3, each with a test that fails
on the RTL before its mend (commit 506553c) and passes on the RTL after it
(commits 58944ca and a03e1ef). The old RTL was copied over the mended file
in a scratch tree for the failing runs only. Commands, in a worktree of the
branch that added the tests::

   make unit-two-state unit-four-state UNIT_BENCHES=beam_sum_scale_tb
   make sim
   make unit
   signoff run signoff/bsr_top.toml --only design,bench

SCALE write while partial sums are summed
-----------------------------------------

The beam summation added the rounding constant of one sample of ``SCALE``
and shifted by the next, so the value between the two stages at a write
took the constant of the old scale and the shift of the new one. The unit
testbench ``beam_sum_scale_tb`` writes ``SCALE`` at every cycle across
streams of twelve values, for 16 pairs of scales, and every value must be
that of the old scale or of the new one, old ahead of new. On the old RTL::

   ERROR scale 11 -> 9, dense random stream, write at 3, value 0 (sum 1100, -1): got 4, 1, old scale gives 1, 0, new scale gives 2, 0, the old scale's constant with the new shift
   ERROR scale 15 -> 0, dense random stream, write at 3, value 0 (sum -1, 10255): got 16383, 26639, old scale gives 0, 0, new scale gives -1, 10255, the old scale's constant with the new shift
   FAIL beam_sum_scale_tb: 209 errors in 1020 streams, 10106 values tell the scales apart    (two-state)
   FAIL beam_sum_scale_tb: 254 errors in 1027 streams, 11013 values tell the scales apart    (four-state)

On the mended RTL::

   PASS beam_sum_scale_tb: 16 pairs, 1020 streams, 12240 values    (two-state)
   PASS beam_sum_scale_tb: 16 pairs, 1027 streams, 12324 values    (four-state)

Codebook write lost by a core reset
-----------------------------------

The core registers answered a high-half codebook write at once while the
write waited for the running RB's end, and a core reset before then
cleared the waiting write. The testbench run ``codebook_reset`` writes a
word while an RB runs, resets the core from 0 to 700 cycles after the high
half's request, and checks the RBs after the reset against the model with
the new word. On the old RTL, in Verilator::

   [32317000] core reset asserted, the high half acknowledged 37 cycles after its request
   [34919000] ERROR: RB entry 1 (rb 4, ts 0x3a5c0000aa60, after a core reset, word 3 of partition 1 rewritten) beat 2 is 0x1360b13a20f9de06, expected 0x2f3891fae178e306
   BENCH FAIL: 20 errors, stopping

The four-state run fails the same way. On the mended RTL both pass, and the
high half is answered after the reset, 525, 150, 725 and 475 cycles after
its request in the four cases (Verilator).

The mend changed what the top control's unit testbench expected of a
high-half write while the window is shut: it had expected an answer at
once. Its step now expects no answer until the word is issued, and fails on
the old RTL with ``high half answered only after its word was issued``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - RTL before the mends
     - RTL after them
   * - ``beam_sum_scale_tb``, both simulators
     - FAIL (209 and 254 errors)
     - PASS
   * - ``codebook_reset``, both simulators
     - FAIL (20 errors)
     - PASS
   * - ``top_control_tb``, new codebook step
     - FAIL
     - PASS
   * - ``make sim``, 12 runs in both simulators
     - not run
     - PASS, 21.1 to 27.1 s for the 12 Verilator runs
   * - sign-off ``design`` and ``bench``
     - not run
     - 14 of 14 and 20 of 20 items, 26.0 s of simulation, ``bench_rb_cycles``
       1,344

Not checked here: a failing run of ``codebook_reset`` loses the word in
one case and every later section then fails too, so the cases can't be
told apart on the old RTL; and the unit testbench does not pin the exact
cycle of the switch, which the interface page does not give. Seeds other
than 1 were tried on a draft of ``codebook_reset`` only.
