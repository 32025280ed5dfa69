Rows clear of the macros, first drc and lvs results
===================================================

Layout of commit a76b3c2 (frozen RTL dee9788): the flow from the floorplan to the GDS with the changes that the first pass called for, then ``signoff`` in five groups side by side (timing, layout, logic, decks, and gatesim, which was stopped once the timing result was read).

What changed from run 04
------------------------

- ``cut_rows`` leaves one row above and below each macro and 1 um beside it. The SRAMs' drawn NWell reaches 0.225 um below their LEF outline, and a KLayout run of the kit's deck on run 04's GDS placed its M1.b, M1.e, Act.b, Cnt.b and Cnt.g1 markers on the macro edges (y = 423.58, 808.58 and 1,943 um), where rails and pin-edge cells abutted the SRAMs.
- The keep-out side is 405.6 um, a fifth of the core side rounded up to whole sites, so the rails that it cuts end on the manufacturing grid.
- The SRAM grid's Metal5 straps no longer run over the macro outline (``-grid_over_boundary`` removed).
- Clock buffers and gates that drive over 8 pins have their loads split after the tree: eight nets of 16 sinks, among them the FRM FIFO's entry clocks.
- ``repair_design`` runs with 20% slew and capacitance margins at global route, and again in each ECO round on the extracted wires.

The first ECO round stopped: OpenROAD's ``sta::max_fanout_violation_count`` ended the session with a segmentation fault in ``CheckFanouts``.
The ECO now counts slew and capacitance violations only.

Flow figures
------------

Global route had no overflow; the detailed router and the ECOs ended with no marker and no antenna violation.
The flow's final report read setup +0.113 ns (func, slow) and hold +0.051 ns (fast), with every mode clean.

Sign-off
--------

.. code-block:: text

   FAIL  drc          3 of 6 items passed, 1068 s
         fail rule/NW.b1: 5 at (1208.33, 1992.14), (422.73, 1992.14), (1277.44, 1941.93) and 2 more
         fail rule/TV1.a: 10 at (1965.68, 2260.26), (1965.68, 2093.94), (1965.68, 2116.86) and 7 more
         fail rule/TV1.b: 25 at (1209.80, 2071.17), (1209.80, 2094.51), (1209.80, 2237.49) and 22 more
         note: not counted: 966 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  lvs          27 of 27 items passed, 1180 s
   FAIL  slack        53 of 63 items passed
         fail setup/func/slow_1p08V_125C: -0.3602 ns, u_core.u_wheel.u_bitmap.selected_row[2] to u_core.u_slot_ram.u_macro/B_DIN[2]
         fail hold/func/fast_1p32V_m40C: -0.1337 ns, u_core.u_regs.crc_errors[4] to u_core.u_mbist.pass[2]/SCD
         fail hold/shift/slow_1p08V_125C: -0.41551 ns, in_data[8] to u_core.u_inbound.word_data[8]/D
   FAIL  electrical   slew: 4 pins over at slow (2.703 ns against 2.507 ns); capacitance and fanout pass
   PASS  parasitics, corners, clocks, sdc, constrained, exceptions
   PASS  antenna, placement, grid, macros, power (25.99 mW), ir
   OPEN  routing      top_layer: the 65 port nets on the TopMetal2 bond pads (the 'tool:' row)
   PASS  size, structure, equiv, crossings, rtl

Diagnosis
---------

Timing.
The flow's figures and sign-off's disagreed by up to 0.5 ns.
A session that loads the final database, reads the shift SDC and calls ``set_propagated_clock`` reproduces sign-off's -0.41 ns hold miss and the -0.35 ns setup miss; without that call it reports ideal clocks.
The SDCs lost clock propagation in run 04, when the sign-off helper that propagated clocks after the tree was taken out of them: from then on the tree stage's repair, global route, both ECO rounds and the final reports timed ideal clocks.
The flow also read the kit's standard cell Liberty (revision 0.1.4), while sign-off reads the platform's (0.1.3); on the macro input path above they give -0.53 and -0.35 ns.

DRC.
Every marker lies at a macro's vertical edge.
TV1.a and TV1.b: a core TopMetal1 strap straddles the right edge of ``u_param_ram`` (strap 1,205.58 to 1,210.58 um, edge 1,207.78) and of ``u_rate_ram`` (1,961.58 to 1,966.58, edge 1,963.33).
The macro grid extends its Metal5 strap to the whole width of that strap and drops TopVia1 cuts on it, while the rails beside the macro take stacked vias to the same strap a micron away.
NW.b1: fill cells in the 1 um gap beside a macro's pin-edge corner leave less than 1.8 um of PWell to the SRAM's NWell.

Fixes for the next run
----------------------

- Every stage after the tree sets propagated clocks after reading the SDC.
- The flow reads the platform's standard cell Liberty, as sign-off does.
- Row pieces wholly under hard placement blockages (the channels between the north macros, beside the keep-out and between the south macros) are removed, so no rail reaches a strap that straddles a macro edge; the side gap is 2 um.
