Katydidon-ABR integration notes
===============================

Katydidon-ABR is an ABR cell rate controller for ATM line cards, built as one flat block (``katydidon``) on IHP SG13G2.
The core runs on a 103 MHz clock beside a 50 MHz board clock and an SPI clock, holds six SRAM macros, and sits in a ring of 81 pads in an 88-lead QFN.
These notes collect what the chip integrator, the board designer and the test engineer need from the chip.
Behaviour at the pins and registers is specified in the Katydidon-ABR interface, and the inside of the chip in the Katydidon-ABR design plan.

Every layout figure below (boxes, pad order and positions, the keep-out and the supply over it) is generated from the final database by ``make integration-layout``.
Those tables change with every new layout, so they are regenerated on each final database and never edited by hand.

Die and pad ring
----------------

The die carries the core, a band for the core ring, a row of I/O cells on each side and the bond pads outside them.
The GDS adds the kit's seal ring and fill.

.. include:: integration_layout.rst
   :start-after: .. part: die
   :end-before: .. part: pads

- Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, with 3.3 V levels on IOVDD and a 1.2 V core on VDD.
  No output is tristate.
- The two monitor pads are ``sg13g2_IOPadAnalog`` (see Process monitor).
- Every pad has its own 70 um bond pad (``bondpad_70x70``) on TopMetal2 between the pad and the die edge, and the port ends there.
- Corner cells and I/O fillers close the ring. They are not pads and have no bond pad.
- IOVDD, IOVSS, VDD and VSS run through the whole ring by abutment, so every pad is supplied by every supply pad of its rail.

The package has 88 leads for the 81 pads, so 7 leads stay unconnected.
Neither the specification nor the design plan assigns leads, so the lead assignment and the choice of the 7 unconnected leads are left to the package designer, working from the bond pad centres below.

Pad order
~~~~~~~~~

Pads are counted from the west end of the north and south sides and from the south end of the west and east sides.
Positions are in die coordinates, with the origin at the lower left corner of the die.

.. include:: integration_layout.rst
   :start-after: .. part: pads
   :end-before: .. part: keep-out

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 50

   * - ports
     - dir
     - timed on
     - use
   * - ``in_data[15:0]``, ``in_valid``, ``in_start``
     - in
     - bclk
     - inbound messages (BRM payloads and circuit events) from the SAR
   * - ``in_credit``
     - out
     - bclk
     - one pulse returns one message slot to the SAR
   * - ``frm_data[15:0]``, ``frm_valid``, ``frm_start``
     - out
     - bclk
     - FRM header and payload words to the SAR
   * - ``frm_credit``
     - in
     - bclk
     - one pulse returns one FRM buffer
   * - ``grant_vc[9:0]``, ``grant_frm``, ``grant_valid``, ``grant_parity``
     - out
     - bclk
     - one grant per cell, odd parity over the 12 bits; from release 1.2 the outputs hold the last grant while ``grant_valid`` is low
   * - ``grant_credit``, ``grant_error``
     - in
     - bclk
     - grant credit return and bad-parity report from the SAR
   * - ``irq``
     - out
     - bclk
     - interrupt, active high
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - in, out
     - sclk
     - register and parameter table access
   * - ``clk``, ``bclk``
     - in
     - clock
     - core clock and board clock
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - static, clk
     - test mode select and scan shift enable, both low in functional use
   * - ``monitor_0``, ``monitor_1``
     - analog
     -
     - process monitor, open inside the chip

The message formats, credits and register map are given in the Katydidon-ABR interface.

Clocks and resets
-----------------

Clocks
~~~~~~

The three clocks enter on their own input pads and have no phase relation.
In test mode a clock mux at the bclk and sclk tree roots (``u_core.u_bclk_mux``, ``u_core.u_sclk_mux``) selects clk, so every flop then runs on the clk pad.

.. list-table::
   :header-rows: 1
   :widths: 12 20 24 24 20

   * - clock
     - pad
     - func and mbist
     - shift
     - limits
   * - clk
     - ``u_pad_clk``
     - 9.708 ns (103 MHz)
     - 40 ns (25 MHz)
     - setup uncertainty 0.3 ns, hold 0.05 ns
   * - bclk
     - ``u_pad_bclk``
     - 20 ns (50 MHz)
     - not a clock, timed as a tester input on clk
     - as clk
   * - sclk
     - ``u_pad_spi_sclk``
     - 100 ns (10 MHz) at the shortest, 50% duty cycle, idles low
     - not a clock, timed as a tester input on clk
     - as clk

Every crossing between the clocks passes a synchronizer, a Gray-coded FIFO pointer or held data, and is bounded to 9.7 ns with no hold check.
The board therefore needs no relation between the three clock sources.

Reset sequence
~~~~~~~~~~~~~~

rst_n asserts asynchronously and is released through a reset synchronizer in clk and in bclk.
In clk it reaches the parameter table's port and the core at a clock edge, two or three cycles after it falls, so a reset never disturbs a table write in flight.

#. Hold rst_n low for at least 200 ns, with clk and bclk running when it rises.
   test_mode and scan_en stay low, and test_mode may change only while rst_n is low.
#. After rst_n rises, an init sweep writes five of the six macros in 1,024 clk cycles (9.9 us) and then sets STATUS[0].
   The first ``in_credit`` pulse comes at most 10.5 us after rst_n rises.
#. SPI transactions are allowed as soon as rst_n is high.
   The parameter table is undefined after power-up and survives every reset, so software writes the word of each circuit before the SAR activates it.
#. The SAR may send its first message in the cycle after the first ``in_credit`` pulse.
   It must not return grant or FRM credits before that pulse.

Soft resets
~~~~~~~~~~~

The two soft resets are register bits, held from the SPI write that sets them until the write that clears them.
Two SPI writes are at least 3.4 us apart, so the 1 us minimum is always met.
Registers, counters and MBIST results are reset by rst_n only.

.. list-table::
   :header-rows: 1
   :widths: 18 12 40 30

   * - reset
     - minimum
     - at the ports while held
     - after release
   * - core soft reset, CONTROL[0]
     - 1 us
     - ``in_credit``, ``grant_valid`` and ``frm_valid`` stay low, ``in_data``, ``grant_credit``, ``grant_error`` and ``frm_credit`` are ignored, and ``irq`` keeps its state
     - the init sweep runs and every circuit is idle and off the wheel. The first ``in_credit`` comes at most 10.5 us after the last spi_sclk edge of the releasing write, and the SAR sends an active event for every circuit it wants paced.
   * - port soft reset, CONTROL[1]
     - 1 us
     - as the core soft reset, and ``irq`` is low
     - circuits stay on the wheel. The first ``in_credit`` comes at most 0.5 us after the last spi_sclk edge of the releasing write.
   * - ``spi_cs_n`` high
     - 200 ns
     - ``spi_miso`` is low and ``spi_sclk`` is ignored
     - the next transaction starts

Both soft resets also reset the three links (message, grant and FRM FIFOs with their credit counters) on both sides.
Everything a link held is dropped, partial messages and FRMs included, and the credits on both sides go to zero.
The SAR must reset its side of every link with it, and credits then start again as after rst_n.

Board timing
------------

The board budgets are set in the SDC of each mode, counted from the clock at its pin.
In functional use the board clock is bclk for the message, grant and FRM ports and ``irq``.

.. list-table::
   :header-rows: 1
   :widths: 24 16 30 30

   * - ports
     - reference
     - inputs
     - outputs
   * - message, grant and FRM ports, ``irq``
     - rising bclk
     - valid 12 ns after the edge and held 2 ns after the next (input delay 12 ns max, 2 ns min)
     - valid within 12 ns of the edge into 10 pF (output delay 8 ns max, 0 ns min on the 20 ns period)
   * - ``spi_mosi``, ``spi_cs_n``, ``spi_miso``
     - rising sclk
     - change within 20 ns after the falling edge (input delay 50 ns min, 70 ns max)
     - valid 10 ns before the next rising edge (output delay 10 ns max, 0 ns min)
   * - every signal pad in shift mode
     - rising clk, 40 ns
     - as the bclk inputs
     - valid within 12 ns (output delay 28 ns max, 0 ns min)

- Every input, the clocks and rst_n included, is driven by ``sg13g2_buf_4`` (pin X) in the timing.
- Every output carries 10 pF.
  The Liberty capacitance limit of the 16 mA output pads (2.10 pF slow, 6.50 pF fast) lies below that load while their delay tables reach it, so the sign-off holds those pad pins to the range of their tables instead.
- The monitor pads carry no board load, and the sign-off configuration lists them as analog ports.
- Cells and nets are derated by 5% each way, and the analog pads by 10% because their Liberty has a typical view only.
- rst_n is asynchronous and bounded to 9.7 ns inside the chip, with no hold check.

These budgets are the locked sign-off limits, so a board that needs others must be timed again with the hand-off views.

Power
-----

.. list-table::
   :header-rows: 1

   * - rail
     - nominal
     - sign-off corners (slow, typical, fast)
     - use
   * - VDD, VSS
     - 1.2 V
     - 1.08 V at 125 C, 1.2 V at 25 C, 1.32 V at -40 C
     - core, SRAM macros and the core side of the pads
   * - IOVDD, IOVSS
     - 3.3 V
     - 3.0 V, 3.3 V, 3.6 V
     - pad drivers and receivers

The number of supply pads per rail and side is given under Die and pad ring.
VDD and VSS reach the core through a core ring, one 10 um line of each net on TopMetal1 and TopMetal2.
Straps 5 um wide at a 75.6 um pitch run vertically on TopMetal1 and horizontally on TopMetal2 from ring to ring, and Metal5 straps join the macros' supply pins.

The static IR drop limit is 3% per rail, all of it owned by this one flat level.
Over the workload's traffic window, the whole sign-off run of release 1.2's layout (commit eafa9ed) measured 50.47 mW, and that of release 1.4 (ECO 3 on it, run 19) 50.49 mW with the same IR drop.

.. list-table::
   :header-rows: 1

   * - part
     - release 1.1
     - release 1.2
   * - standard cells (of which clock trees)
     - 19.35 mW (10.80)
     - 19.32 mW (10.79)
   * - SRAM macros
     - 5.36 mW
     - 5.36 mW
   * - input pads
     - 16.39 mW
     - 16.39 mW
   * - output pads, 10 pF each
     - 14.19 mW
     - 9.40 mW
   * - total
     - 55.30 mW
     - 50.47 mW

The grant outputs' hold between grants saves 4.8 mW, all but 0.03 mW of it in the twelve grant pads.
Earlier notes gave 30.6 mW for the output pads of release 1.0; that figure was the input and output pads together.
The worst static IR drop was 2.59 mV (0.216%) on the core rails.
These figures come from the run record "ECO 2: grant outputs held between grants", sections Sign-off and Power, and change with every new layout.
An earlier figure of 26.12 mW was an average over an activity run that was two thirds idle after the workload, and understated the workload's power.

Test
----

Scan
~~~~

Every flop is a scan flop, and the 3,876 scan flops of release 1.1 form eight chains that shift on the clk pad.
The pads are held as follows in shift.

.. list-table::
   :header-rows: 1

   * - port
     - value in shift
     - use
   * - ``test_mode``
     - 1
     - selects clk at both tree roots, bypasses the reset synchronizers and puts the chain ends on ``frm_data[7:0]``
   * - ``scan_en``
     - 1 to shift, 0 to capture
     - SCE of every scan flop and test enable of every clock gate
   * - ``clk``
     - 40 ns (25 MHz)
     - shift clock of every flop and lockup latch
   * - ``rst_n``
     - 1
     - driven by the tester, since the reset synchronizers are bypassed
   * - ``spi_cs_n``
     - 0
     - releases the SPI shift logic, which is held in reset while it is high

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - scan out
     - flops
   * - 0 to 7 (chain k)
     - ``in_data[k]``
     - ``frm_data[k]``, through ``g_scan_out[k].u_scan_mux``
     - 483 each, but chain 4 in release 1.1: 495

The twelve registers that release 1.1 adds (LAG_LIMIT, IRQ_STATUS[4], IRQ_ENABLE[4]) sit in chain 4 after ``u_core.u_regs.command_data[1]``.
A chain changes clock tree only through a lockup latch, which adds no shift cycle, so a bit driven on ``in_data[k]`` leaves ``frm_data[k]`` as many clk cycles later as the chain has flops.
The shift simulation on the final netlist checks exactly that for every chain.
The element order of every chain is written by the scan stitch into its chain description (Katydidon-ABR scan chains, section Chain description).
The shift-mode constraints leave scan_en free, so capture between the clk, bclk and sclk trees is timed as well as shift.

MBIST
~~~~~

MBIST runs one March C- pass over all six macros in parallel on clk at 103 MHz, so the tester supplies the functional clk and drives SPI.
A pass takes about 10,240 clk cycles and ends within 11,000 (107 us).
An SPI transaction is 32 spi_sclk cycles, most significant bit first, with bit 31 set for a write, the register address in bits [30:24] and data in bits [15:0] (Katydidon-ABR interface, section SPI).

.. list-table::
   :header-rows: 1
   :widths: 8 44 18 30

   * - step
     - action
     - SPI word
     - note
   * - 1
     - write CONTROL (0x01) = 0x0001
     - 0x81000001
     - holds the core soft reset
   * - 2
     - write MBIST_CONTROL (0x18) = 0x0001
     - 0x98000001
     - starts MBIST, ignored unless the core soft reset is held
   * - 3
     - read STATUS (0x02) until bit [2] is 1
     - 0x02000000
     - [1] busy, [2] done, [3] done and every macro passed
   * - 4
     - read MBIST_RESULT (0x19)
     - 0x19000000
     - [5:0] pass per macro, [8] done
   * - 5
     - read MBIST_FAIL_ADDR0 to MBIST_FAIL_ADDR5 (0x1A to 0x1F) for a failing macro
     - 0x1A000000 to 0x1F000000
     - [15] the macro failed, [9:0] first failing address
   * - 6
     - write CONTROL (0x01) = 0x0000
     - 0x81000000
     - releases the core, and the init sweep runs

Instead of polling, IRQ_ENABLE[3] raises ``irq`` when MBIST is done (IRQ_STATUS[3]), as long as bclk runs, since ``irq`` leaves through a bclk register.
MBIST leaves every word of the parameter table zero, so software must write the table again after step 6.
A new start clears the previous results.

.. list-table::
   :header-rows: 1

   * - bit of MBIST_RESULT
     - instance
     - macro
     - fail address register
   * - 0
     - ``u_param_ram``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - MBIST_FAIL_ADDR0 (0x1A)
   * - 1
     - ``u_link_ram``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - MBIST_FAIL_ADDR1 (0x1B)
   * - 2
     - ``u_rate_ram``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - MBIST_FAIL_ADDR2 (0x1C)
   * - 3
     - ``u_spacing_ram``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - MBIST_FAIL_ADDR3 (0x1D)
   * - 4
     - ``u_arrival_ram``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - MBIST_FAIL_ADDR4 (0x1E)
   * - 5
     - ``u_slot_ram``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - MBIST_FAIL_ADDR5 (0x1F)

MBIST writes solid backgrounds only. A stuck read data bit or a dead BIST read enable shows as FAIL for its macro, since a frozen word cannot match both the read-0 and the read-1 passes; ``make long-bench`` forces a stuck bit on each macro in turn and reads FAIL for exactly that macro.

Process monitor
---------------

A process monitor will be placed later in a keep-out at the northeast corner of the core.
The keep-out is a square of a fifth of the core side, rounded up to whole sites.

.. include:: integration_layout.rst
   :start-after: .. part: keep-out
   :end-before: .. part: analog

- The hard placement blockage keeps every standard cell, filler, tap cell and macro out of the square.
  Cell rows that cross it stay empty and carry no Metal1 rail there.
- The routing blockages keep the chip's own signal wiring off Metal1 to Metal5 over the whole square, so those layers are free for the monitor.
- The TopMetal1 and TopMetal2 straps of the core grid pass over the keep-out, alternating VDD and VSS as listed above.
  The monitor can take VDD and VSS through TopVia1 from the TopMetal1 straps above it, which the grid already joins to the TopMetal2 straps where the nets cross.
- The core ring runs along the keep-out's north and east edges just outside the core, at the gaps given in the ring table.

The two analog pads stand at the east end of the north side, in front of the keep-out.
Their core pins (``padres``) are open today and will be joined to the monitor when it is placed, and their bond pads carry the ports ``monitor_0`` and ``monitor_1``.

.. include:: integration_layout.rst
   :start-after: .. part: analog
   :end-before: .. part: end

The 110 MHz grade
-----------------

Katydidon-ABR-110 is the same chip at a faster core clock, laid out on its own from the same RTL.
Its die, pad ring, pad order, pins, package, keep-out, macros and power grid are those of release 1.2, so every table of these notes holds for it, and the board sees the same ports, levels and budgets.
What differs for an integrator:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - 103 MHz grade (release 1.2 with ECO 3)
     - 110 MHz grade
   * - clk in func and mbist
     - 9.708 ns
     - 9.090 ns, the same limits (setup uncertainty 0.3 ns, hold 0.05 ns)
   * - clk in shift, bclk, sclk
     - 40 ns, 20 ns, 100 ns
     - unchanged
   * - decisions
     - 25.75 M/s, one every four clk cycles
     - 27.5 M/s, one every four clk cycles
   * - BRM payload to spacing written
     - at most 14 clk cycles (136 ns)
     - at most 14 clk cycles (127 ns)
   * - highest and lowest paced rate
     - 25.75 M cells/s and 98.6 cells/s
     - 27.5 M cells/s and 105.3 cells/s
   * - MBIST
     - at 103 MHz
     - at 110 MHz, the same procedure and result registers
   * - crossings and rst_n bound
     - 9.7 ns
     - 9.09 ns
   * - power over the workload window
     - 50.49 mW (sign-off); release 1.2 35.35 mW by our own measurement
     - 36.59 mW by our own measurement (``make g110-power``), of which the clk tree takes 11.54 mW
   * - static IR drop, worst rail
     - 0.216% (sign-off); release 1.2 0.24% by our own measurement
     - 0.275% (VDD) by our own measurement
   * - worst slack at sign-off
     - setup +0.049 ns, hold +0.047 ns
     - setup +0.016 ns, hold +0.048 ns (run record "ECO 3: the parameter table kept through an rst_n during a write", section The 110 MHz grade)

The spacing table of the grade is built for its own tick of 36.36 ns, so a circuit is paced at its ACR, as in release 1.2.
The grade's part must be run at 110 MHz: at 103 MHz every circuit would be paced 6.4% below its ACR, and the release 1.2 part paced at 110 MHz would run 6.8% above it.
Sign-off cannot measure the grade's power, because its activity run is the locked bench's workload run, which fails on the grade (Open items).
Our own measurement runs the same workload on the final netlist and takes power and drop at the typical corner with each rail fed at its supply pads.
It reads release 1.2 within 1.4% of sign-off's figure once the two analog monitor pads are left out; nothing drives those pads in either simulation, and sign-off's default activity gives them 16.3 mW against our 1.7 mW.
On that reading the grade draws about 1.6 mW more than release 1.2, almost all in the clock tree and registers, which run 6.8% faster.
The grade is not signed off; its open items are under Open items below.

Hand-off views
--------------

``make views`` builds the hand-off views of the current release, 1.4, from ECO 3's final database and the outputs of its whole sign-off run, with no hand edits, into ``build/eco3/views``, and writes a manifest beside them.
``make eco2-views``, ``make eco-views`` and ``make layout-views`` write the views of releases 1.2, 1.1 and 1.0 in the same way, and ``make g110-views`` those of the 110 MHz grade.
Releases 1.1, 1.2 and 1.4 change no pad, pin, macro, row or power strap of release 1.0, so the die, pad and keep-out tables of these notes hold for all of them.
Release 1.2 changes metal and via connections only, so its base layers (and the masks below Metal1) are those of release 1.1; release 1.4 adds 27 cells to release 1.2's placement and moves none.
The manifest gives each file with its size and sha256, the git commit of the tree, and the database and sign-off run that it came from.
Each view is read back by a tool before the target passes.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - view
     - use
   * - GDS with seal ring and fill
     - the signed-off layout for mask making, and the source for the package and bond diagram
   * - LEF abstract
     - outline, the 81 pad pins on their bond pads and the obstructions, to place the die in a package or a larger assembly
   * - Liberty at slow, typical and fast, func mode
     - timing model of the chip with the board ports, for board-level and system timing
   * - netlist with supply ports
     - LVS and power-aware simulation
   * - netlist without supply ports
     - gate-level simulation and static timing
   * - SPEF per corner
     - parasitics of the routed layout, to time the netlist as the sign-off run does
   * - SDC per mode (func, mbist, shift), clocks propagated
     - constraints as signed off, with the clock latencies taken from the layout

Open items
----------

The chip is not signed off.
The whole sign-off runs of releases 1.0, 1.1 and 1.2, and of release 1.4's 103 MHz grade, each end open on one item, ``routing:top_layer``, which the open list marks as a limitation of the tool.
The check counts the 65 port nets, which end on the bond pads' TopMetal2, as signal routing above Metal5.
Every port of a padded die ends on its bond pad, so the design cannot change this, and our own routing check stands in for it.

The 110 MHz grade is not signed off either.
Its timing is met at 9.090 ns, but the locked testbench times a spacing with the 103 MHz unit rate and fails four of its runs on the grade by exactly that factor, and the coverage, mutant, power, IR drop and throughput checks need those runs to pass.
Our own power and IR drop measurement stands in for the last two.

Known limits that matter at integration:

- The sign-off leaves the kit's SRAMs, pads and bond pads as black boxes in DRC and LVS, so those cells rest on the kit's own verification.
- The ECO rounds repair setup by sizing only, and clear the congestion mark on route guides so that the router does not stop (DRT-0352).
- The timing models do not carry the SDC's derates or uncertainty, so a board-level timing run adds its own margin.
- The SPEF files are sign-off's extraction, whose slow and fast corners scale the nominal capacitance by 1.12 and 0.88 through ``*C_UNIT``.
- The models' supply pins are plain inputs, not ``pg_pin`` groups.
- The power figures are copied from a run record while the layout tables are generated, so both must be refreshed together on every new layout.
