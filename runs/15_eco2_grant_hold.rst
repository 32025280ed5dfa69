ECO 2: grant outputs held between grants
========================================

ECO 2 makes ``grant_vc``, ``grant_frm`` and ``grant_parity`` hold the last grant while ``grant_valid`` is low, as a metal-only change on the routed database of release 1.1 (commit 2987128).
No cell is added, removed, moved or resized, so the base layers of release 1.1 stay as they are.
The change lives in ``eco/``: ``eco/eco2_rtl.patch`` (the grant port's clock gate enable), ``eco/eco2_bench.patch`` (the hold check and its cases), ``eco/scripts/eco2_layout.tcl`` and the checks below.
``Makefile.eco2`` applies both ECOs' patches to a copy in ``build/eco2/src`` and builds the database in ``build/eco2/flow``.
The figures come from the development build of commit eafa9ed.

The edit
--------

In the RTL the output registers already load on ``pop``, under the clock gate ``u_output_gate`` whose enable is ``pop | grant_valid``.
With the enable on ``pop`` alone they hold between grants, and the reset of the grant link (``bclk_rst_n``) still clears them.
The routed netlist offers this edit directly: ``pop`` is the net on the D pin of ``grant_valid``, and the enable is a separate net driven by one gate.
``eco/scripts/eco2_layout.tcl`` finds both by query (the clock gate and the ``grant_valid`` register by name and master, the nets from their pins), checks that the enable's driver reads ``grant_valid``, and moves the clock gate's GATE pin (``reports/eco2_edit.txt``):

.. code-block:: text

   clock gate        u_core.u_grant.u_output_gate.u_cell (sg13g2_slgcp_1)
   grant_valid flop  u_core.u_grant.grant_valid$_DFF_PN0_ (sg13g2_sdfrbpq_1), Q net grant_valid_core
   old enable net    u_core.u_grant.u_output_gate.enable, driven by _31415_ (sg13g2_nand2b_1) with inputs B=net383 A_N=grant_valid_core
   new enable net    _15474_, driven by _18692_ (sg13g2_nor2b_1)

   after the edit
     u_core.u_grant.u_output_gate.enable: _31415_/Y
     _15474_: _18692_/Y, _18694_/B, _18706_/A, _25079_/B, _25081_/A, _31455_/B1, u_core.u_grant.grant_valid$_DFF_PN0_/D, u_core.u_grant.u_output_gate.u_cell/GATE

``net383`` is ``pop`` inverted and buffered, so the NAND formed ``grant_valid | pop``.
It stays in place with its output unloaded.
The RTL patch changes only the enable, and keeps the branch that loads zero, which the gate no longer reaches in functional mode, so that the resynthesized netlist has the same gates as the routed one and ``equiv`` can match them.

Layout stage
------------

On release 1.1's final database the stage starts the incremental global route, moves the pin, destroys the wires of both nets, routes them (``global_route -end_incremental -verbose``), runs the detailed router (0 violations) and the antenna check (0 violations; a diode would be a base-layer change, so a violation stops the stage), and writes the database.
It took 112 s on 8 threads.
The incremental route now prints its own congestion table, and ECO 1's stage prints it too since ``-verbose`` was added there (its database is unchanged byte for byte):

.. code-block:: text

   ECO 2   Total          2270972            12            0.00%             0 /  0 /  0
   ECO 1   Total          2279308          2616            0.11%             0 /  0 /  0

The table's demand counts only the nets that the incremental route rerouted, so the overflow (0 for both ECOs) says that those nets found room, not that the whole design has none.

The release's final stage then runs in the copy on the ECO's database.
The GDS stage streams the DEF and adds the seal ring as for the releases, copies the Activ and GatPoly fill from release 1.1's GDS (``flow/scripts/gds_fill.py`` with a third argument) instead of drawing it, and fills the metals again around the new wires.
Release 1.0's and 1.1's GDS stages call the script with two arguments, which draws the fill as before; the release run of run 16 rebuilt both from an empty build folder with it, and both passed drc again.

``runs/15_route.png`` shows the whole layout, and ``runs/15_eco_area.png`` the edit's area with its four cells marked in red: the clock gate (top right), the NOR that drives ``pop`` (left), and below them the ``grant_valid`` register and the NAND left unloaded.

What changed
------------

``make eco2-routes`` compares the routed DEF with release 1.1's, net by net (``eco/scripts/def_route_diff.py``; it fails on release 1.1 against 1.0, where 405 nets differ):

.. code-block:: text

   nets in the layout before 28792, after 28792, routing changed 2

   _15474_
     Metal2                    45.96 ->      43.08
     Metal3                    25.86 ->      48.30
   u_core.u_grant.u_output_gate.enable
     Metal2                    37.50 ->       0.00
     Metal3                    15.84 ->       0.00

   change by layer (um, vias as counts)
     Metal2                   -40.38
     Metal3                    +6.60
     Via1_XY (vias)            -1.00
     Via1_YY (vias)            -1.00
     Via2_YX (vias)            +1.00

No other net moved, the clock trunks included.

``make eco2-base-layers`` XORs release 1.2's GDS against release 1.1's on every layer below Metal1 that either file holds (``eco/scripts/gds_base_xor.py``): 20 layers, the Activ and GatPoly fill and Cont among them, with every Metal, Via and TopMetal layer, Passiv and the pad opening left out.

.. code-block:: text

   Activ.drawing               1/0   polygons    8253390    8253390         0          0.000
   Activ.filler                1/22  polygons      47996      47996         0          0.000
   GatPoly.drawing             5/0   polygons    5778712    5778712         0          0.000
   GatPoly.filler              5/22  polygons      47996      47996         0          0.000
   Cont.drawing                6/0   polygons   19295070   19295070         0          0.000
   ...
   PASS all 20 layers below Metal1 are identical

The same check fails on release 1.1's GDS with one scan flop moved by one site (``tests/cases/gds_cell_moved``: Activ, GatPoly, Cont, pSD and NWell differ under that cell), and on release 1.0 against 1.1 (ECO 1's 123 cells).
The XOR compares merged shapes, so a move hidden under a larger shape of the same layer would not show; the die boundary on prBoundary hides every cell outline, and Activ, GatPoly and Cont are the layers that catch a moved cell.

Sign-off
--------

The whole ``signoff run signoff/katydidon_eco2.toml --record`` in the copy ended SIGNOFF OPEN with 28 checks passing and only ``routing:top_layer`` open, its own 'tool:' row (``katydidon_eco2:routing:top_layer``); lock, rebuilt, levels and faults are not applicable, and record wrote its 16 figures (``runs/15_reports/signoff_eco2_run.txt``):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 1328 s
   PASS  slack        63 of 63 items passed, 1973 s
   OPEN  routing      5 of 6 items passed, 2014 s
   PASS  bench        17 of 17 items passed, 2646 s
   PASS  coverage     3 of 3 items passed, 2821 s
   PASS  rtl          6 of 6 items passed, 2990 s
   PASS  power        5 of 5 items passed, 3056 s
   PASS  lvs          27 of 27 items passed, 3137 s
   PASS  mutants      2 of 2 items passed, 3206 s
   PASS  drc          3 of 3 items passed, 3747 s
   PASS  gatesim      24 of 24 items passed, 4145 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN katydidon_eco2 (not signed off): 28 passed; open: routing; not applicable: lock, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 14)
     - ECO 2
     - goal
   * - cells added, removed, moved, resized
     - 123, 0, 0, 0 (against release 1.0)
     - 0, 0, 0, 0
     - 0 each
   * - nets rerouted (``frozen``)
     - 398
     - 2
     -
   * - frozen keeps
     - outline, pins, pin_order, ports, placement, clock_tree
     - base_layers, outline, pins, pin_order, ports, clock_tree
     -
   * - setup, hold slack (ns)
     - +0.0485, +0.0465
     - +0.0485, +0.0465
     - 0 or more
   * - power over the workload window
     - 55.30 mW
     - 50.47 mW
     - at most 50.60 mW
   * - static IR drop
     - 0.216%
     - 0.216% (2.59 mV)
     - 3%
   * - wire length, vias
     - 2,148,429 um, 218,422
     - 2,148,395 um, 218,421
     -
   * - lines, branches covered
     - 99.07%, 98.38%
     - 98.86%, 98.29%
     - 90%
   * - mutants caught (all, control)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 85%, 70%
   * - gatesim
     - 24 of 24
     - 24 of 24
     -

Line and branch coverage fell by about 0.2 points, since the branch of the output registers that loads zero is no longer reached in functional mode.
The surviving mutants are release 1.1's (a BIST stage flop's clock stuck, a one-cycle MEN hold, an inverted clear request in the scheduler, a command flop without reset).
``make eco2-final-checks`` passes on ECO 2's database: floorplan, routing layers, capture distance (every DOUT within 75 um), chains (seven of 483, chain 4 of 495), the scan shift simulation on the final netlist, the four-state check on the patched RTL, MBIST PASS on all six macros in 4 of 4 gatesim runs, the base-layer XOR, the routing comparison and the slack comparison.

Timing against release 1.1
--------------------------

``make eco2-timing-compare`` times every endpoint of both layouts in each mode with their own extracted parasitics:

.. code-block:: text

   mode   corner check   release WNS   ECO WNS  endpoints   new  worse  worst of those
   func   fast   hold          0.055     0.055      12047     0      1           0.305
   func   fast   setup         4.659     4.659      12145     0      0               -
   func   slow   hold          0.100     0.100      12047     0      1           0.814
   func   slow   setup         0.111     0.111      12145     0     17          16.091
   shift  fast   hold          0.047     0.047      16106     0      1           0.305
   shift  slow   setup         0.960     0.960      16106     0     17          36.091

Every worst slack is that of release 1.1.
The endpoints that lost more than 20 ps are all in the grant port's bclk logic:

- The clock gate's GATE pin loses hold slack (0.340 to 0.305 ns at the fast corner, 0.931 to 0.814 at the slow), since ``pop`` now reaches it directly instead of through the inverter, two buffers and the NAND.
- The 17 registers fed from ``pop`` (the grant credit counter, the FIFO's read pointers, ``rd_empty`` and ``grant_valid``) lose 22 to 28 ps of setup, since ``pop`` drives one more pin over 22 um more of Metal3; each keeps at least 16.09 ns of its 20 ns bclk period.

Power
-----

The prediction was made before the layout change, from release 1.1's workload over the traffic window (6.98 to 9.96 ms).
``eco/scripts/grant_probe.sv`` is bound into the chip in the bench and writes the grant outputs once per bclk cycle, and ``eco/scripts/grant_power.py`` counts their transitions as driven and as the hold rule would drive them from the same grant sequence.
The window holds 51,992 grants, of which 2,704 follow another back to back:

.. code-block:: text

   output          simulated  hold_rule    removed
   grant_vc[0]         38974      20712      18262
   ...
   grant_frm            4232       2160       2072
   grant_parity        60824      20839      39985
   total              449598     218867     230731

The energy of one transition on a grant pad is the switching energy of the 10 pF load at the pad's own supply, 0.5 x 10 pF x (3.3 V)^2 = 54.45 pJ (OpenSTA takes the voltage of the pin's related power pin, iovdd, and the pad pin has no capacitance of its own in Liberty), plus the internal energy of ``sg13g2_IOPadOut16mA`` from its Liberty tables at 10 pF and the c2p slews of the sign-off power run (``eco/scripts/grant_slews.tcl``), 7.36 to 7.40 pJ on iovdd and 0.02 to 0.04 pJ on vdd.
That gives 61.83 to 61.89 pJ per transition, equal to 0.0001 pJ to what release 1.1's sign-off power run charged each pad per transition, and its transition counts equal the sign-off activity to the rounding of its densities.
230,731 transitions fewer at about 61.84 pJ each, over 2.975 ms, save 4.797 mW: the twelve pads go from 9.347 to 4.550 mW, and the chip from 55.296 to 50.499 mW.
The goal of ``signoff/katydidon_eco2.toml`` is that prediction with 0.1 mW of margin, 50.60 mW, for the core-side activity that the count leaves out.

Measured by ECO 2's sign-off run, on the workload of release 1.2's bench:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - predicted
     - ECO 2
   * - transitions on the 12 grant outputs
     - 449,598
     - 218,867
     - 218,867 (simulated on the patched RTL, and in the sign-off activity)
   * - power of the 12 grant pads
     - 9.347 mW
     - 4.550 mW
     - 4.550 mW
   * - chip power
     - 55.296 mW
     - 50.499 mW
     - 50.471 mW
   * - switching, internal, clock trees
     - 35.02, 20.26, 10.80 mW
     -
     - 30.79, 19.67, 10.79 mW

The pads came out as predicted.
The chip draws 0.029 mW less than predicted, in the core: the output registers' gated clock now runs on grants only (51,992 pulses in the window instead of 101,280), which the count of pad transitions leaves out.
Summed by cell kind from the runs' ``power/instances.tsv``, release 1.1 and 1.2 draw 19.35 and 19.32 mW in standard cells, 5.36 mW in the SRAMs, 16.39 mW in the input pads and 14.19 and 9.40 mW in the output pads.
The 30.6 mW that earlier notes gave for the output pads of release 1.0 was the input and output pads together.
``make eco2-grant-power`` repeats both counts (``runs/15_reports/grant_counts_*.txt``).

Bench
-----

``eco/eco2_bench.patch`` replaces the check that the outputs are zero without ``grant_valid`` with the hold rule, and adds the cases to the ``resets`` run, so the bench keeps its twelve runs.
The bench learns of a link reset only from its own drive (``rst_n`` falling, or the SPI write that sets a soft reset bit); for the 200 ns that it already allows a written reset to act, the outputs may show the last grant or zero, and afterwards they must be zero until the first grant.
Counts from the ``resets`` run (the run fails if any case is missing):

.. list-table::
   :header-rows: 1

   * - case
     - count
   * - gap of one bclk cycle between grants
     - 167
   * - gap of 2 to 9 cycles (10 or more)
     - 3,197 (563)
   * - back-to-back grants to one circuit
     - 17
   * - consecutive grants to one circuit with a gap (same outputs)
     - 3,702 (2,794)
   * - rst_n, core soft reset, port soft reset between grants, outputs zero after it
     - 10, 6, 5
   * - first grant after each of them
     - 10, 6, 5

On release 1.1's RTL with this bench, 11 of the 12 runs fail, the first at ``grant outputs changed without grant_valid: vc 0 frm 0 parity 0, the last grant was vc 0 frm 1 parity 0``; ``spi_timing`` makes no grant.
The patch also adds to ``lag_irq`` the two cases that release 1.1's bench listed as missing, as far as the design allows:

- WHEEL_LAG cannot reach its saturation at 0x3FF: the wheel time holds while it is 256 ticks ahead of the pointer (design plan, section Scheduler).
  320 circuits at one cell per tick drive it to that ceiling: WHEEL_LAG and WHEEL_LAG_MAX read 256, a LAG_LIMIT of 255 sets IRQ_STATUS[4] and one of 256 does not.
  The interface specification now states the ceiling.
- With the lag held above the limit, IRQ_STATUS[4] is cleared 48 times at write phases stepped by 1.3 ns across a bclk period, and ``irq`` must stay high on every bclk cycle, so a bit that dropped for one clk cycle after a clear would be seen.

The bench's simulated time went from 16.1 to 17.2 s (``lag_irq`` 0.98 to 2.40 s).
Every run also passes from three random starts.
The bench patch was written from the interface specification by a different author than the RTL patch.
The reference model gives grants as a sequence of decisions and does not model the port's pin levels, so it has no change.

Not done
--------

- The overflow of the incremental global route counts only the rerouted nets' demand, so it shows that those nets found room; the final summary, which reads the release's global route log, still says unknown for both ECOs.
- The bench allows a written soft reset 200 ns to reach the grant outputs, its existing settle time for the port outputs; the specification bounds only the SPI write.
- The prediction leaves out the core's own saving (the output clock and its buffers); it was not predicted separately.
- The Liberty derivation of the energy per transition needs the c2p slews that ``eco/scripts/grant_slews.tcl`` reads from a sign-off power run, so it can be repeated only where that run's folder exists.
