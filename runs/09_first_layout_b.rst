First layout of arrangement B
=============================

Arrangement B (run 08) laid out in full from the floorplan at commit bde5d5f, after the floorplan review: the keep-out of 393.12 um on the row grid (finding F4) and the east pads re-centred (F6).
``signoff`` then ran in two groups side by side: timing (slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics) and layout (drc, lvs, antenna, grid, ir, power, placement, macros, routing).
The verdict lines are in ``runs/09_reports/``.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - other
   * - placement, before setup repair
     - -4.064 (191 endpoints, worst ``u_slot_ram`` B_DIN[2])
     - n/a
     - after repair -0.018
   * - global route
     - met
     - +0.02
     - overflow 0, 2,701,483 um, 52.5%
   * - detailed route, extracted
     - -0.585
     - +0.042
     - 0 router violations, 0 antenna violations
   * - func ECO (5_4)
     - -1.405
     - +0.051
     - the round made setup worse
   * - shift ECO (5_5)
     - -0.616 (func, read by the next round)
     - +0.052 (shift, from -0.548)
     - 81 hold buffers
   * - last func ECO (5_6)
     - -0.034
     - +0.052
     - 28,946 cells, 52.5%

The first func round made setup worse.
Its repair_design found six fanout violations and split each net with a buffer.
The buffer on the MBIST expect net came out as ``sg13g2_buf_1`` driving 0.42 pF::

     8    0.419    2.642    1.933    5.363 ^ fanout6056/X (sg13g2_buf_1)
     ...
                                    -1.405   slack (VIOLATED)

The nets over fanout 8 were the ones that antenna repair had given diodes at global route (``net2014``: 10 loads, 4 of them diodes).
An ECO session reads extracted parasitics, so a net that it creates has no wire, and the resizer sizes its buffer for the pins alone.
The shift round, reading the extraction of the func round, mended the slew, and the last round sized the rest to -0.034 ns.

Sign-off
--------

::

    FAIL  electrical   25 of 28 items passed
            fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core.u_spacing_ram.u_macro/B_DIN[26] 0.737 ns (at most 0.5952)
    FAIL  slack        62 of 63 items passed
            fail setup/func/slow_1p08V_125C: -0.064722 ns (at least 0), u_core.u_wheel.u_bitmap.selected_row[0]$_DFF_PN0_/Q to u_core.u_slot_ram.u_macro/B_DIN[2]
    FAIL  clocks       18 of 21 items passed
            fail slew/func/typ_1p20V_25C: 185.94 ps (at most 150), u_core.u_frm.u_fifo.wr_binary[0]$_DFF_PN0_/CLK; 2 of 3874 pins over
    FAIL  grid         10 of 11 items passed
            fail connected/VSS: 99 pins and shapes are cut off: FILLER_407_3255/VSS, ...
    ERROR ir           1 of 2 items passed
            error drop/VSS: VSS is not in one piece; see the check grid
    PASS  lvs          27 of 27 items passed

Placement, antenna, macros, parasitics, corners, constrained, exceptions and sdc pass, and hold is +0.052 ns in every mode.

- Slew at ``u_spacing_ram`` B_DIN[25] to [27]: each is driven by an ``sg13g2_a21oi_1`` over 79 um.
  repair_design reported the violations in all three ECO rounds and resized nothing, so they stayed at 0.73 ns.
- Clock slew at typical: the tree builder hung ``u_frm.u_fifo.wr_binary[0]`` straight on a level-5 trunk net, 922 um from its buffer and among six leaf buffers.
  The second pin over is a synchronizer flop hung the same way, 834 um from its trunk buffer.
- VSS: row 407 ends at the lower edge of the keep-out, and the rail on that edge lies half inside the keep-out's Metal2 to Metal5 blockage, so it got no via stack.
  Its 99 fill cells east of ``u_rate_ram`` had no VSS, and the IR analysis could not run on a VSS net in two pieces.
- Setup: the worst path runs from the bitmap's ``selected_row`` through a chain of ``sg13g2_buf_1`` fanout buffers into the slot macro's write data, 0.065 ns short after the last round.

Fixes for the next run
----------------------

- Global route splits the nets that antenna diodes push past fanout 8, on global-route parasitics, and repairs antennas once more (commit 054fc9b).
- The clock tree stage gives each register that hangs on a trunk net more than 100 um from its buffer a buffer of its own (11 sinks in the next run).
- The row below the keep-out ends at the keep-out's west edge.
- The ECO gives a driver that is still over a pin's slew limit on extracted wires the next drive strength of its cell.

drc passed afterwards (3 of 3 items, 1,656 s, no marker outside the kit's black boxes).
Not run on this layout: gatesim, power and the whole run.
