Resets from a random start
==========================

The interface specification (Katydidon-ABR interface, section Resets) asks for the resets to be tested from a random start state.
We built the top-level bench with Verilator 5.046 and ``--x-initial unique --x-assign unique``, and took the eleven runs of the sign-off bench from three random starts (``+verilator+rand+reset+2`` with ``+verilator+seed+1``, ``+2`` and ``+3``, and ``+period_ns=9.708``).
A run passes when it exits with 0, its last line is ``BENCH PASS``, and it prints no ``BENCH FAIL``, ``%Error`` or failed assertion.
The RTL did not change.

Before
------

On the bench of commit 3f1d84c, which holds ``rst_n`` low from time zero, built with the flags of ``tb/long_run.sh``, every one of the 33 runs stopped at the first rising edge of ``clk`` on an RTL assertion, one assertion for each seed:

.. code-block:: text

   [6000] %Error: rate_pipeline.sv:533: Assertion failed in katydidon_tb.dut.u_core.u_rate.brm_bound_a: 'assert' failed.
   [6000] %Error: rate_pipeline.sv:542: Assertion failed in katydidon_tb.dut.u_core.u_rate.read_phase_a: 'assert' failed.
   [6000] %Error: wheel_scheduler.sv:1209: Assertion failed in katydidon_tb.dut.u_core.u_wheel.spacing_phase_a: 'assert' failed.

With ``+verilator+noassert`` the same build shows what the logic does.
Seed 1 passed every run, seed 2 failed all eleven and seed 3 failed seven (credit_stall, small_nrm, activation, resets, mbist, errors, bn_clear), for example:

.. code-block:: text

   seed 2 workload      ERROR 13883.3 ns: register 00 reads 04b4, expected 4b41 (mask ffff)
   seed 2 credit_stall  ERROR 25363.3 ns: FRM of circuit 0 word 1: 23b0, expected 7fff
   seed 3 credit_stall  ERROR 118083.3 ns: circuit 0 before the stall: 0 grants in 40 us, ACR gives 40.0
   seed 3 mbist         ERROR 42503.3 ns: circuit 1 granted 463.5 ns early (spacing 501.2 ns, ACR 69d0)
   seed 3 bn_clear      ERROR run bn_clear still going after 3000 us

Cause
-----

A flop with an asynchronous reset is written as ``always_ff @(posedge clk or negedge rst_n)``, so the simulator resets it only on an event: a falling edge of its reset, or a clock edge while the reset is low.
In silicon the reset pin acts on its level.
With ``rst_n`` low from time zero there is no falling edge, so each flop kept its start value until its first clock edge.
Flops behind a clock gate that stayed closed kept it through the whole reset, and the assertions sampled the start values at the first edge of ``clk``.

An edge on ``rst_n`` alone is not enough, because of the reset synchronizers.
We tried ``rst_n`` starting high and falling at 1 ns, before any clock edge.
All 33 runs still stopped at 6 ns on the same three assertions, and with assertions off seed 2 failed six runs and seed 3 seven.
A synchronizer whose output starts low has no falling edge to pass on.
The synchronizers of the soft resets take ``clk_rst_n & ~core_soft_func`` and the like, so a soft reset bit that starts set holds their input low from time zero, and the falling edge of ``rst_n`` does not reach them either.

Fix
---

The bench now applies a power-up reset before each run, and its checks are unchanged:

- ``rst_n`` starts high and ``spi_cs_n`` low, both deasserted, while ``clk`` and ``bclk`` run for 100 ns, so every synchronizer clocks in the high level.
- At 100 ns ``rst_n`` falls and ``spi_cs_n`` rises. ``clk_rst_n``, ``bclk_rst_n`` and the reset of the SPI shift logic fall with them, and the register file's reset clears the soft reset bits.
- ``rst_n`` rises at 300 ns, after the 200 ns minimum of the specification, with both clocks running, and every synchronizer has 100 ns to clock the high level in again.
- The run starts at 400 ns, and its own reset, which is unchanged, now gives every synchronized reset a falling edge.
- RTL assertions are off from time zero and are turned on 1 ns after that second falling edge of ``rst_n``, so they judge the reset state and not the start state.

The bench's own checks wait for ``rst_n_released``, which is set when the run's first reset is released, as before, and which now has an explicit initial value.
The runs start 398 ns later than before, so the absolute figures move by that much: ``bench_traffic_start_ns`` is 6,984,283 against 6.98388e+06 recorded in run 10.
``bench_cycles_per_1000_decisions`` stays at 4000.

Random-start target
-------------------

``make bench-random`` runs ``tb/run.sh --random-start``, which takes the RTL, the bench files and the runs from ``design.json``, builds once and runs every run from seeds 1, 2 and 3, ``THREADS`` runs at a time.
It then applies ``tests/cases/random_start_bad/reset_at_time_zero.patch``, which restores the drive of 3f1d84c, to a copy of the sources, and passes only if every run fails there.
A missing tool, a failed build, a crash or a run over 120 s fails the target (with no ``verilator`` on the path it stops with ``FAIL: verilator not found``).

The largest generated file holds the run selection, one coroutine with every test inlined.
At ``-O1`` that file alone took 384 s to compile, and the whole build with the flags of ``tb/long_run.sh`` took 395 s.
The script compiles that file at ``-O0`` and the rest as usual, which brings the build to 40 to 46 s, and the runs are as fast as before (workload 7 s).
With ``THREADS=4`` the target took 101 s:

.. code-block:: text

   build of katydidon_tb with random initial values: 46 s
   PASS: 33 runs from random starts, seeds 1 2 3
   build of katydidon_tb with random initial values: 40 s
   PASS: every run fails on the copy broken by reset_at_time_zero.patch

Results
-------

.. list-table::
   :header-rows: 1

   * - bench
     - starts
     - runs failing
     - first failure
   * - 3f1d84c, ``rst_n`` low from time zero
     - seeds 1, 2, 3
     - 33 of 33
     - assertion at 6 ns
   * - the same, ``+verilator+noassert``
     - seeds 1, 2, 3
     - 0, 11 and 7 of 11
     - wrong registers, FRMs and grants, watchdog
   * - ``rst_n`` falling at 1 ns
     - seeds 1, 2, 3
     - 33 of 33
     - assertion at 6 ns
   * - the same, ``+verilator+noassert``
     - seeds 1, 2, 3
     - 0, 6 and 7 of 11
     - missing and early grants, watchdog
   * - power-up reset
     - seeds 1, 2, 3
     - 0 of 33
     -
   * - power-up reset
     - seeds 4 to 23
     - 0 of 220
     -
   * - power-up reset
     - zeros and ones (``+verilator+rand+reset+0`` and ``+1``)
     - 0 of 22
     -

On the power-up reset the run credit_stall_long also passed, from zeros and from seed 1, and so did the six MBIST fault runs of ``make long-bench`` through ``tb/long_run.sh``.

Sign-off
--------

``signoff run`` with ``--only design,bench,coverage,mutants -j 4`` on the power-up reset:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 1326 s
   PASS  coverage     3 of 3 items passed, 1331 s
   PASS  mutants      2 of 2 items passed, 1469 s

Coverage is 99.07% of lines (1914 of 1932) and 98.38% of branches (1030 of 1047).
The mutants check caught 27 of 30 over all modules and 19 of 20 in control logic, with the same four survivors as the release run (run 11).
The control survivor is a lost reset, ``u_core.u_regs.command_valid is never reset``.

Open points
-----------

- Verilator 5.032 from the distribution's package is also installed on the build machine. With it the activation run failed on the new bench from seeds 1 to 3, from zeros and from ones, and on the bench of 3f1d84c from zeros (``ERROR 51163.3 ns: circuit 0 has 1 grants, expected 2 by now``). The script uses the first ``verilator`` on the path, which must be 5.046, as for sign-off.
- gatesim was not run on this bench.
- The plain ``tb/run.sh`` runs, without ``--random-start``, were not repeated, nor were the broken copies of ``make long-bench``.
