Sign-off on the routed layouts
==============================

These runs judged the final database, DEF and GDS of ``make gds views`` with
the whole sign-off, from a configuration in the build folder that includes
``signoff/colonsay_had.toml`` and adds ``[decks] extra_rules = false``, on
eight cores. The extra rules are left out of a block of this size, as at a
release. A whole run takes about 31 minutes, most of it drc, lvs, mutants
and the gate-level benches.

Run 1, mixed netlists
---------------------

The RTL changed after the layout was built, and a later ``make
equivalence`` rebuilt the synthesized and placed netlists but not the
stages after them. Sign-off then
compared a final netlist of the old RTL with the new one: equiv found 3,795
registers whose next states differ, rtl 3,814, and the gate-level benches
and the power workload failed on the final netlist. drc, lvs, routing,
antenna, timing and the layout checks passed. Nothing was concluded from the
logic checks, and the next run rebuilt everything from one RTL.

Run 2, one RTL without clock gates
----------------------------------

=====================  ====================================================
check                  result
=====================  ====================================================
passed                 26, among them equiv, gatesim, power, ir, lvs, slack
size                   90,488 cells, buffers and ties aside, against 90,000
rtl                    16 registers, ``frame_first`` and ``frame_last`` of
                       each lane, differ from the RTL
drc                    520 markers of NW.b1 between the middle SRAMs
record                 no row in ``runs/signoff.csv`` yet
=====================  ====================================================

Setup slack was +0.426 ns, hold +0.083 ns, power 174 mW. The middle SRAMs
then stood 1 um apart. Their n-wells reach their facing edges and need 1.8
um of p-well between them, and abutted, as in run 1, their Metal2 breaks
M2.b across the shared edge, though inside both boxes. They now stand 2 um
apart. The rtl misses are registers that the equivalence check proves equal to the RTL
from reset (``make equivalence`` passed on the same netlist), so they are
left to the synthesis and sign-off configuration, not the layout.

Run 3, clock gates and the 2 um gap
-----------------------------------

With 1,563 clock gates the design has 72,353 cells after synthesis and a
core of 3,159 x 1,977 um. The layout checks were run alone: placement,
antenna, grid, macros, slack, routing, drc and lvs all passed, with setup
slack +0.874 ns and hold +0.037 ns over all modes and corners, 1,979,200
um2 of cells and 5,351,400 um of wire. The kit's deck reports no marker
outside the SRAMs.
