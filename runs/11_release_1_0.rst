Release 1.0
===========

Release 1.0 is commit 27d27a6.
A clean clone of that commit, with an empty build folder and an empty HOME, ran ``make signoff`` and then ``make views`` once, end to end, in one session.
The verdict lines are in ``runs/11_reports/signoff_run.txt`` and the per-macro table in ``runs/11_reports/macro_table.rst``.

Wall time
---------

Times are taken from the end of each stage's log.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis
     - 18 s
   * - floorplan, macros, rows, scan, power grid, pin-edge flops, placement, chains, repair
     - 48 s
   * - clock trees
     - 41 s
   * - global route with repair and antennas
     - 3.5 min
   * - detailed route
     - 6.3 min
   * - ECO rounds (func, shift, last func)
     - 15.3 min
   * - final views, reports and GDS with seal ring and fill
     - 2.2 min
   * - whole ``signoff run`` (``-j 8``)
     - 33.3 min
   * - ``make final-checks``
     - 0.7 min
   * - ``make long-bench``
     - 26.3 min (four Verilator builds, the 12 ms stall and six MBIST fault runs with their broken copies)
   * - ``make views``
     - 1.5 min
   * - all
     - 91 min (``make signoff`` 5,367 s, ``make views`` 92 s)

Verdict
-------

::

    SIGNOFF OPEN katydidon (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults
    OPEN  routing      5 of 6 items passed
            fail top_layer: 65 nets above Metal5: bclk on TopMetal2 at 1256.000 2556.000 um, ... [open: tool: ...]
    PASS  drc          3 of 3 items passed, 1996 s
    PASS  lvs          27 of 27 items passed
    PASS  slack        63 of 63 items passed
    PASS  record       18 of 18 items passed, 0 s

Every check passes but ``routing``, whose only failing item is the ``top_layer`` row that ``signoff/pending`` holds as a 'tool:' row.
Lock is not applicable in this clone, which has no lock folder beside it; in the project's own checkout it compares and passes.
The record check compared the run's figures with ``runs/signoff.csv`` from run 10 and found all 18 equal within 2%.

The layout is that of run 10: the final DEF of the release build is byte for byte the DEF of run 10, and the flow's final summary is the same.
The figures therefore equal run 10's: setup +0.049 ns, hold +0.047 ns, 28,830 placed cells, 52.6% utilization, 2,661.12 um die, 26.12 mW, IR drop 0.85 mV.
The GDS differs from run 10's first GDS only in the second metal fill pass, and drc passes on it here within the whole run, as it did in the separate run on run 10.

``make final-checks`` passed: floorplan (placed utilization 52.6%, macros at their planned positions, keep-out), routing layers, capture distance (worst 18.8 um), the scan report (eight chains of 483, 10 lockup latches), the scan shift simulation on the final netlist, the four-state check, and MBIST PASS per macro in the four gatesim runs on the final netlist.

``make long-bench`` passed: the 12 ms grant-credit stall ends with no wheel lag and fails on its broken copy, and each of the six MBIST fault runs reads FAIL for exactly its macro through SPI and PASS for the other five, and fails on its broken copy.

``make views`` built and read back every view (``runs/11_reports/views_manifest.txt``): the sign-off GDS, the LEF abstract, the netlist with and without supply ports, sign-off's SPEF and a Liberty model at each corner, and the SDC of each mode with propagated clocks.
The manifest ties them to commit 27d27a6, the final database and the whole sign-off run, which judged that database and GDS.

Differences from the closure runs: none in the layout or its figures.
Run 10's whole run failed drc on two fill-density windows, and its separate drc run on the refilled GDS passed; this run is the first whole run on the refilled GDS, and its drc passes.

Not run: the views' timing models were not checked against a board-level timing run, and the MBIST fault runs ran on RTL only.
