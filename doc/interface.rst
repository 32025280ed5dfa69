Katydidon-ABR interface
=======================

Katydidon-ABR sits beside the SAR device of an OC-192 line card and paces 1,024 ABR circuits.
The SAR sends backward RM (BRM) payloads and circuit activity events on the inbound port.
We answer with one grant per cell on the grant port, and with the payload of every forward RM (FRM) cell on the FRM port.
Software reaches the control registers and the per-circuit parameter table over SPI.
The source rules that we follow are those of the ATM Forum Traffic Management Specification 4.0, section 5.10.
The rate format, the rate arithmetic and the spacing are defined in the design plan (sections Rate arithmetic and Spacing and arrival) and are not repeated here.

This document describes release 1.2.
Release 1.1 adds the wheel lag interrupt (LAG_LIMIT and bit 4 of IRQ_STATUS and IRQ_ENABLE) to release 1.0.
In release 1.0, address 0x16 and those two bits read 0 and ignore writes.
Release 1.2 holds the grant outputs between grants (section Grant port); in releases 1.0 and 1.1 they return to zero in the ``bclk`` cycle after each grant.


Pads
----

The chip has 81 pads in an 88-pin QFN.
Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, with 3.3 V levels on IOVDD and a 1.2 V core on VDD.
No output is tristate.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 8 10 46

   * - pad
     - count
     - side
     - dir
     - timed on
     - function
   * - ``in_data[15:0]``
     - 16
     - west
     - in
     - bclk
     - inbound message word; bits [7:0] are scan in when test_mode is 1
   * - ``in_valid``
     - 1
     - west
     - in
     - bclk
     - ``in_data`` holds a word
   * - ``in_start``
     - 1
     - west
     - in
     - bclk
     - the word is a message header
   * - ``in_credit``
     - 1
     - west
     - out
     - bclk
     - one pulse returns one message slot to the SAR
   * - VDD, VSS, IOVDD
     - 3
     - west
     - supply
     -
     -
   * - ``frm_data[15:0]``
     - 16
     - south
     - out
     - bclk
     - FRM word; bits [7:0] are scan out when test_mode is 1
   * - ``frm_valid``
     - 1
     - south
     - out
     - bclk
     - ``frm_data`` holds a word
   * - ``frm_start``
     - 1
     - south
     - out
     - bclk
     - the word is an FRM header
   * - ``frm_credit``
     - 1
     - south
     - in
     - bclk
     - one pulse returns one FRM buffer at the SAR
   * - VDD, VSS, IOVSS
     - 3
     - south
     - supply
     -
     -
   * - ``grant_vc[9:0]``
     - 10
     - east
     - out
     - bclk
     - granted circuit
   * - ``grant_frm``
     - 1
     - east
     - out
     - bclk
     - the granted cell is an FRM
   * - ``grant_valid``
     - 1
     - east
     - out
     - bclk
     - a grant is on ``grant_vc`` and ``grant_frm``
   * - ``grant_parity``
     - 1
     - east
     - out
     - bclk
     - odd parity over ``grant_vc`` and ``grant_frm``
   * - ``grant_credit``
     - 1
     - east
     - in
     - bclk
     - one pulse returns one grant credit
   * - ``grant_error``
     - 1
     - east
     - in
     - bclk
     - one pulse reports a grant received with bad parity
   * - ``irq``
     - 1
     - east
     - out
     - bclk
     - interrupt, active high
   * - VDD, VSS, IOVDD, IOVSS
     - 4
     - east
     - supply
     -
     -
   * - ``clk``
     - 1
     - north
     - in
     - clock
     - core clock, 103 MHz (9.708 ns); 25 MHz in shift mode
   * - ``bclk``
     - 1
     - north
     - in
     - clock
     - board clock, 50 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - 1
     - north
     - in
     - async
     - chip reset, active low
   * - ``spi_sclk``
     - 1
     - north
     - in
     - clock
     - SPI clock, up to 10 MHz, asynchronous to both other clocks
   * - ``spi_cs_n``
     - 1
     - north
     - in
     - sclk
     - SPI select, active low
   * - ``spi_mosi``
     - 1
     - north
     - in
     - sclk
     - SPI data in
   * - ``spi_miso``
     - 1
     - north
     - out
     - sclk
     - SPI data out
   * - ``test_mode``
     - 1
     - north
     - in
     - static
     - 1 selects test mode
   * - ``scan_en``
     - 1
     - north
     - in
     - clk (test)
     - 1 shifts the scan chains, 0 captures; held at 0 in functional use
   * - VDD, VSS, VDD, VSS, IOVDD, IOVSS
     - 6
     - north
     - supply
     -
     -
   * - ``monitor_0``, ``monitor_1``
     - 2
     - north, at the northeast corner
     - analog
     -
     - ``sg13g2_IOPadAnalog`` with open core pins, kept for the process monitor

The sides hold 22 (west), 22 (south), 20 (east) and 17 (north) pads.
The order of the pads along each side is set in the design plan, section Floorplan.

Board timing
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 16 30 30

   * - pads
     - reference
     - inputs
     - outputs
   * - inbound, FRM and grant ports, ``irq``
     - rising edge of ``bclk``
     - change between 2 ns and 12 ns after the edge, so each value is valid from 12 ns after one edge to 2 ns after the next
     - change after the edge and are valid within 12 ns of it into 10 pF
   * - ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - ``spi_sclk``
     - change within 20 ns after a falling edge
     - changes after a rising edge and is valid 10 ns before the next rising edge, where the master samples it
   * - every signal pad in shift mode
     - rising edge of ``clk`` (40 ns)
     - as the board inputs
     - as the board outputs

``clk``, ``bclk`` and ``spi_sclk`` have no phase relation.
``spi_sclk`` runs at 10 MHz at most with a 50% duty cycle, and idles low.
``test_mode`` changes only while ``rst_n`` is low.

Inbound port
------------

The SAR sends one 16-bit word in each ``bclk`` cycle in which it drives ``in_valid`` high.
``in_start`` is high with the first word of a message, its header.
A header is sampled only with ``in_valid``, and cycles with ``in_valid`` low may fall anywhere, including inside a BRM payload.
There is no time-out.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - [15:14]
     - kind: 00 BRM, 01 active event, 10 idle event, 11 reserved
   * - [13:10]
     - sent as zero, ignored
   * - [9:0]
     - circuit

A BRM header is followed by the 24 words of the 48-byte RM payload, in the RM-cell format of TM 4.0.
Word i carries byte 2i in bits [15:8] and byte 2i+1 in bits [7:0].
An event is the header alone.

.. list-table:: RM payload
   :header-rows: 1

   * - bytes
     - field
     - BRM (inbound)
     - FRM (outbound)
   * - 0
     - protocol ID
     - not checked
     - 1
   * - 1
     - DIR [7], BN [6], CI [5], NI [4], RA [3], zero [2:0]
     - DIR must be 1. BN, CI and NI are used. RA and bits [2:0] are ignored.
     - all zero
   * - 2 to 3
     - ER
     - used
     - the circuit's PCR
   * - 4 to 5
     - CCR
     - ignored
     - the circuit's ACR
   * - 6 to 7
     - MCR
     - ignored
     - the circuit's MCR
   * - 8 to 11
     - QL
     - ignored
     - 0
   * - 12 to 15
     - SN
     - ignored
     - 0
   * - 16 to 45
     - reserved
     - not checked
     - 0x6A each
   * - 46 to 47
     - reserved [15:10], CRC-10 [9:0]
     - CRC-10 checked, reserved bits ignored
     - reserved bits zero, CRC-10

The FRM carries the circuit's PCR as ER and never the last ER returned to us.
A source that echoed a reduced ER would never be offered more by the switches on its path.

CRC-10
~~~~~~

The generator is G(x) = x^10 + x^9 + x^5 + x^4 + x + 1 (0x633 with the x^10 term).
The 48 payload bytes are taken as a 384-bit polynomial, byte 0 bit 7 first.
The CRC-10 is the remainder of that polynomial, with bits [9:0] of word 23 set to zero, divided by G(x).
There is no initial value or final inversion.
A payload checks when the remainder of all 384 bits, CRC included, is zero.

Two examples, words 0 to 23 in hex, with bytes 16 to 45 at 0x6A:

- FRM with PCR 0x6500, ACR 0x6000 and MCR 0: ``0100 6500 6000 0000 0000 0000 0000 0000``, then fifteen ``6A6A``, then ``0015``.
- BRM with DIR and CI set, BN clear, ER 0x6480, CCR 0x6000: ``01A0 6480 6000 0000 0000 0000 0000 0000``, then fifteen ``6A6A``, then ``00CD``.

Checks and drops
~~~~~~~~~~~~~~~~

A message is checked when its last word arrives (the header of an event, word 23 of a BRM) and is then written to the message FIFO or dropped.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - case
     - outcome
     - counted in
     - credit returned
   * - good BRM or event
     - written to the FIFO
     -
     - one, when the core takes it from the FIFO
   * - BRM with a CRC error
     - dropped
     - CRC_ERRORS
     - one
   * - BRM with a good CRC and DIR = 0
     - dropped
     - MALFORMED
     - one
   * - BRM cut short by a header word
     - dropped, and the header starts the next message
     - MALFORMED
     - one
   * - header of kind 11
     - dropped
     - MALFORMED
     - one
   * - word without ``in_start`` outside a BRM (stray)
     - dropped
     - MALFORMED, once per word
     - none
   * - good message with no free FIFO entry
     - dropped
     - MALFORMED
     - none

The last case arises only when the SAR sends without a credit, which it must never do.
A BRM with both a CRC error and DIR = 0 counts as a CRC error only.
Each drop also sets its bit in IRQ_STATUS.

The message FIFO holds 8 messages, so the SAR holds at most 8 inbound credits.
Messages reach the core in the order in which they arrived.

Grant port
----------

A grant is one ``bclk`` cycle with ``grant_valid`` high, ``grant_vc`` holding the circuit and ``grant_frm`` high when the cell is an FRM.
``grant_parity`` makes the 12 bits ``grant_vc``, ``grant_frm`` and ``grant_parity`` hold an odd number of ones.
While ``grant_valid`` is low, ``grant_vc``, ``grant_frm`` and ``grant_parity`` hold the values of the last grant (release 1.2).
The SAR samples them only with ``grant_valid``.
After any reset of the grant link (``rst_n``, the core soft reset or the port soft reset) they are zero until the first grant.
In releases 1.0 and 1.1 they return to zero in the ``bclk`` cycle after each grant.
Grants can come in consecutive cycles.
The FRM port keeps its return to zero in every release.

Every grant uses one grant credit, and one ``grant_credit`` pulse returns one.
A grant that arrived with bad parity still uses its credit, and the SAR returns it as usual.
The SAR reports it with a one-cycle ``grant_error`` pulse, which is counted in GRANT_ERRORS and sets IRQ_STATUS[2].

Grants pass through an 8-deep FIFO from the scheduler to the port.
When the FIFO is full, the scheduler waits and the wheel time holds, so no circuit is granted early afterwards.

Pacing
~~~~~~

A decision is made at most once per frame of four ``clk`` cycles, and the wheel time advances by at most one tick per frame.
For a circuit with spacing S units (32 units per tick), the wheel time between decisions k and k+n of that circuit advances by at least (n S - 31) / 32 ticks (with 512 slots of two ticks, (n S - 63) / 32).
At the pads the grant FIFO can release its 8 grants, and those decided while it drains, back to back after a credit stall.
The granted rate of a circuit falls short of its ACR only by the lateness of its decisions, which WHEEL_LAG reports.
A lag above LAG_LIMIT sets IRQ_STATUS[4] (release 1.1), so software learns of an overbooked wheel without polling.

The highest paced rate is one cell per tick, 25.75 M cells/s.
The lowest paced rate is 98.6 cells/s, at the spacing cap of the design plan.
A circuit whose ACR is below it, zero included, is paced at 98.6 cells/s and every one of its cells is an FRM, so the network can raise its rate again.

FRM cells
~~~~~~~~~

The Nrm code k of a circuit gives Nrm = 2^(k+1), from 2 to 256.
The cells-since-FRM count c of a circuit runs from 0 to Nrm - 1.

- A grant is an FRM when c = 0 or the circuit's spacing is at the cap.
- After an FRM or data grant, c becomes (c + 1) mod Nrm.
- An insert onto the wheel sets c to 0, so the first cell after an activation is an FRM.

When the FRM descriptor FIFO (4 entries) is full, an FRM grant goes out as a data cell with ``grant_frm`` low, c stays 0, or counts on if it was above 0, and the circuit's next grant is the FRM.
The FRM port therefore never stalls the wheel.
An FRM holds its entry from its grant until its last word has left the FRM port.

The FRM and inbound ports each carry 2.0 M RM cells/s (25 words at 50 MHz).
The decision rate of 25.75 M/s holds for Nrm of 16 and above.
Below that, FRMs are spaced out by the FRM port at 2.0 M/s, and the grants that would have been FRMs go out as data cells.

Every grant with ``grant_frm`` high has exactly one FRM on the FRM port, and FRMs leave in the order of their grants.
The order between a grant and its FRM at the pads is free.

FRM port
--------

An FRM is a header word (``frm_start`` high, circuit in [9:0], zero in [15:10]) followed at once by the 24 payload words, all with ``frm_valid`` high in consecutive ``bclk`` cycles.
The next FRM can follow in the next cycle.
While ``frm_valid`` is low, ``frm_data`` and ``frm_start`` are zero.

The payload is given in the RM payload table above.
CCR, PCR and MCR are read when the FRM builder takes the grant's descriptor, one or more frames after the grant.
The sender starts an FRM only with an FRM credit, and one ``frm_credit`` pulse returns one FRM buffer.

Credits
-------

All three links start with zero credits after any reset that includes them.
The receiver of each link then returns its full depth, one pulse per ``bclk`` cycle.

.. list-table:: Credit start-up
   :header-rows: 1
   :widths: 14 18 36 32

   * - link
     - receiver and depth
     - first credit pulse
     - RTL figure
   * - inbound
     - Katydidon-ABR, 8 messages
     - within 8 ``bclk`` cycles after the link has left reset and the init sweep has ended
     - 3 ``bclk`` rising edges after ``init_done`` is set, measured in simulation of the RTL
   * - grant
     - SAR, its grant depth
     - not before the first ``in_credit`` pulse after the reset
     - rule for the SAR
   * - FRM
     - SAR, its FRM buffers
     - not before the first ``in_credit`` pulse after the reset
     - rule for the SAR

Measured at the pads, the first ``in_credit`` pulse comes at most 10.5 us after ``rst_n`` rises or after the last ``spi_sclk`` edge of the write that releases a core soft reset.
After a port soft reset alone it comes at most 0.5 us after the last ``spi_sclk`` edge of the releasing write.

The grant and FRM credit counters are 8 bits wide, so at most 255 of each may be outstanding.
A credit pulse that arrives while its link is in reset is lost.

Rates and requests
------------------

Rates, ER and the parameter fields use the 16-bit rate format of TM 4.0 (design plan, section Rate arithmetic), with bit 15 zero.
A BRM updates the circuit's ACR by the increase, decrease and clamp rules of that section, and the new ACR becomes a new spacing.
ACR results are rounded by dithered truncation, whose dither word depends on every request that the rate pipeline has taken since the core reset.
A testbench that does not follow the order in which requests are taken allows one mantissa step of difference in ACR.

The new spacing is used by the first decision of the circuit in a frame after the spacing write.
A BRM popped from the message FIFO reaches its spacing write within 14 ``clk`` cycles when nothing contends.

Events
~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - circuit state
     - outcome
   * - active
     - off the wheel
     - sets the active flag, loads ACR by INIT, and inserts the circuit one tick ahead of the wheel time once the INIT spacing is written
   * - active
     - on the wheel
     - sets the active flag, with no INIT
   * - idle
     - on the wheel
     - clears the active flag, and the circuit leaves the wheel at its next decision without a grant
   * - idle
     - off the wheel
     - none

INIT loads the lower of the stored ACR and ICR, clamped to MCR and PCR.
A short idle period therefore never raises a throttled circuit above its current rate.
The init sweep writes the highest rate (0x7FFF) into every ACR, so the first activation after a reset starts at ICR.
A BRM also updates a circuit that is idle or off the wheel.

Unacknowledged FRMs
~~~~~~~~~~~~~~~~~~~

Each FRM grant increments the circuit's unacknowledged FRM count, which saturates at 255.
A BRM with BN = 0 clears it.
An FRM grant that finds the count, before its increment, at CRM or above asks for a CRM decrease of ACR by CDF.

Parameter table
~~~~~~~~~~~~~~~

.. list-table:: Parameter word (one per circuit, 64 bits)
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - PCR, rate format
   * - [31:16]
     - MCR, rate format
   * - [47:32]
     - ICR, rate format
   * - [51:48]
     - RIF code, factor 2^(code - 15)
   * - [55:52]
     - RDF code, factor 2^(code - 15)
   * - [58:56]
     - Nrm code k, Nrm = 2^(k+1)
   * - [63:59]
     - written as zero, stored and read back as written

No field is checked.
When MCR is above PCR, MCR wins, since the MCR clamp is applied last.
The table is kept through every reset and is not swept.
A write that is being carried out when ``rst_n`` falls leaves its word with either the old or the new value.
Its contents are undefined after power-up, and MBIST leaves every word zero.
Software writes a circuit's word before the SAR activates the circuit.

SPI
---

A transaction is 32 ``spi_sclk`` cycles while ``spi_cs_n`` is low, most significant bit first.
``spi_mosi`` is sampled on the rising edge.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31]
     - 1 write, 0 read
   * - [30:24]
     - register address
   * - [23:16]
     - turnaround, ignored
   * - [15:0]
     - write data from the master, or read data on ``spi_miso``

For a read, bit 15 of the data appears on ``spi_miso`` after the 16th rising edge and bit 0 after the 31st, each sampled by the master at the next rising edge.
``spi_miso`` is low at every other time.
The read request reaches the register file after the 8th rising edge, and the value is latched for the data phase at the 16th.
A write takes effect within 6 ``clk`` cycles after the 32nd rising edge.
Reads have no side effects, so a transaction cut short by ``spi_cs_n`` has none.
Every read sees every earlier write.

.. list-table:: SPI timing
   :header-rows: 1

   * - parameter
     - value
   * - ``spi_sclk`` period
     - at least 100 ns
   * - ``spi_cs_n`` falling to the first rising edge of ``spi_sclk``
     - at least 50 ns
   * - last rising edge of ``spi_sclk`` to ``spi_cs_n`` rising
     - at least 50 ns
   * - ``spi_cs_n`` high between transactions
     - at least 200 ns

Registers
---------

Registers are 16 bits wide at 7-bit addresses.
Unlisted addresses and unused bits read 0, and writes to them are ignored.
Every register is reset by ``rst_n`` only and keeps its value through both soft resets.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - addr
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - RO
     - 0x4B41
     - chip identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x0000
     - [0] core soft reset, held while 1; [1] port soft reset, held while 1
   * - 0x02
     - STATUS
     - RO
     - 0x0000
     - [0] init sweep done (clear while the core is held and until the sweep after it ends), [1] MBIST busy, [2] MBIST done, [3] MBIST done and every macro passed
   * - 0x03
     - IRQ_STATUS
     - RW1C
     - 0x0000
     - [0] CRC error, [1] malformed message, [2] grant error, [3] MBIST done, [4] wheel lag above LAG_LIMIT (release 1.1)
   * - 0x04
     - IRQ_ENABLE
     - RW
     - 0x0000
     - [4:0] enables for the IRQ_STATUS bits ([4] from release 1.1)
   * - 0x05
     - CRM
     - RW
     - 0x0020
     - [7:0] limit of unacknowledged FRMs
   * - 0x06
     - CDF
     - RW
     - 0x000B
     - [3:0] CDF code, factor 2^(code - 15), so the reset value gives 1/16
   * - 0x08
     - PARAM_CIRCUIT
     - RW
     - 0x0000
     - [9:0] circuit for parameter access
   * - 0x09
     - PARAM_COMMAND
     - W, R
     - 0x0000
     - write [0] = 1 reads the table word into PARAM_DATA, [1] = 1 writes PARAM_DATA to the table; reads [15] busy
   * - 0x0A to 0x0D
     - PARAM_DATA0 to PARAM_DATA3
     - RW
     - 0x0000
     - parameter word bits [15:0], [31:16], [47:32], [63:48]
   * - 0x10
     - CRC_ERRORS
     - RO
     - 0x0000
     - BRMs dropped for CRC errors, saturating
   * - 0x11
     - MALFORMED
     - RO
     - 0x0000
     - malformed messages and stray words, saturating
   * - 0x12
     - GRANT_ERRORS
     - RO
     - 0x0000
     - ``grant_error`` pulses, saturating
   * - 0x13
     - DECISIONS
     - RO
     - 0x0000
     - grants issued by the scheduler, low 16 bits, wrapping
   * - 0x14
     - WHEEL_LAG
     - RO
     - 0x0000
     - [9:0] lag of the service pointer behind the wheel time, in ticks
   * - 0x15
     - WHEEL_LAG_MAX
     - RW
     - 0x0000
     - [9:0] largest lag seen; a write of any value clears it, and it then follows the lag from the next cycle
   * - 0x16
     - LAG_LIMIT
     - RW
     - 0x03FF
     - [9:0] wheel lag limit for IRQ_STATUS[4] (release 1.1)
   * - 0x18
     - MBIST_CONTROL
     - W
     - 0x0000
     - write [0] = 1 starts MBIST; acts only while the core soft reset is held; reads 0
   * - 0x19
     - MBIST_RESULT
     - RO
     - 0x0000
     - [5:0] pass per macro, [8] done
   * - 0x1A to 0x1F
     - MBIST_FAIL_ADDR0 to MBIST_FAIL_ADDR5
     - RO
     - 0x0000
     - [9:0] first failing address, [15] the macro failed

The MBIST macro order, for MBIST_RESULT bits and the MBIST_FAIL_ADDR registers, is 0 ``u_param_ram``, 1 ``u_link_ram``, 2 ``u_rate_ram``, 3 ``u_spacing_ram``, 4 ``u_arrival_ram``, 5 ``u_slot_ram``.

Parameter access
~~~~~~~~~~~~~~~~

A read sets PARAM_CIRCUIT and writes 1 to PARAM_COMMAND, then reads PARAM_DATA0 to PARAM_DATA3.
A write sets PARAM_DATA0 to PARAM_DATA3 and PARAM_CIRCUIT, then writes 2 to PARAM_COMMAND.
With both command bits set only the write is done.
The access uses the register file's phase of the frame and ends within 8 ``clk`` cycles, long before the next SPI transaction can read busy.
A command written while busy is set is ignored.
The frame keeps running under a core soft reset, so software can load the table while the core is held.
While MBIST runs, a command stays pending with busy set and is carried out when MBIST ends, with PARAM_CIRCUIT and PARAM_DATA as they stand then.

MBIST
~~~~~

Software sets CONTROL[0], writes 1 to MBIST_CONTROL, polls STATUS[2] and reads the results.
One March C- pass over all six macros takes about 10,240 ``clk`` cycles and ends within 11,000.
The core stays held until MBIST ends, even if CONTROL[0] is cleared earlier.
A new start clears the previous results.
Clearing CONTROL[0] afterwards runs the init sweep, and the parameter table must then be written again.

Interrupt
---------

``irq`` is high while any IRQ_STATUS bit is set with its IRQ_ENABLE bit.
An IRQ_STATUS bit is set by its event and cleared by writing 1 to it.
When an event and a clear meet in one cycle, the bit stays set.

The event of IRQ_STATUS[4] is a level: the bit is set in every ``clk`` cycle in which WHEEL_LAG is greater than LAG_LIMIT.
A clear while the lag stays above the limit is therefore followed by a set in the next cycle.
A lag equal to the limit does not set it.
WHEEL_LAG saturates at 0x3FF, so at the reset value of LAG_LIMIT the bit is never set, and software written for release 1.0 sees no difference.
In operation WHEEL_LAG never exceeds 256, since the wheel time holds while it is 256 ticks ahead of the pointer (design plan, section Scheduler), so a LAG_LIMIT of 256 or more never sets the bit.
``irq`` leaves through a ``bclk`` register and follows a change of IRQ_STATUS within 4 ``bclk`` cycles.
It is low while ``rst_n`` is low or the port soft reset is held.

Resets
------

Each message FIFO, grant FIFO and FRM descriptor FIFO forms a link with its credit counters on both sides.
The inbound parser belongs to the inbound link and the FRM sender to the FRM link.
A link is reset as a unit, on both sides, by ``rst_n`` and by either soft reset.
The SAR resets its side of every link with it.
A link reset drops everything the link held, partial messages and FRMs included, and sets the credits on both sides to zero.
The receivers then return their depth as given under Credits.

.. list-table::
   :header-rows: 1
   :widths: 16 38 28 18

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``rst_n`` low
     - all logic and registers; the init sweep runs afterwards
     - the parameter table
     - 200 ns, with ``clk`` and ``bclk`` running when it rises
   * - core soft reset, CONTROL[0]
     - scheduler, rate pipeline with its dither word, FRM builder, the three links (the frame keeps running); the init sweep runs at release, leaving every circuit idle and off the wheel
     - registers, counters, MBIST results, parameter table, ``irq``
     - 1 us
   * - port soft reset, CONTROL[1]
     - the three links and the ``irq`` output register
     - scheduler and rates, so circuits stay on the wheel and the wheel time holds while there are no grant credits; registers
     - 1 us
   * - ``spi_cs_n`` high
     - SPI shift logic
     - the request handshake into ``clk`` and the held word, which only ``rst_n`` resets
     - 200 ns

A soft reset is held from the SPI write that sets its bit until the write that clears it.
Two consecutive SPI writes are at least 3.4 us apart, so the 1 us minimum is always met.
After a core soft reset the SAR sends an active event for every circuit it wants paced.
In test mode the reset synchronizers are bypassed and ``rst_n`` drives the flops directly.

No port takes a transfer while the logic behind it is in reset:

- The inbound port ignores ``in_data`` and keeps ``in_credit`` low while its link is in reset, and returns no credit until the init sweep has ended.
- The grant and FRM ports keep ``grant_valid`` and ``frm_valid`` low and ignore ``grant_credit``, ``grant_error`` and ``frm_credit`` while their links are in reset.
- The SPI slave ignores ``spi_sclk`` and drives ``spi_miso`` low while ``rst_n`` is low or ``spi_cs_n`` is high.
- A parameter command waits while MBIST runs, as given under Parameter access.

The first transfer after a reset is allowed as follows: an inbound message in the cycle after the first ``in_credit`` pulse, a grant credit or FRM credit in the cycle after that pulse, and an SPI transaction as soon as ``rst_n`` is high.

Where requests meet
-------------------

The four-phase frame gives each shared macro port one owner in each phase (design plan, section Frame), so no two units ever drive one port in one cycle.
The table gives every other place where two requests can meet.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - a decision and an event on one slot or circuit
     - They never share a frame, because the scheduler runs one operation (decision, event or insert) per frame and each operation sees every write of the one before it. The order between a waiting event and a due decision is free. An idle event taken before the circuit's decision removes it without a grant, and one taken after lets that grant out and removes the circuit at its next decision. An active event taken after a decision that saw the active flag clear finds the circuit off the wheel and activates it with INIT.
   * - two appends to one slot in one frame (the operation and the mover)
     - The mover runs in the same frame after the operation, and slot words, far list heads, links and bitmap bits written by either are forwarded to the other in both directions. Both appends land, the operation's first and the mover's second.
   * - a spacing write and a scheduler read of the same circuit
     - The new spacing is used from the frame after the write. A read in the frame of the write uses the old spacing.
   * - a BN = 0 clear and an FRM grant of the same circuit
     - The clear is ordered in the scheduler's pipeline. A clear that arrives while that circuit's FRM grant waits for a grant credit is applied after the grant's increment, so the count ends at 0.
   * - two rate requests for one circuit in flight
     - INIT goes before CRM decrease, and CRM decrease before BRM, when they wait together. ACR is forwarded between requests in flight, so each applies to the result of the one before.
   * - an SPI parameter write and traffic on the same circuit
     - The write takes effect from the next frame's read. A request already in flight uses the old or the new word, and the order is free.
   * - an FRM build and a rate update of the same circuit
     - CCR is the ACR before or after the update, and the order is free.
   * - an FRM grant with the descriptor FIFO full
     - The grant is a data cell and the circuit's next grant is the FRM.
   * - a full message FIFO
     - The SAR must not send without a credit. A message that completes with no free entry is dropped and counted as malformed, and returns no credit.
   * - a full grant FIFO, or no grant credit
     - The decision waits and the wheel time holds.
   * - no FRM credit
     - FRMs wait in the descriptor FIFO. Once it is full, FRM grants are deferred as above.
   * - a link reset and traffic on that link
     - Everything the FIFO held is dropped, partial messages and FRMs included. Credits on both sides go to zero, and the receiver returns its depth afterwards.
   * - a spacing write and a count write on ``u_spacing_ram`` port B
     - The rate pipeline writes bits [23:0] in phase 1 and the scheduler bits [31:24] in the other phases, through the bit mask, so they never meet.
   * - an IRQ_STATUS event and a write-1-clear of that bit
     - The bit stays set.
   * - a PARAM_DATA write and the return of a parameter read
     - The table word from the read is kept.
   * - MBIST_CONTROL start without the core soft reset
     - Ignored.

Test mode
---------

With ``test_mode`` high, a clock mux at the ``bclk`` and ``sclk`` tree roots selects ``clk``, so every flop runs on ``clk``, and the reset synchronizers are bypassed.
Eight scan chains run from ``in_data[k]`` to ``frm_data[k]`` for k = 0 to 7, with lengths within 5% of each other.
``scan_en`` high shifts the chains at up to 25 MHz (40 ns), and ``scan_en`` low captures.
The board timing applies against ``clk`` in this mode.
The shift-mode constraints leave ``scan_en`` free rather than fixing it, so the capture paths between the trees are timed as well as the shift paths.
