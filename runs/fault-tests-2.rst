fault-tests-2
=============

A fault of the top's register port after release 1.3.1, with a test that
fails on the RTL before the mend (commit 2ff28f1) and passes on the RTL
after it (commit d8ccc23). The old ``rtl/top/reg_port.sv`` was copied over
the mended file in a scratch worktree for the failing runs only. Commands::

   make sim SIM_TESTS= SIM_OWN_TESTS=register_reset
   make sim
   make unit

``make sim`` runs each test in Verilator and then in the four-state
simulator.

Answer to an abandoned access
-----------------------------

Since release 1.3.1 a high-half codebook write is answered only once its
word is written, up to an RB time after the core took it. The core side of
the register port stayed busy all that time. A register port reset then
abandoned the request on the register side, and the core side followed the
register side's request toggle while it saw that side down, but kept busy
set. The first request after the reset was therefore not served, and when
the abandoned word was written the core side flipped its acknowledge toggle
and loaded the read data of the codebook write (0). The register side took
that as the answer to its new request: a read returned 0, and a write was
acknowledged without taking effect.

The core side now marks a busy access abandoned when it sees the register
side down. The access stays busy until it is done, and its end neither
flips the toggle nor loads the read data. The next request is then served,
so it waits for the abandoned word as it did on release 1.3. The mend holds
for any access that a register port reset abandons, not only a codebook
write. It adds one flop.

The testbench run ``register_reset`` (verification page, section Runs)
holds ``rst_cfg_n`` low for 21 ``cfg_clk`` cycles while a high-half write
waits for the RB's end, and raises a read or a write and read-back in the
first cycle after the release. On the old RTL, in Verilator, seed 1::

   [32823000] ERROR: TIMEOUT read in the first cycle after the register port reset gives 0x00000000, expected 0x00000800
   [37763000] ERROR: GUARD after a write in the first cycle after the register port reset reads 0x00000040, expected 0x0000012b
   [42703000] ERROR: SCALE read in the first cycle after the register port reset gives 0x00000000, expected 0x00000002
   [47648000] ERROR: TIMEOUT after a write in the first cycle after the register port reset reads 0x00000800, expected 0x00000c03
   [52583000] ERROR: ID read in the first cycle after the register port reset gives 0x00000000, expected 0x42535201
   BENCH FAIL: 5 errors

The four-state run fails with 5 errors too. On the mended RTL both pass.
The acknowledge comes one ``cfg_clk`` cycle later than the wrong one did,
119 to 157 cycles after the request on the old RTL and 120 to 157 on the
new, 975 to 1,213 core cycles after the high half's request (Verilator,
seed 1). Seeds 2 and 3 gave the same verdicts in both simulators on both
RTLs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - RTL before the mend
     - RTL after it
   * - ``register_reset``, both simulators, seeds 1 to 3
     - FAIL (5 errors)
     - PASS
   * - ``make sim``, 13 runs in each simulator
     - not run
     - PASS, 21.8 s for the 13 Verilator runs
   * - ``make unit``, five unit testbenches in both simulators
     - not run
     - PASS

Sign-off's design check then refused the testbench's list of runs at
thirteen (``fail bench/runs: 13 runs (at most 12)``, in a first release
run that was stopped after it). The run ``codebook_and_register_reset``
(commit 03b4dd7) takes ``codebook_reset`` and then ``register_reset`` in one
run, and replaces ``codebook_reset`` in sign-off's list, which stays at
twelve. ``register_reset`` counts ``RB_STARTED`` and the sections from the
state that it starts in, so that it can follow the other test. On the RTL
of 1.3.1 the combined run fails with the same 5 errors in both simulators,
and on the mended RTL it passes (2.6 s in Verilator). ``make sim`` runs
all three, 14 runs in each simulator, and passes.

The run's checks can't see whether the first access is served before or
after the abandoned word is written, since a codebook address reads 0, and
its bound on the acknowledge holds for the old RTL too. Its other limits
are listed on the verification page (section What is not checked).
