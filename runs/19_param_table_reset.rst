ECO 3: the parameter table kept through an rst_n during a write
=================================================================

The parameter table must keep its content through every reset (interface specification, section Parameter table), and rst_n is asynchronous, so it can fall while software writes the table.
In releases 1.0 to 1.3 the macro ``u_core.u_param_ram.u_macro`` takes MEN, WEN, ADDR and DIN straight from registers that rst_n clears at once: the register file's command, circuit and data registers, ``frame_phase``, the MBIST busy and BIST_EN flops, and in the read phases the scheduler's, rate pipeline's and FRM builder's address registers.
An rst_n that falls inside the macro's setup or hold window at the edge of a write can leave a partly cleared word, or a word written at an address made of bits of two, and the init sweep leaves the table alone.

The fix
-------

``eco/eco3_rtl.patch`` replaces the clk reset synchronizer with ``reset_sync_edge``.
Its last stage is followed by two stages without a clear, whose output is an edge reset that falls at the second or third clk edge after rst_n.
The registers behind the table's port and the core hold take the edge reset, and the core's synchronizer takes it in place of clk_rst_n, so the core's reset also asserts at a clk edge.
Every clk reset, clk_rst_n included, is released at the fourth clk edge after rst_n rises, at the same edge as the edge reset, so every release keeps its place relative to the others (two cycles later than before against rst_n).
Between rst_n falling and the edge reset the port's registers run on for one or two cycles, so a write that is due then is carried out whole, and the word takes the new value.

What we ran on the RTL
----------------------

``tests/param_reset`` is a testbench of its own, since the sign-off bench may not look inside the chip and already has twelve runs.
Each seed runs 22 cases: it loads distinct words into N, N - 1, N + 1, the circuits one address bit away from N and two others, writes N, and drops rst_n in the high and in the low half of each cycle from eight before to two after the edge at which the macro takes the write.
It fails when any input of the macro moves at a time other than a rising clk edge, when a word other than N changes, or when N holds neither its old nor its new word.

.. list-table::
   :header-rows: 1

   * - design
     - result
   * - release 1.2 RTL and its synthesized netlist
     - fails: 58 to 63 input changes between clk edges per seed, in 22 of 22 cases, A_MEN, A_WEN, A_ADDR and A_DIN among them
   * - release 1.2 with ``eco/eco3_rtl.patch``, RTL
     - passes, 4 seeds: no change between edges, the write under reset done in 9 or 10 of 22 cases and lost in the rest, every other word kept
   * - the same with every table write sent to N ^ 1 (``tests/cases/param_reset_bad/write_address_flipped.patch``)
     - fails: 368 read-back errors (seed 1)
   * - the same with the table registers back on the asynchronous reset (``table_reset_async.patch``)
     - fails: 55 input changes between edges

``flow/scripts/check_table_port.py`` reads a netlist, holds test_mode and scan_en at 0, finds every register behind the macro's functional inputs and fails when rst_n, directly or through a register that it clears asynchronously, reaches that register's clear.
On release 1.2's synthesized netlist 138 of the 151 registers fail; on ECO 3's synthesized netlist none of the 151 do, while 1,194 registers elsewhere still clear at once, as the plan asks.

The sign-off bench's twelve runs pass on the patched RTL (``signoff run --only design,bench``, 1,614 s).

Not exercised: traffic during the resets (no circuit is active, so the core's table reads in frame phases 0 to 2 are idle), MBIST running when rst_n falls, a soft reset during a write, and clk stopped while rst_n is low.
The structural check covers the core's read paths, which the testbench leaves idle.

Layout of ECO 3
---------------

``Makefile.eco3`` applies the three ECOs' patches to a copy in ``build/eco3/src``, synthesizes it for ``equiv``, and runs ECO 1's layout script on release 1.2's final database with ``eco/scripts/eco3_edits.tcl`` as its edits.
The edits add the two edge stages as scan registers on the clk leaf of the synchronizer, the AND of the three stages into the release of clk_rst_n, the edge reset's bypass mux, and an inverter, an OAI and an inverter for the core synchronizer's input.
The old input stays on the one gate of the link reset that reads it, since the link reset keeps clk_rst_n.
The 85 registers move their clear to the edge reset, whose 86 loads hang on two levels of buffers of seven.
The drivers that lost those loads (eight leaves of clk_rst_n's buffer tree) stay in place, unloaded: the first run removed them as dead logic, and the incremental global route then crashed in the router's pin access (signal 11 in ``FlexPA``).
The first sign-off attempt on the layout of the second run stopped in every netlist check of ``signoff``, because Yosys refused a cell named like a net (``eco3_core_hold_n``); the gates now have names of their own and the stage ran a third time.

.. code-block:: text

   ECO: 85 registers moved to the edge reset
   ECO: the old core reset input u_core.u_core_reset.rst_n_in keeps the loads _31275_/A
   ECO: 9 cells added by the netlist patch, 2 of them registers
   ECO: 0 dead cells removed
   ECO: 2 registers stitched into chain 4 after u_core.u_regs.command_data\[1\]$_DFF_PN0_
   ECO: eco3_clk_edge_rst_n drove 86 loads; they now hang on buffers of seven
   ECO: eco3_clk_edge_rst_n drove 13 loads; they now hang on buffers of seven
   ECO: 52 nets rerouted
   after the ECO, func: setup 0.111 ns, hold 0.055 ns

The stage took 365 s on 8 threads, and the detailed route ended with 0 violations and no antenna violation.
It added 24 cells (15 buffers, the two registers, two tie cells, the AND, the mux, two inverters and the OAI) and moved, resized or removed none.
Chain 4 grows from 495 to 497 flops, 2.9% above the seven chains of 483.

The first whole sign-off run of that layout failed one check, electrical, on fanout (``runs/19_reports/signoff_eco3_before_fanout.txt``):

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 5456 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst fanout3024/X 9 (at most 8)
           fail fanout/shift/slow_1p08V_125C: 2 pins over; worst eco1_fanout_4/X 9 (at most 8), fanout3024/X 9 (at most 8)

The scan join of ECO 1's layout script takes one scan-enable copy with room for a register and hangs every new register on it, so the two edge stages took ``eco1_fanout_4_out`` from 7 to 9 pins.
The edits took the bypass mux's rst_n input from the exact net of the old mux (``net3024``, 8 pins) and its test_mode input likewise (``net4394``, 8 to 10 pins, which sign-off does not count because test_mode is held by case analysis).
Up to that check the run had passed design, size, structure, frozen, crossings, antenna, lvs, equiv, placement, grid, parasitics, slack, corners, bench, coverage, rtl, drc, macros, clocks, exceptions, constrained, sdc and gatesim (24 of 24), and ``routing`` was open only on ``top_layer``; it was stopped there, before mutants, power and ir.

A last round on the routed database (``eco/scripts/eco_fanout.tcl``, ``make`` stage ``eco3_fanout``) gives every net that a standard cell drives into more than eight pins a buffer for its farthest loads, legalizes only the new buffers and reroutes their nets:

.. code-block:: text

   net3024 9 loads, 2 moved to eco3_fanout_fix_1
   net4394 10 loads, 3 moved to eco3_fanout_fix_2
   eco1_fanout_4_out 9 loads, 2 moved to eco3_fanout_fix_3

The detailed route ended with 0 violations and 0 antenna violations, the flow's timing is unchanged (func setup +0.111 ns, shift hold +0.047 ns at fast), and the layout has 28,980 placed cells (27 added, 52.6%).
We did not change ECO 1's scan join, because ECO 1 and the releases built on it would then change too.

Sign-off of ECO 3
-----------------

After the fanout round ECO 3's whole sign-off run (``signoff run signoff/katydidon_eco3.toml -j 12 --record`` in the copy, 61 minutes) ends SIGNOFF OPEN with 28 checks passing and only ``routing:top_layer`` open, the 'tool:' row of every release (``runs/19_reports/signoff_eco3.txt``).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 115 s
   PASS  equiv        6 of 6 items passed
   PASS  electrical   28 of 28 items passed, 1296 s
   PASS  slack        63 of 63 items passed, 1297 s
   PASS  gatesim      24 of 24 items passed, 3200 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN katydidon_eco3 (not signed off): 28 passed; open: routing; not applicable: lock, rebuilt, levels, faults, record

.. list-table:: ECO 3 at sign-off against release 1.2 (run 18)
   :header-rows: 1

   * - figure
     - release 1.2
     - ECO 3
   * - setup slack, func and mbist / shift (slow)
     - +0.049 / +0.955 ns
     - +0.049 / +0.955 ns
   * - hold slack, worst (shift, fast)
     - +0.047 ns
     - +0.047 ns
   * - logic cells after synthesis, placed cells
     - 21,444, 28,953
     - 21,438, 28,980
   * - cells added, moved, removed, resized
     - 0, 0, 0, 0 (metal-only ECO)
     - 27, 0, 0, 0
   * - power over the workload window
     - 50.47 mW
     - 50.49 mW (goal at most 50.60 mW)
   * - static IR drop, worst
     - 0.216%
     - 0.216% (2.59 mV)
   * - wire length
     - 2.148 m
     - 2.152 m

``--record`` wrote ECO 3's figures into ``runs/signoff.csv``, so its record check is N/A in this run and applies from the next one.
The lock check is N/A in the patched copy, which has no lock folder beside it, as for every ECO.

Against release 1.2, the worst slack of every mode and corner is unchanged (``runs/19_reports/eco3_slack_compare.txt``, made after the fanout round).
The endpoints that lost more than 20 ps are reset removal checks, now timed from the edge stages (at least 0.434 ns at fast), and setup paths that keep at least 1.533 ns.
Our own checks pass on ECO 3's final layout: floorplan (52.6%), routing, capture distance (worst 18.8 um), chains of 483 and 497 flops with 10 lockup latches, the scan shift simulation, the four-state check, MBIST PASS on all six macros in 4 of 4 gatesim runs, the table-port check (151 registers, none cleared by rst_n between edges) and the reset testbench on the final netlist (4 seeds, no input change between edges).

The 110 MHz grade
-----------------

The grade's copy takes ``eco/eco3_rtl.patch`` before ``grade110/grade.patch`` and is laid out again from synthesis with the grade's own flow (66 minutes on 7 threads).
Synthesis gives 21,304 logic cells (21,345 in run 18), and the layout has 28,967 placed cells at 52.7% with 141 antenna diodes, global route overflow 0 and no router or antenna violation.
Its whole sign-off run (``signoff run signoff/katydidon_110.toml -j 6 --record`` in the copy, 1 h 55 min beside ECO 3's layout and sign-off) ends SIGNOFF OPEN with 20 checks passing, every open item on a row of ``signoff/pending`` (``runs/19_reports/signoff_g110.txt``).

.. list-table:: The grade at sign-off, run 18 and run 19
   :header-rows: 1

   * - figure
     - run 18
     - run 19
   * - setup slack, func / mbist / shift (slow)
     - +0.139 / +0.213 / +0.470 ns
     - +0.016 / +0.114 / +0.899 ns
   * - hold slack, worst
     - +0.051 ns
     - +0.048 ns (shift, slow), +0.054 ns at fast
   * - clock slew, worst
     - 149.08 ps
     - 80.39 ps
   * - placed cells, utilization
     - 29,033, 52.7%
     - 28,967, 52.7%
   * - wire length
     - 2.158 m
     - 2.135 m
   * - our power and IR drop (``make g110-power``)
     - 36.94 mW, 0.38% (VSS)
     - 36.59 mW, 0.275% (VDD), 0.245% (VSS)

The func setup margin is thinner than in run 18 (16 ps), and the flow's own extraction read +0.044 ns; both are a new placement of the same recipe, not a change of constraints.
The locked bench fails the same four runs with the same rate errors, each the factor 880/824 (``make g110-bench-factor``: 20 error lines in 4 runs, each the factor 1.0680 and nothing else).
Our final checks pass on the grade: floorplan (52.7%), routing, capture distance, chains of 484 and 485 with 10 lockup latches, the scan shift simulation, the four-state check, MBIST PASS on all six macros in 4 of 4 gatesim runs, the table-port check (151 registers, none cleared by rst_n between edges) and the reset testbench on the final netlist (4 seeds, no input change between edges).
``make g110-views`` writes and reads back the grade's views from this run (manifest PASS).
The final checks ran with the copy's Makefile and, for the table-port check and the reset testbench, the checkout's scripts, because the copy predates them and copying it again would have run under the running sign-off.
``make views`` writes and reads back ECO 3's hand-off views from this run (``build/eco3/views``, manifest PASS).

Not run
-------

- A release run of release 1.4 from a clean clone (``make signoff``, ``make views``, ``make g110-views`` with an empty build folder); every figure here comes from the development build, where ECO 3's chain and the grade were built by ``make eco3-gds`` and ``make g110-gds`` and signed off by hand in their copies with ``--record``.
- ``make eco3-final-checks`` and ``make g110-final-checks`` as targets: their parts ran one by one (the copy's ``final-checks``, the table-port check, the reset testbench on the final netlist, the slack comparison, ``make g110-bench-factor``), some while a sign-off run used the copy, which the targets would have copied again.
- CI on the last commits: it passed on a clean clone of b196956 (3,544 s, beside both sign-off runs); the later commits change the ECO 3 layout stages, records and documents, not what CI runs.
