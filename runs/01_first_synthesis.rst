First synthesis: cell count and lane count
==========================================

The first synthesis of the full RTL (eight lanes, all units, slow corner,
clk_core at 7.142 ns, registers kept as written) gave:

==============================  ==========
figure                               value
==============================  ==========
cells                               117365
cells without buffers and ties      111329
flip-flops                           20294
cell area (um2)                    1881210
SRAM area (um2)                     745444
==============================  ==========

This is about four times the planned 30,000 cells. A word-level look at
one lane (about 12,000 to 14,000 cells and 2,170 flip-flops a lane) showed
the cause: variable bit selects on the 192-bit slice vectors, which become
barrel shifters, about 37 read and 36 write ports on per-band arrays, each a
16:1 multiplexer or a decoder, 16 parallel centring subtractors and 16
parallel band-sum adders. The score unit added about 12,000 cells with its
parallel 36 x 24 and 25 x 25 multipliers.

Decision
--------

The lane count stays at eight. Six lanes would not save the lanes' cost in
proportion, and the six-lane memory map needs 308 words, more than the
SRAM's 256 (the model's memory-map check). The cause is the structure of
the RTL, not the lane count, so the lanes are restructured (per-band data in
rotating registers with one centring subtractor and one band-sum adder,
fixed-slot assembly writes, one rounding unit) and the score unit's
multipliers are made sequential over the 16 cycles between projections.
The specification is unchanged by this.
