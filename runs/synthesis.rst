Synthesis
=========

Synthesis at the slow corner (1.08 V, 125 C), before scan insertion, for clk_core at 7.142 ns.

==============================  ==========
figure                               value
==============================  ==========
cells                                93770
cells without buffers and ties       87567
flip-flops                           19606
clock gates                              9
cell area (um2)                    1627762
SRAMs                                    8
SRAM area (um2)                     745444
total area (um2)                   2373206
==============================  ==========
