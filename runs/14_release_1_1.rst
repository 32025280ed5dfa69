Release 1.1
===========

Release 1.1 is commit 2987128: release 1.0 with ECO 1, the wheel lag interrupt (run 13).
A clean clone of that commit, with an empty build folder, an empty HOME and the lock folder beside it, ran ``make signoff`` and then ``make views`` once, end to end.
``make signoff`` rebuilt release 1.0 from its frozen RTL and scripts, made ECO 1 on its routed database, and signed off both.
The verdict lines are in ``runs/14_reports/``.

Wall time
---------

Times are taken from the logs' timestamps.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - release 1.0: synthesis
     - 17 s
   * - release 1.0: floorplan to clock trees
     - 1.8 min
   * - release 1.0: global route with repair and antennas
     - 3.7 min
   * - release 1.0: detailed route
     - 6.2 min
   * - release 1.0: ECO rounds (func, shift, last func)
     - 15.9 min
   * - release 1.0: final views, reports and GDS
     - 2.5 min
   * - ECO 1: patched copy, synthesis, netlist patch, layout stage, final views and GDS
     - 9.0 min (layout stage 6.0 min)
   * - whole ``signoff run`` of release 1.0 and of ECO 1, side by side at ``-j 6``
     - 44.3 min (release 1.0) and 71.2 min (ECO 1)
   * - ``make long-bench``, beside them
     - 27.4 min
   * - ``make final-checks`` and ``make eco-final-checks``
     - 3.2 min
   * - ``make views``
     - 1.5 min
   * - all
     - 115 min (``make signoff`` 6,820 s, ``make views`` 87 s)

Verdicts
--------

Release 1.1 (ECO 1), from its patched copy:

::

    PASS  frozen       7 of 7 items passed, 90 s
    PASS  lvs          27 of 27 items passed, 1270 s
    OPEN  routing      5 of 6 items passed, 2016 s
    PASS  equiv        6 of 6 items passed, 2784 s
    PASS  bench        17 of 17 items passed, 3018 s
    PASS  drc          3 of 3 items passed, 3543 s
    PASS  gatesim      24 of 24 items passed, 3571 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN katydidon_eco1 (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, levels, faults


Release 1.0:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          27 of 27 items passed, 938 s
    OPEN  routing      5 of 6 items passed, 1812 s
    PASS  drc          3 of 3 items passed, 2654 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN katydidon (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults


Release 1.0's run compared the lock folder beside the clone and passed it, and its record check found all 18 figures within 2% of ``runs/signoff.csv``.
ECO 1's run, from its patched copy, has no lock folder beside it (lock not applicable there); its record check found all 18 of its figures as recorded in run 13.
Every other check of both runs passes: design, size, structure, crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, coverage, mutants and rtl, and for ECO 1 frozen with its goals (``cells_moved`` 0, ``cells_added`` 123 of at most 288).

Both layouts are byte for byte those of run 13: the release 1.0 DEF equals release 1.0's of runs 10 and 11, and the ECO's final DEF equals that of the development build of run 13, so their figures are the same.

Our checks
----------

``make final-checks`` passed on release 1.0's layout and ``make eco-final-checks`` on the ECO's: floorplan (utilization 52.6%, macros at their planned positions, keep-out), routing layers and keep-out routing, capture distance (every DOUT pin within 75 um), the scan report (the ECO's chain 4 of 495, the others 483), the scan shift simulation on each final netlist, the four-state check (on the patched RTL for the ECO), and MBIST PASS per macro in the four gatesim mbist runs of each sign-off run (``runs/14_reports/macro_table_eco1.rst``, ``runs/14_reports/macro_table_release_1_0.rst``).
For the ECO they also gave the new clock sinks (worst slew 0.046 ns at slow, 0.021 ns at fast, within the register file subtree's latency range) and the endpoint comparison with release 1.0, equal to run 13's (every mode's worst slack unchanged; the 388 func setup endpoints that fell by more than 20 ps keep 4.312 ns or more).

``make long-bench`` passed beside the sign-off runs: the 12 ms credit stall and the six MBIST fault runs, each also failing on its broken copy.

``make views`` wrote and read back every view of release 1.1 in ``build/eco/views`` (``runs/14_reports/views_manifest_eco1.txt``), tied to commit 2987128, to the ECO's final database (sha256 6e6afd68..., the same as run 13's) and to ECO 1's whole sign-off run, which judged that database and GDS.

An earlier attempt
------------------

A first clone, of commit 061b790, was fast-forwarded to 2987128 while its ``make signoff`` built the release 1.0 layout, to take the ECO's recorded figures and two fixes.
It stopped at the ECO's copy:

.. code-block:: text

   stamp: missing input signoff/katydidon_design.toml
   make: *** [Makefile.eco:29: build/eco/source.sha256] Error 1

``Makefile.eco`` lists the files to copy when make starts, and the fast-forward had removed one of them.
That attempt was dropped, and the run above started from a fresh clone of 2987128 with an empty build folder.

Not run
-------

- Release 1.0's views (``make layout-views``) were not written in this run; ``make views`` writes release 1.1's.
- CI passed on a clean clone of 2987128 in 34 minutes, on a machine that was running this release run beside it; the bench builds of the two configurations take most of it.
