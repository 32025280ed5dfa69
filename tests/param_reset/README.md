# Parameter table under rst_n

The parameter table is kept through every reset (Katydidon-ABR interface, section Parameter table), and rst_n may fall at any moment, also while software writes the table.
The parameter macro `u_core.u_param_ram.u_macro` must therefore see its inputs change only at rising edges of clk, including when rst_n falls between two edges.
If its MEN, WEN, ADDR or DIN moved between edges, the macro could store a partly cleared word or write the wrong address.

This testbench (`param_reset_tb`) drives the chip at its pins only, over SPI as in the interface's section Parameter access, and watches the macro's pins by hierarchical name.
It runs on the RTL or on a flat gate-level netlist.

## Cases

Each seed runs 22 cases, and each case goes as follows:

1. rst_n falls at a random point of a clk period, stays low for 210 to 300 ns and rises, and we wait for STATUS[0].
2. Distinct random words are written to N - 1, N + 1, four circuits on average that differ from N in one address bit, and two random circuits.
   Every write must appear at the macro once, at its circuit and with its word.
   The edge of each write at the macro ends a phase 3 cycle, which gives the frame phase of every later cycle.
3. The old word of N is written with PARAM_COMMAND started at a chosen frame phase and clk offset.
   The edge W at which the macro takes this write is noted.
4. The new word of N is written with the same start, and rst_n falls during the cycle that starts at edge W + k, in the high or the low half of clk.
5. After the reset and the init sweep, every loaded circuit is read back.

The cases step k from -8 to +2 and take both halves of clk for each, so every frame phase is covered, and the write is lost in some cases and done in others.

## Checks

- No input of the macro (A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, A_DLY and the A_BIST pins) changes at a time other than a rising edge of clk. Each change is printed as a `VIOLATION` line with the pin, its time and its distance from the last rising edge.
- Every circuit other than N reads back its word, and N reads either its old or its new word. N must read the new word exactly when the macro was seen taking the write.
- The writes seen at the macro match the writes issued, and the write under reset, when it is done, comes at edge W.
- The run must have seen writes of N at the macro, both outcomes of the write under reset, all four frame phases and both halves of clk.

Any failure, a watchdog expiry, a time-out of the script or a missing `PARAM RESET PASS` line fails the run.

## Running

```
RTL_DIR=path/to/rtl tests/param_reset/run.sh
NETLIST=path/to/final.v tests/param_reset/run.sh
```

| variable | default | use |
| --- | --- | --- |
| `RTL_DIR` | `rtl` | RTL folder to build |
| `NETLIST` | | flat netlist to build instead of the RTL |
| `PARAM_RESET_SEEDS` | `1 2 3 4` | seeds, run four at a time |
| `PARAM_RESET_BUILD` | `build/param_reset` | build and log folder |
| `PARAM_RESET_TIMEOUT` | 300 | time limit of one seed in seconds |
| `PARAM_RESET_BREAK` | | patch applied to a copy of the RTL |

On a netlist the standard cells and pads are built from the typical Liberty without delays, the SRAM macros use the kit's behavioural models, and the clock gate uses the testbench's model.
Each seed writes its log to the build folder.

## Bad cases

The patches under `tests/cases/param_reset_bad` break a copy of the RTL, and the run must then fail:

| patch | applies to | expected failure |
| --- | --- | --- |
| `write_address_flipped.patch` | release 1.2 and earlier, and the edge reset of the table | writes at the wrong circuit and wrong words read back |
| `table_reset_async.patch` | RTL whose table registers take rst_n at a clk edge | `VIOLATION` lines on A_DIN, A_ADDR, A_MEN and A_WEN |

An RTL whose table registers clear as soon as rst_n falls fails with the same `VIOLATION` lines.
