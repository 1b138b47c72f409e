Release 3.1.1: a metal-only ECO on the spare cells
==================================================

Release 3.1.1 refuses a ``THRESHOLD`` write whose bits 7:0 are 0, as an
out-of-range write, and reads ``ID`` as 0x48414402. It is made on release
3.1's routed database by connecting spare cells and cutting the branches
that they replace. The base layers, the cells and their places, the ports,
pins, outline and clock tree are release 3.1's. This record follows the
change from the netlist to the layout.

Finding the nets
----------------

The routed netlist has no names for the register port's logic, so
``eco/find_nets.py`` finds the nets by their function. It simulates the
netlist in 4,096 vectors at once, with every register output and port free
and the write data biased towards 0, and compares each net with the RTL's
expressions:

================================  ==============  =============================================
function                          net             polarity, readers
================================  ==============  =============================================
``value_in_range``                ``_030878_``    true, 2 readers
``cfg_addr == 3`` (THRESHOLD)     ``_008184_``    true, 8 readers
read of ``ID`` (request, read,    ``_008197_``    true, 6 readers
address 0)
``cfg_wdata[2:0] == 0``           ``_019255_``    true
``cfg_wdata`` bits 3 to 7         ``net30`` to    the port buffers' outputs, and
                                  ``net34``       ``net4527`` for bit 3
data of ``cfg_rdata[1:0]``        ``_019231_``,   the flops' D nets
                                  ``_019236_``
================================  ==============  =============================================

No net tests ``cfg_wdata[7:0]`` for 0 as a whole, so the change builds that
test from ``_019255_`` and the five data nets.

The change on spares
--------------------

``eco/eco_edit.tcl`` takes the spare group nearest the logic that the
change touches, ``register_port``, 53 um from it, and connects eleven of
its spares. Its own report::

    eco edit: spare_register_port_nor2_1_0 computes cfg_wdata bits 3 and 4 both 0
    eco edit: spare_register_port_nor2_1_1 computes cfg_wdata bits 5 and 6 both 0
    eco edit: spare_register_port_nand2_1_0 computes one of cfg_wdata bits 3 to 6 set
    eco edit: spare_register_port_nor2_1_2 computes cfg_wdata bits 3 to 7 all 0
    eco edit: spare_register_port_nand2_1_1 computes one of cfg_wdata bits 7 to 0 set, with _019255_ (bits 2 to 0 all 0)
    eco edit: spare_register_port_inv_1_0 computes cfg_wdata bits 7 to 0 all 0
    eco edit: spare_register_port_inv_1_1 computes not _030878_ (the value is out of range)
    eco edit: spare_register_port_a21oi_1_0 computes the value in range and not a THRESHOLD write of 0, for 2 readers of _030878_
    eco edit: spare_register_port_mux2_1_0 computes cfg_rdata bit 0, cleared in a read of ID (_008197_)
    eco edit: spare_register_port_mux2_1_1 computes cfg_rdata bit 1, set in a read of ID (_008197_)
    eco edit: spare_register_port_buf_4_0 computes a copy of _008184_ for 2 of its 9 readers, within the fanout of 8
    eco edit: 11 spares used, 28 nets touched, no cell added, removed, moved or resized

The A21OI takes the place of ``value_in_range`` for its two readers, so
the range error, the acknowledge and the shadow write all see the refusal.
The second MUX2 takes its 1 from the group's tie-high. The group keeps 10
spares: 2 flops, 2 NAND2, 1 NOR2, 1 A21OI, 2 O21AI, 1 XOR2 and 1 XNOR2.
The other 49 groups are untouched.

The first version of the edit used ten spares and left the buffer free.
Its sign-off at 160 MHz passed every check but ``electrical``, at all three
corners in every mode::

    FAIL  electrical   19 of 28 items passed, 449 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst _060884_/X 9 (at most 8)

``_060884_`` drives the ``THRESHOLD`` address decode ``_008184_``, which
had eight readers before the AOI21's input joined it. The edit now gives
a net that the new pins would take past the library's fanout of 8 to the
group's BUF4, with the new pins and the old pins nearest the buffer, so
the decode drives seven readers and the buffer, and the buffer two. The
decode net loses a pin and is routed again whole; it has wires on Metal4
but none on a frozen layer.

Layers and routes
-----------------

Before the spares were connected, ``eco/net_layers.py`` listed every
candidate net's layers from release 3.1's DEF. The two data nets into the
``cfg_rdata`` flops that the change cuts, the ``THRESHOLD`` address decode
and two of the group's tie nets have wires on Metal4, so Metal4 and Via3
stay free. The frozen layers are
TopMetal2, TopVia2, TopMetal1, TopVia1, Metal5 and Via4. ``net31`` and
``net32`` (``cfg_wdata[4]`` and ``[5]``) have segments on Metal5, so they
cannot be routed again.

``eco/eco_route.tcl`` routes the 28 touched nets on Metal2 to Metal4 with
the wires of the 713 other nets within 40 um held as special wiring:

* 11 new nets are routed.
* 10 nets that lost a pin are routed again whole: ``_030878_``,
  ``_008184_``, the two ``cfg_rdata`` data nets and six of the group's tie
  nets. None has a wire on a frozen layer, and the stage stops if one has.
* 7 nets that only gained pins keep their wiring, and a branch joins the
  new pins to one of their own Metal2 or Metal3 segments: the five data
  nets, ``_019255_`` and ``_008197_``.

The router left no marker within 0.3 um of a new wire. Its two other
markers lie on the branch nets' old pins, which the stage takes off those
nets while the branches are routed, and are not in the layout.
``make eco-route-fault`` runs the stage with Metal4 and Via3 frozen too,
and it stops on a tie net that loses a pin and has wires on Metal4.
``eco_final.tcl`` found no antenna violation on the spliced routes.

``make eco-masks`` compares every net's routing with release 3.1's: only
the 28 touched nets differ, and the masks that change are Metal1 (via
pads), Via1, Metal2, Via2, Metal3, Via3 and Metal4.

======  ==========================  ========================
layer   routing statements removed  routing statements added
======  ==========================  ========================
Metal1  33                          44
Via1    33                          44
Metal2  101                         156
Via2    38                          69
Metal3  44                          171
Via3    9                           66
Metal4  5                           53
======  ==========================  ========================

Equivalence
-----------

``make eco-synth`` synthesizes the patched RTL with release 3.1's script
(74,451 cells, 71,466 logic cells, 15,689 flip-flops). The ECO's routed
netlist is proved equal to it by sign-off's ``equiv``, and ``lvs`` found
the layout equal to that netlist.

Sign-off
--------

Both ECO configurations were signed off in full with ``--record``, in
turn, on eight threads: ``SIGNOFF PASS`` for ``colonsay_had_eco_160`` and
``colonsay_had_eco``, 31 checks each. ``frozen`` passed 12 of 12 items
(base layers, ports, pins, pin order, outline, clock tree and the six
frozen layers unchanged) with cells added, removed, moved and resized 0
and 28 nets rerouted. Setup is +0.360 ns at 160 MHz and +1.252 ns at
140 MHz, hold +0.082 ns, and power 113.6 mW and 99.4 mW, as on release
3.1. The runs held at most 26.5 and 25.6 GiB in their processes. The
release run from a clean checkout has not run yet.
