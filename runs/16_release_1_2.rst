Release 1.2
===========

Release 1.2 is commit 2a96dc8: release 1.1 with ECO 2, the grant outputs held between grants (run 15).
A clean clone of that commit, with an empty build folder, an empty HOME and the lock folder beside it, ran ``make signoff`` and then ``make views`` once, end to end.
``make signoff`` rebuilt release 1.0 from its frozen RTL and scripts, made ECO 1 on its routed database and ECO 2 on ECO 1's, and signed off all three.
The verdict lines are in ``runs/16_reports/``.

Wall time
---------

Times are taken from the files' and logs' timestamps.
A CI run of the same commit shared the machine until 13:23, during the layout stages.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - release 1.0: synthesis to GDS (synthesis 28 s, clock trees 2.1 min, global route 4.1 min, detailed route 7.6 min, ECO rounds 16.9 min, final views and GDS 2.9 min)
     - 34 min
   * - ECO 1: patched copy, synthesis, netlist patch, layout stage, final views and GDS
     - 10.0 min
   * - ECO 2: patched copy, synthesis, layout stage (116 s), final views and GDS
     - 5.0 min
   * - whole ``signoff run`` of release 1.0, ECO 1 and ECO 2, side by side at ``-j 5``
     - 48.6 min (release 1.0), 86.7 min (ECO 1), 106.8 min (ECO 2)
   * - ``make long-bench``, beside them
     - 28.2 min
   * - ``make eco2-final-checks``
     - 6 min
   * - ``make views``
     - 1.7 min
   * - all
     - 163 min (``make signoff`` 9,703 s, ``make views`` 101 s)

Verdicts
--------

Release 1.2 (ECO 2), from its patched copy:

::

    PASS  frozen       6 of 6 items passed, 129 s
    PASS  equiv        6 of 6 items passed, 1652 s
    OPEN  routing      5 of 6 items passed, 5117 s
    PASS  bench        17 of 17 items passed, 5449 s
    PASS  lvs          27 of 27 items passed, 5862 s
    PASS  power        5 of 5 items passed, 5874 s
    PASS  gatesim      24 of 24 items passed, 5907 s
    PASS  drc          3 of 3 items passed, 6399 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN katydidon_eco2 (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, levels, faults

Release 1.1 (ECO 1), from its patched copy:

::

    PASS  equiv        6 of 6 items passed, 96 s
    PASS  frozen       7 of 7 items passed, 133 s
    PASS  lvs          27 of 27 items passed, 1687 s
    OPEN  routing      5 of 6 items passed, 4317 s
    PASS  bench        17 of 17 items passed, 4800 s
    PASS  gatesim      24 of 24 items passed, 4998 s
    PASS  drc          3 of 3 items passed, 5106 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN katydidon_eco1 (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, levels, faults

Release 1.0:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          27 of 27 items passed, 978 s
    OPEN  routing      5 of 6 items passed, 1128 s
    PASS  bench        16 of 16 items passed, 2420 s
    PASS  power        5 of 5 items passed, 2654 s
    PASS  drc          3 of 3 items passed, 2917 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN katydidon (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Release 1.0's run compared the lock folder beside the clone and passed it; the patched copies have no lock folder beside them (lock not applicable there).
The record checks of releases 1.0 and 1.1 found all 18 of their figures within 2% of ``runs/signoff.csv``, so both releases still give their recorded figures; ECO 2's record check found all 18 of its figures as recorded in run 15 (power 50.471 mW, setup +0.0485 ns, hold +0.0465 ns), and its goals (no cell added, removed, moved or resized; power at most 50.60 mW) pass.
Every other check of the three runs passes: design, size, structure, crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, bench, coverage, mutants, gatesim, equiv, rtl, drc and lvs, and frozen for both ECOs (base layers included for ECO 2).
The ``top_layer`` item is the 'tool:' row of each configuration in ``signoff/pending``.

Our checks
----------

``make eco2-final-checks`` passed on ECO 2's layout: floorplan (utilization 52.6%, macros at their planned positions, keep-out), routing layers and keep-out routing, capture distance (every DOUT pin within 75 um), the scan report (chain 4 of 495, the others 483), the scan shift simulation on the final netlist, the four-state check on the patched RTL, MBIST PASS per macro in the four gatesim mbist runs of ECO 2's sign-off run (``runs/16_reports/macro_table_eco2.rst``), the base-layer XOR against release 1.1's GDS (20 layers identical) with its moved-cell bad case failing, the routing comparison (2 nets changed) with its bad case failing, and the endpoint comparison with release 1.1, equal to run 15's.

``make long-bench`` passed beside the sign-off runs: the 12 ms credit stall and the six MBIST fault runs, each also failing on its broken copy.

``make views`` wrote and read back every view of release 1.2 in ``build/eco2/views`` (``runs/16_reports/views_manifest_eco2.txt``), tied to commit 2a96dc8, to ECO 2's final database and to its whole sign-off run.

Release 1.2's final DEF is byte for byte that of the development build of run 15, and release 1.0's and 1.1's final DEFs are those of run 14. The GDS files differ in bytes between builds, since a GDS carries its write date; the base-layer XOR above compares their shapes.

Not run
-------

- Release 1.0's and 1.1's views (``make layout-views``, ``make eco-views``) were not written in this run; ``make views`` writes release 1.2's.
- ``make final-checks`` and ``make eco-final-checks`` (our checks on releases 1.0 and 1.1) are no longer part of ``make signoff``; they passed on the same databases in run 14.
- ``make eco2-grant-power`` is not part of ``make signoff``; its counts come from the development build (run 15).
- CI was not measured on an otherwise idle machine. It passed on clean clones of 2a96dc8 twice: in 2,983 s beside this release run's layout stages, and in 2,957 s beside its last hour, of which ECO 2's sign-off step (design, bench, coverage, mutants) took 2,726 s.
