Timing, electrical, drc and lvs met
===================================

Layout of commit d5f97a4 (frozen RTL dee9788): the whole flow from the floorplan, with three ECO rounds (func, shift, and a last func round aiming 0.15 ns past zero), then ``signoff`` in six groups side by side and afterwards the whole command with ``--record``.
Report excerpts are in ``runs/07_reports/`` and the picture is ``runs/07_route.png``.

Flow figures
------------

Global route had no overflow, and the router and the three ECOs ended with no marker and no antenna violation (124 diodes).

.. code-block:: text

   round            before: setup ns  hold ns   after: setup ns  hold ns
   5_4 func                   -0.859    0.031             0.004    0.044
   5_5 shift (hold)            0.000   -0.452             0.501    0.052
   5_6 func, 0.15 aim          0.002    0.052             0.051    0.052

28,460 cells are placed without fill (501,849 um² of standard cells), 47.8% of the 2,026.08 um core.

Sign-off groups
---------------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 948 s   (main and density rules; extra rules off, as at a release)
   PASS  drc          3 of 3 items passed, 1712 s  (with the extra rules, run afterwards)
   PASS  lvs          27 of 27 items passed, 1003 s
   PASS  slack        setup +0.034184 ns (func, slow), hold +0.034152 ns (shift, slow), every mode and corner
   PASS  electrical, clocks, corners, parasitics, sdc, constrained, exceptions
   PASS  gatesim      22 of 22 items passed, 764 s
   PASS  antenna, placement, grid, macros, power (25.99 mW), ir (0.065%, 0.78 mV)
   OPEN  routing      5 of 6 items passed: top_layer, the 65 port nets on the TopMetal2 bond pads ('tool:' row)
   PASS  size, structure, equiv, crossings, rtl
   PASS  lock, design, bench, coverage (lines 99.1%, branches 98.4%), mutants (90% and 95%)

The timing group first failed only on its pending rows, which named misses that no longer occur; those rows are gone from ``signoff/pending``.
The macros lead the register tree by 0.685 to 0.880 ns at the slow corner on the extracted layout (``final_clocks_slow.txt``).

Own checks on the final layout (``make final-checks``)
------------------------------------------------------

.. code-block:: text

   floorplan check: PASS   (keep-out, pads, macros, Metal5 top routing layer, TopMetal2 supply spacing)
   routing check: PASS     (28,312 nets, 467,436 wires, patches and vias: none above Metal5, none in a
                            routing blockage; ports above Metal5 only on the 81 bond pads)
   capture distance: PASS  (worst 23.0 um, u_link_ram)
   scan report: PASS       (8 chains of 483, balance 1.000, 10 lockup latches)
   SCAN SHIFT PASS         (every chain on the final netlist)
   four-state: PASS        (no control output unknown in 757 samples)
   MBIST: PASS on all six macros (bench, RTL)

The whole command
-----------------

``signoff run signoff/katydidon.toml -j 12 --record`` then ran every check on the same layout in 19 minutes and ended ``SIGNOFF OPEN``: 28 checks pass, ``routing`` is open on its 'tool:' row, and frozen, rebuilt, levels, faults and record have nothing to judge (the last wrote ``runs/signoff.csv``).
Its verdict lines are in ``runs/07_reports/signoff_run.txt``.

The extra rule set
------------------

The whole run left out the kit's extra DRC rules (``decks.extra_rules = false`` then).
``signoff run --only drc`` with a copy of the configuration that set it to true then ran on the same GDS and passed, with no marker, in 1,712 s; the configuration now runs the extra set.
On run 04's layout, an extra-set run stopped before its end had marked NW.c, NW.d, NW.e, NW.f and 2 LU.a at the macro pin edges.

What remains
------------

``routing:top_layer`` stays open as a 'tool:' row: sign-off counts the chip's ports, which end on the bond pads' TopMetal2, as signal nets above Metal5.
The own routing check stands in for it.
