ECO 1: the wheel lag interrupt
==============================

ECO 1 adds LAG_LIMIT (0x16) and bit 4 of IRQ_STATUS and IRQ_ENABLE to release 1.0 (commit 27d27a6), as a functional change on its routed database.
The release's RTL and flow scripts are unchanged, and ``make`` still builds release 1.0 from them.
The change lives in ``eco/``: ``eco/rtl.patch`` for the register file, ``eco/bench.patch`` for the bench (the ``lag_irq`` run and the release 1.0 register checks brought to 1.1), and the scripts of the netlist patch and the layout stage.
``Makefile.eco`` applies the patches to a copy in ``build/eco/src`` and builds the ECO's database in ``build/eco/flow``.
The figures below come from the development build of commit cd4df4a, whose release 1.0 database is byte for byte that of release 1.0.

Netlist patch
-------------

The patched RTL was synthesized with the release's settings (21,334 logic cells, 82 more than the release's 21,252).
ABC maps the whole flat design at once, so the new netlist's gates differ from the release's well outside the register file: comparing cones by structure marked 4,391 register inputs as changed.
``eco/scripts/netlist_eco.py`` therefore compares functions.
It simulates both synthesized netlists on 4,096 random words per register, macro, pad and port output, with slices of several densities of ones, and finds 12 new registers and 11 register inputs whose function changed, which are exactly the ones the RTL change touches:

.. code-block:: text

   registers added: 12   (lag_limit[9:0], irq_status[4], irq_enable[4])
   register inputs changed: 11
     u_core.u_regs.irq$_DFF_PN0_ D: old net OR inverted term
     u_core.u_regs.rd_data[0]$_DFF_PN0_ D: old net OR term
     ...
     u_core.u_regs.rd_data[9]$_DFF_PN0_ D: old net OR inverted term

A gate of the new cone whose function (or its complement) the release already computes is taken from the routed netlist at that gate's output, at the copy in its buffer tree nearest the ECO area.
Where the new function of an input only adds ones to the old one, as for the read data at the new address and the interrupt, the old net is kept and ORed with the cheapest net of the new cone that covers the difference.
Copying the cones whole would have added 298 gates; with the reuse and the OR form the patch has 102 gates and 12 registers.
The simulation only proposes the patch: the sign-off ``equiv`` check proves the final netlist against the resynthesized one, and ``rtl`` against the patched RTL.

Layout stage
------------

``eco/scripts/eco1_layout.tcl`` works on release 1.0's final database with its extracted parasitics:

- The fill cells are removed, the patch's cells and registers are created, and each new cell starts at the mean of the pins it connects to, around the register file's read and interrupt registers at (566.3, 1747.8) um.
- Three nets of the release were at the fanout limit of 8 where the patch needed another load (two decoder nets and a scan enable branch); each hands its three loads nearest the ECO area to a new buffer.
- The legalizer moves only the new cells, since every cell of the release is locked.
- Each new register takes the nearest leaf, with room under the fanout limit, of the register file's clock subtree (``clknet_leaf_*_clk_core_regs``).
- The twelve registers join chain 4 between ``command_data[1]`` and its successor, in nearest-neighbour order, and ``scan_chains.tsv`` is rewritten.
- Two new nets drove more than 8 loads (a write decode of LAG_LIMIT, 20, and the scan enable branch, 15), since the patch looks through the resynthesized netlist's buffers; their loads go to buffers in groups of seven.
- Setup and hold repair may size and buffer the new cells only (``repair_design`` stops with RSZ-3006 on a release net whose loads it may not touch, so it is not used).
- Every net whose pins changed loses its wires, and the incremental global route, the detailed route (0 violations after the 7th iteration), the antenna check (0) and the fill follow.

The release's final and GDS stages then run unchanged in the copy on the ECO's database.
The stage took 6.2 minutes on 8 threads.

``runs/13_route.png`` shows the whole layout, and ``runs/13_eco_area.png`` the ECO's area with its 123 cells marked in red (``flow/scripts/layout_image.py`` with the stage's cell list).
The stage's reports and the verdict lines of both sign-off runs are in ``runs/13_reports/``.

What changed
------------

From the sign-off ``frozen`` check against release 1.0's final database, and our stage's reports:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1
     - goal
   * - cells added
     - 123: 102 patch gates, 12 scan registers (``sg13g2_sdfrbpq_1``), 9 buffers (3 fanout splits of release nets, 6 for new nets)
     - at most 288
   * - cells removed
     - 0 (no gate of the release went dead, since the changed inputs keep their old nets)
     -
   * - cells resized
     - 0
     -
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 398 (``frozen``); our stage destroyed the wires of 192, and the router moved others beside them
     -
   * - clock tree
     - 12 new sinks on 6 leaves of the register file's subtree, listed under ``frozen.except``; no tree buffer added, moved or resized
     -
   * - scan chains
     - chain 4 has 495 flops, the other seven 483 (2.5% apart)
     - within 5%
   * - placed cells, utilization
     - 28,953, 52.6%
     - 52%
   * - wire length
     - 2,148,429 um (release 1.0: 2,138,037 um)
     -

The outline, the pins and their order, the ports, every placed cell of the release and every clock tree buffer are unchanged (``frozen``: outline, pins, pin_order, ports, placement and clock_tree pass).
The ``except`` list of ``signoff/katydidon_eco1.toml`` names only the twelve new registers, as new sinks of the clock tree.
A first list also named the patch's gates, the repair buffers, the diodes and the fill cells; ``frozen`` failed it, since a name that matches no change is an error, and an added cell is no change to the kept placement (it counts under ``cells_added``).
No cell was removed, so none is listed.

New clock sinks
---------------

``make eco-clock-sinks`` reads each new register's clock latency and slew on the extracted layout, one corner a session (``eco/scripts/eco1_clock_sinks.tcl``):

.. code-block:: text

   corner slow: register file subtree, 969 sinks, latency 1.915 to 2.107 ns
   corner fast: register file subtree, 969 sinks, latency 0.798 to 0.898 ns

At the slow corner the new sinks' latencies lie between 1.962 and 1.999 ns, each within 2 ps of the other sinks on its leaf, with a slew of at most 0.046 ns; at the fast corner between 0.831 and 0.848 ns, slew at most 0.021 ns.
The clk tree's figures over all its sinks are unchanged: 1.809 to 2.349 ns at the slow corner, skew 0.540 ns, as in release 1.0.

Timing against release 1.0
--------------------------

``make eco-timing-compare`` times every endpoint of both layouts in each mode with their own extracted parasitics (``eco/scripts/endpoint_slack.tcl``) and compares them (``eco/scripts/compare_slack.py``).
The worst slack of every mode and corner is unchanged:

.. code-block:: text

   mode   corner check   release WNS   ECO WNS  endpoints   new  worse  worst of those
   func   fast   hold          0.055     0.055      12047    36      1           0.463
   func   fast   setup         4.659     4.659      12145    36    221           7.554
   func   slow   hold          0.100     0.100      12047    36     73           0.536
   func   slow   setup         0.111     0.111      12145    36    388           4.312
   mbist  fast   hold          0.058     0.058      11666    36      1           0.463
   mbist  fast   setup         4.659     4.659      11764    36    221           7.554
   mbist  slow   hold          0.162     0.164      11666    36     73           0.536
   mbist  slow   setup         0.111     0.111      11764    36    387           4.312
   shift  fast   hold          0.047     0.047      16106    48      1           0.463
   shift  fast   setup         7.448     7.448      16106    48    235          26.209
   shift  slow   hold          0.077     0.077      16106    48     39           0.536
   shift  slow   setup         0.960     0.960      16106    48    471          23.268

"worse" counts the endpoints whose slack fell by more than 20 ps, and "worst of those" is their lowest slack after the ECO.
Every such endpoint keeps at least 4.31 ns of setup slack and 0.46 ns of hold slack, so none comes near the worst paths.
They are the paths that now pass the ECO's loads:

- the read data and interrupt inputs, now through the patch's OR gate (``u_core.u_regs`` D, up to 0.59 ns slower, at 4.68 ns of slack or more);
- paths through nets that gained loads: the command decode and write data (``u_core.u_regs`` D), the reset buffers that now also drive the new registers (``RESET_B`` recovery in ``u_core.u_regs`` and ``u_core.u_mbist``, about 0.39 ns), the scan enable branch that was split (``SCE``), and the chain link that now passes the new registers (``SCD``);
- hold checks on ``RESET_B`` pins in ``u_core.u_inbound`` and ``u_core.u_regs`` (163 over the modes and corners) and on ``wheel_lag`` bits (6), whose buffers gained loads, all at 0.46 ns or more.

The full list is ``build/eco/flow/reports/eco1_slack_compare.txt``.
Sign-off reads the same worst figures on the ECO as on release 1.0: setup +0.0485 ns and hold +0.0465 ns.

Power over the workload window
------------------------------

The first sign-off run of the ECO read 27.57 mW against release 1.0's 26.12 mW, with the macros at 3.81 mW against 2.37 mW.
The same check on release 1.0's unchanged layout with the new bench read 27.55 mW, so the difference was not the ECO's.
Sign-off's activity run lasts 30 ms, and the workload's checks end at 9.97 ms, so two thirds of the activity comes from the idle state that the bench leaves behind.
The macros drew 1.44 mW more, and the clearest difference in the activity is the read enable of ``u_arrival_ram`` port A, whose static probability over the run went from 0.023 to 0.69: with the power-up reset of run 12 the bench leaves it high in the idle tail.
Neither figure measured the workload.
Both sign-off configurations now take power over the workload's traffic window (``traffic_start_ns`` to ``traffic_end_ns``, 6.98 to 9.96 ms), for release 1.0 and ECO 1 alike.
On release 1.0 that gives 55.21 mW (20.2 mW in the core, 30.6 mW in the output pads) and an IR drop of 2.58 mV (0.215%), still far under the 3% limit.
Release 1.0's figures in ``runs/signoff.csv`` were recorded again on this window (below); the README's and the integration notes' earlier 26.12 mW was an average over mostly idle time.

Sign-off
--------

Both configurations then ran whole with ``--record`` on the development build: release 1.0 from the checkout (commit 061b790's files), ECO 1 from its patched copy.
ECO 1's run took 74 minutes beside release 1.0's on a machine shared with other runs:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed      (99.07% of lines, 98.38% of branches)
   PASS  mutants      2 of 2 items passed      (27 of 30, 19 of 20)
   PASS  slack        63 of 63 items passed
   OPEN  routing      5 of 6 items passed      (top_layer, the 'tool:' row)
   PASS  drc          3 of 3 items passed
   PASS  lvs          27 of 27 items passed
   PASS  goals        4 of 4 items passed      (cells_moved 0, cells_added 123 of at most 288)
   SIGNOFF OPEN katydidon_eco1 (not signed off): 28 passed; open: routing; not applicable: lock, rebuilt, levels, faults, record

Every other check passes too: design, size, structure, crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, clocks, electrical, sdc, constrained and exceptions.
Setup slack is +0.0485 ns and hold slack +0.0465 ns, as on release 1.0; power 55.30 mW over the workload window, IR drop 2.59 mV (0.216%).
Lock is not applicable in the patched copy, which has no lock folder beside it; the checkout's own runs compare it.

Release 1.0's run ended ``SIGNOFF OPEN katydidon (not signed off): 28 passed; open: routing``, with lock passing, and wrote its figures again, power being the only one that moved beyond 2% (26.12 to 55.21 mW, above).

``make eco-final-checks`` then passed on the ECO's database: floorplan (utilization 52.6%, macros at their planned positions, keep-out), routing layers, capture distance, the scan report (chain 4 of 495, the others 483), the scan shift simulation on the ECO's netlist, the four-state check on the patched RTL, and MBIST PASS for every macro in the four gatesim mbist runs on the ECO's netlist.
``make views`` built and read back every view of the ECO's database.

Not run or not covered
----------------------

- The bench reaches wheel lags of 7, 16 and 21 only; a lag near the saturation at 0x3FF is not reached, so "never sets at the reset value" is shown against small lags.
- The patch's gates are size 1 from the resynthesized netlist; setup repair found nothing to size.
