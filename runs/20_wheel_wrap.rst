The wheel time over its whole range
===================================

The wheel time, the service pointer and the arrival times wrap after 2^19 ticks (20.36 ms at 103 MHz).
Every sign-off bench run ends within a few milliseconds, and the 12 ms credit stall holds the wheel time, so no test ran the wheel with circuits on it past 2^18 ticks.
A fault in the pointer's upper bits therefore passed CI: with ``revolution_next`` taken from ``pointer[17:10]``, a move into the next revolution while pointer bit 18 is set puts the pointer 2^18 ticks behind the wheel time.
At the pins this shows as WHEEL_LAG_MAX at 1,023, IRQ_STATUS[4] and ``irq`` with LAG_LIMIT at 256, and circuits that are no longer granted, since the circuit decided in that frame is pushed onto a far list that the mover has already drained.

The test
--------

``tests/wheel_wrap`` is a testbench of its own that drives the chip at its pins.
It keeps 21 circuits on the wheel, with spacings from 4.4 ticks to the cap, and runs until six revolutions after 2^19 ticks.
It fails when WHEEL_LAG_MAX or WHEEL_LAG reads above 256, when ``irq`` rises or IRQ_STATUS[4] is set with LAG_LIMIT at 256, when a grant comes before its arrival or later than the lag allows, when a circuit stops, or when the run does not reach both boundaries with moves into the next revolution while pointer bit 18 is set.
Its README gives the checks, their tolerances and their gaps.
CI runs it on ECO 3's RTL and on the bad case (``tests/cases/wheel_wrap_bad/revolution_next_narrow.patch``) in ``make eco3-ci``, and on the grade's RTL at 9.090 ns and 880,000,000 units/s in ``make g110-ci``.

Results
-------

Verilator 5.046, build at four jobs, run on one thread.

.. list-table::
   :header-rows: 1

   * - RTL
     - result
     - largest WHEEL_LAG_MAX (ticks)
     - moves into the next revolution with bit 18 set (of all)
     - errors
   * - ECO 3 (release 1.4, 103 MHz)
     - pass, run 24.1 s
     - 4
     - 108 (216)
     - 0
   * - 110 MHz grade
     - pass, run 26.8 s
     - 3
     - 106 (215)
     - 0
   * - release 1.0, lag interrupt checks left out
     - pass, run 16.0 s
     - 3
     - 112 (235)
     - 0
   * - ECO 3 with the bad patch
     - fails
     - 1,023
     - 6 (112)
     - 18 lag, 12 interrupt, 4 stopped, 1 reach
   * - release 1.0 with the bad patch
     - fails
     - 1,023
     - 5 (126)
     - 10 lag, 5 stopped, 1 reach

The first lines of the bad case on ECO 3::

   ERROR 10269502.7 ns irq rises (1) with only IRQ_ENABLE[4] set and LAG_LIMIT at 256
   ERROR 10294145.0 ns WHEEL_LAG_MAX reads 1023 ticks
   ERROR 10301165.0 ns IRQ_STATUS reads 0010: wheel lag above LAG_LIMIT

In the passing runs every circuit was granted on both sides of both boundaries, no grant came earlier than 20 ns inside the 40 ns allowance, and the worst late excess over the rounded spacing was 3.3 ticks.

Neighbouring faults
-------------------

Three more one-line faults in the wheel scheduler's upper bits were run through the testbench on ECO 3's RTL, as probes (their patches are not kept):

.. list-table::
   :header-rows: 1

   * - fault
     - result
   * - ``mover_goal`` from ``pointer[17:9]`` instead of ``pointer[18:9]``
     - fails: the RTL assertion ``mover_ahead_a`` stops the run at 10.190 ms, when the wheel time passes 2^18 ticks
   * - the pointer's own revolution in ``slot_pointer`` from ``pointer[17:10]`` instead of ``pointer[18:10]``
     - fails: ``irq`` rises at 10.190 ms, with WHEEL_LAG_MAX errors after it
   * - WHEEL_LAG's saturation from ``lag[17:10]`` instead of ``lag[18:10]``
     - passes: the two differ only for a lag of 2^18 ticks or more, and the lag never exceeds 256 ticks, so no output can show this fault

Not run
-------

- The testbench counts its reach by names inside the wheel scheduler, so it runs on RTL only, not on a synthesized or final netlist.
- No layout, sign-off or release run was made; the RTL and the layouts of release 1.4 are unchanged, and their figures stay those of run 19.
