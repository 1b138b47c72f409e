Colonsay-HAD interface
======================

``colonsay_had`` has a pixel stream in, a score stream out, a register port
and the test ports. The pixel and score streams follow AXI4-Stream: a beat is
transferred in a cycle in which both ``tvalid`` and ``tready`` are high at the
rising edge of ``clk_core``. The register port is a request/acknowledge port
on ``clk_cfg``. This document gives what you see at the ports, and the outcome
wherever two requests can meet.
The integration notes give the pins' places, the port budgets and the hand-off views.
It describes releases 3.0, 3.1, 3.1.1 and 3.2. The ports, the register map
and everything seen at them in releases 3.0 and 3.1 are those of release
2.0.1, which added the ``FLOOR`` register to release 2.0. Release 3.2 behaves
as release 3.1, except that a core reset no longer loses a STATUS event that
is already on its way (see STATUS). Release 3.1.1 refuses a ``THRESHOLD``
write whose multiple is 0 and reads a new ``ID``, and nothing else changes.
Release 3.2 does not contain that change. Where release 2.0 or release 3.1.1
differs, the text says so.

Ports
-----

====================  ===  =====  ========  ===========================================
port                  dir  width  clock     function
====================  ===  =====  ========  ===========================================
``clk_core``          in   1                core clock, 160 MHz or 140 MHz
``clk_cfg``           in   1                register clock, 50 MHz, asynchronous to
                                            ``clk_core``
``rst_core_n``        in   1                core reset, active low, asynchronous assert
``rst_cfg_n``         in   1                register reset, active low, asynchronous
                                            assert
``s_pix_tdata``       in   32     clk_core  two samples: band 2i in 11:0, band 2i+1 in
                                            27:16; bits 15:12 and 31:28 are ignored
``s_pix_tvalid``      in   1      clk_core  beat valid
``s_pix_tlast``       in   1      clk_core  last beat of a line, checked only
``s_pix_tuser``       in   1      clk_core  first beat of an image
``s_pix_tready``      out  1      clk_core  beat accepted when high with tvalid
``m_score_tdata``     out  32     clk_core  flag in bit 31, score in 30:0
``m_score_tvalid``    out  1      clk_core  score valid
``m_score_tlast``     out  1      clk_core  last score of a line
``m_score_tuser``     out  1      clk_core  first score of an image
``m_score_tready``    in   1      clk_core  score taken when high with tvalid
``cfg_req``           in   1      clk_cfg   request, held until acknowledged
``cfg_we``            in   1      clk_cfg   1 for a write, 0 for a read
``cfg_addr``          in   4      clk_cfg   register address
``cfg_wdata``         in   32     clk_cfg   write data
``cfg_ack``           out  1      clk_cfg   one-cycle acknowledge
``cfg_rdata``         out  32     clk_cfg   read data in a read's acknowledge cycle,
                                            else 0
``scan_en``           in   1      shift     scan shift enable
``test_mode``         in   1      static    test mode: reset pins pass straight
                                            through the synchronizers and clock gates
                                            stay open
``scan_in``           in   8      shift     scan chain inputs
``scan_out``          out  8      shift     scan chain outputs
====================  ===  =====  ========  ===========================================

In functional use ``scan_en`` and ``test_mode`` are held at 0, and
``scan_out`` carries no meaning.

One layout of the block serves two ``clk_core`` grades. It is closed at
160 MHz, and 140 MHz is the grade of the requirements. Every rule in this
document is given in ``clk_core`` cycles and holds at both grades. The table
gives the main counts in time.

=========  ==========  ====================  ======================  =======================
grade      period      a pixel (160 cycles)  latency (167 cycles)    pixels a second
=========  ==========  ====================  ======================  =======================
160 MHz    6.25 ns     1,000 ns              1,043.75 ns             1,000,000
140 MHz    7.142 ns    1,142.7 ns            1,192.7 ns              875,000
=========  ==========  ====================  ======================  =======================

Pixel stream
------------

A pixel is 64 beats, beat ``i`` carrying bands ``2i`` and ``2i+1``. A line is
``LINE_LENGTH`` pixels, counted by the core, and an image is a sequence of
lines that starts with a beat carrying ``s_pix_tuser``. The core takes the
active settings (``LINE_LENGTH``, ``RANK``, ``THRESHOLD`` and ``FLOOR``) from
its shadow copy of the registers at every ``s_pix_tuser`` beat. The settings
then stay fixed until the next ``s_pix_tuser`` beat. Rank, threshold and floor
travel with each pixel through the pipeline.

``s_pix_tready`` is high except in these cases:

* during a core reset, and after it until the reset basis is written and the
  shadow copy holds the current register values, at most 41 cycles after the
  later of the two releases while both clocks run;
* on a pixel's last beat (beat 63), until 160 cycles have passed since the
  previous pixel's last beat was accepted;
* on a pixel's last beat, while the four-entry score FIFO has no room for the
  pixel, counting the pixels in flight. The beat can be accepted from the
  third cycle after the score take that makes room.

``s_pix_tready`` depends on the beat position, not on ``s_pix_tvalid``. Gaps
in ``s_pix_tvalid`` of any length and at any beat position are allowed and
change no result.

Special cases
~~~~~~~~~~~~~

=========================================  ====================================================
case                                       outcome
=========================================  ====================================================
beats after a core reset, before the       accepted and discarded
first ``s_pix_tuser`` beat
``s_pix_tuser`` on beat 0 of a pixel at    new image; the line ends complete and nothing is
a line boundary                            recorded
``s_pix_tuser`` on beat 0 inside a line    new image; the partial line's pixels already have
                                           their scores, the line gets no ``m_score_tlast``
                                           and is discarded for the update, STATUS bit 3
``s_pix_tuser`` on a beat other than 0     the partial pixel is dropped without a score, the
                                           beat starts pixel 0 of a new image, STATUS bit 2
                                           (and bit 3 if the line was not at its start)
``s_pix_tlast`` on a beat that is not      no effect on framing, STATUS bit 0
the line's last
the line's last beat without               no effect on framing, STATUS bit 1
``s_pix_tlast``
``s_pix_tuser`` and ``s_pix_tlast`` on     both rules apply
one beat
=========================================  ====================================================

A line is delimited by ``LINE_LENGTH`` alone. ``s_pix_tlast`` is only
checked.

Score stream
------------

Every accepted complete pixel gives exactly one score beat, in order.
``m_score_tdata[31]`` is the flag and ``m_score_tdata[30:0]`` the score.
``m_score_tuser`` is high on the score of pixel 0 of line 0 of an image, and
``m_score_tlast`` on the score of pixel ``LINE_LENGTH - 1`` of a line. The
latency from a pixel's last beat to its score is 167 cycles while
``m_score_tready`` is high, the same for every pixel and at either grade. A
beat held with ``m_score_tready`` low keeps its data and side bands stable until taken. The
four-entry FIFO absorbs backpressure, and the intake stops at a pixel's last
beat before the FIFO could overflow, so no score is lost. A score waiting in
the FIFO is valid in the cycle after the previous score is taken.

Register port
-------------

A request is presented by raising ``cfg_req`` with ``cfg_we``, ``cfg_addr``
and ``cfg_wdata``, all held until ``cfg_ack`` is high for one cycle. In the
cycle after the acknowledge, a ``cfg_req`` that is still high is a new
request. Reads are acknowledged in the cycle after the request is seen.
Writes of a value in range to ``LINE_LENGTH``, ``RANK``, ``THRESHOLD`` and
``FLOOR`` are acknowledged only once the core's shadow copy holds the new
value. While the core runs, this takes at most 9 ``clk_cfg`` cycles after
the request (8 at 160 MHz), including the wait for the previous write's
transfer to finish. A write that waits for the transfer that follows a reset
takes at most 21 cycles (19 at 160 MHz). The first request after
``rst_cfg_n`` ends can take that long, since it waits for the transfer of
the reset values. While the core is in reset, these writes are acknowledged
in the cycle after the request, from 8 ``clk_cfg`` cycles after
``rst_core_n`` is asserted. One made earlier in the reset can wait for the
transfer that the reset cuts short. Other writes are acknowledged in the
cycle after the request.

========  ===============  ====  ==========  ==========================================
address   register         type  reset       contents
========  ===============  ====  ==========  ==========================================
0         ``ID``           RO    see below   identifier and version
1         ``LINE_LENGTH``  RW    256         pixels per line, 256 to 1,024, in 10:0
2         ``RANK``         RW    8           background rank, 1 to 8, in 3:0
3         ``THRESHOLD``    RW    0x18        threshold multiple, Q4.4, in 7:0 (1 to
                                                 255 in release 3.1.1)
4         ``STATUS``       W1C   0           sticky events, see below
5         ``FLOOR``        RW    0           flag floor, in 30:0 (from release 2.0.1)
6 to 15                    RO    0           reads give 0, writes are ignored
========  ===============  ====  ==========  ==========================================

A write of ``LINE_LENGTH`` or ``RANK`` outside its range leaves the register
unchanged, sets STATUS bit 4 and is acknowledged in the cycle after the
request. Nothing is sent to the core. Unused bits read as 0 and are ignored
on writes.

In release 3.1.1 a write to ``THRESHOLD`` whose bits 7:0 are 0 is refused in
the same way: ``THRESHOLD`` keeps its value, STATUS bit 4 is set and the
write is acknowledged in the cycle after the request. Bits 31:8 are still
ignored, so writes of 0x100 and 0xFFFFFF00 are refused too, and 0x1FF writes
0xFF. A multiple of 0 would reduce the flag rule to a score above ``FLOOR``,
which at its reset value of 0 flags nearly every pixel once the line's
reference is valid. Releases 3.0, 3.1 and 3.2 take a write of 0 and behave
so.

``FLOOR`` is the score that a pixel must exceed to be flagged, in addition to
the threshold rule of the specification. Every value from 0 to 2^31 - 1 is in
range, so a ``FLOOR`` write never sets STATUS bit 4. Bit 31 reads as 0 and
is ignored, so a write of 0xFFFFFFFF reads back as 0x7FFFFFFF. At 0, which
is the reset value, every flag is that of release 2.0. At 0x7FFFFFFF no pixel
is flagged, since every score is below it.

The register map is that of release 2.0.1, which added ``FLOOR``. In
release 2.0, address 5 behaves as addresses 6 to 15: it reads 0, and a write
to it is ignored and acknowledged in the cycle after the request.

============================  ==========
release                       ``ID``
============================  ==========
2.0, 2.0.1, 3.0, 3.1 and 3.2  0x48414401
3.1.1                         0x48414402
============================  ==========

You tell release 2.0 from releases 2.0.1, 3.0, 3.1 and 3.2 by writing a
value other than 0 to address 5, reading it back, and then writing the floor
you want. Releases 2.0.1, 3.0 and 3.1 behave alike at every port and
register. Release 3.2 differs from them only in that a core reset no longer
loses a STATUS event already on its way (see STATUS), and software needs no
test to tell these four apart. Release 3.1.1 is told apart by its ``ID``.

=====  ======================================================================
bit    STATUS event
=====  ======================================================================
0      ``s_pix_tlast`` on a beat that is not the last of a line
1      the last beat of a line without ``s_pix_tlast``
2      ``s_pix_tuser`` inside a pixel (a partial pixel was dropped)
3      ``s_pix_tuser`` inside a line (a partial line was discarded)
4      a register write out of range, which includes a refused ``THRESHOLD``
       write in release 3.1.1
=====  ======================================================================

Writing 1 to a STATUS bit clears it. An event in the same cycle as its clear
leaves the bit set. A core event is set in STATUS at most four ``clk_cfg``
cycles after the ``clk_core`` edge that accepts its beat. An event that comes
fewer than eight ``clk_core`` cycles after another of the same bit waits for
the pulse that carries the first one across, and can take up to eight
``clk_core`` cycles more. This matters when the bit is cleared between the
two. An event of a beat accepted fewer than two ``clk_core`` cycles before
``rst_core_n`` is asserted is lost with the image in flight, and every
earlier event reaches STATUS. After a register reset, an event accepted at
least four ``clk_cfg`` cycles after ``rst_cfg_n`` is released always reaches
STATUS, and an earlier one can be lost while the register file settles.

Where requests meet
~~~~~~~~~~~~~~~~~~~

A write in this table is a write of ``LINE_LENGTH``, ``RANK``, ``THRESHOLD``
or ``FLOOR`` whose value is in range. Each ``FLOOR`` row gives its case as the
flags show it. A refused write is a write to ``THRESHOLD`` whose bits 7:0 are
0 (0, 0x100 and 0xFFFFFF00 among them). The rows of a refused write hold in
release 3.1.1 alone. In releases 3.0, 3.1 and 3.2 such a write is an
ordinary write of the multiple 0 and follows the other rows.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - case
     - outcome
   * - a write acknowledged, then a ``s_pix_tuser`` beat
     - the image uses the new value, on any cycle after the acknowledge
   * - a refused write acknowledged, then a ``s_pix_tuser`` beat
     - the image uses the value that ``THRESHOLD`` held before the refused
       write
   * - a ``FLOOR`` write during an image, acknowledged, then a
       ``s_pix_tuser`` beat
     - the rest of the running image is flagged against the old floor, since
       every pixel carries its own. Every pixel of the new image is flagged
       against the new floor.
   * - a ``s_pix_tuser`` beat accepted before the write's acknowledge
     - the order is free: the image uses either the old or the new value,
       never a mixture
   * - a ``s_pix_tuser`` beat accepted before a refused write's request,
       in its cycle or after its acknowledge
     - the image uses the value held before the refused write, in every
       order, because a refused write starts no transfer to the core
   * - a ``s_pix_tuser`` beat accepted before a ``FLOOR`` write's
       acknowledge
     - the order is free. Every pixel of the image is flagged against the old
       floor or every pixel against the new one, never against a value made
       of bits of both.
   * - a write while the core is in reset
     - acknowledged without a transfer, in the cycle after the request once
       the register port has seen the reset (see Register port). The core
       takes the value when it leaves reset, before its first beat.
   * - a refused write while the core is in reset, and one in the first
       ``clk_cfg`` cycle after ``rst_core_n`` ends
     - acknowledged in the cycle after the request, with STATUS bit 4 set.
       The core takes the kept value with the other registers when it
       leaves reset, and the first image after the reset uses it.
   * - a ``FLOOR`` write while the core is in reset
     - acknowledged as any write while the core is in reset. The core takes
       the floor when it leaves reset, before its first beat, and the first
       image after the reset uses it.
   * - ``rst_cfg_n`` during a write
     - the write is lost and the register returns to its reset value, which
       reaches the shadow as a normal transfer after the reset ends; if the
       core took the lost write before the reset, the shadow holds it until
       then
   * - ``rst_cfg_n`` during a refused write, before its acknowledge
     - the write is lost without an acknowledge. ``THRESHOLD`` returns to
       0x18 and STATUS to 0, and 0x18 reaches the shadow as a normal
       transfer after the reset ends.
   * - ``rst_cfg_n`` during a ``FLOOR`` write
     - the write is lost and ``FLOOR`` returns to 0. The 0 reaches the shadow
       as a normal transfer after the reset ends, and images that start after
       that transfer are flagged as in release 2.0. Until then the shadow
       keeps its earlier floor, or the lost write if the core took it, while
       ``FLOOR`` already reads 0.
   * - ``rst_cfg_n`` across a ``s_pix_tuser`` beat
     - the image uses a value the shadow held (the old value, a write lost in
       the reset, or the reset value), never a mixture
   * - ``rst_cfg_n`` across a ``s_pix_tuser`` beat, after a refused write
     - no transfer runs while ``rst_cfg_n`` is held, so an image that starts
       then uses the value that the shadow held before the refused write,
       never 0
   * - ``rst_cfg_n`` across a ``s_pix_tuser`` beat, after a ``FLOOR``
       write
     - the image is flagged against a floor that the shadow held (the old
       floor, the write lost in the reset, or 0), never a mixture
   * - ``rst_core_n`` during a write
     - the write completes in ``clk_cfg``; the core takes the value after its
       reset
   * - ``rst_core_n`` asserted during a refused write
     - the write is refused and acknowledged in the cycle after the request,
       as in run. The core takes the kept value after its reset.
   * - ``rst_core_n`` during a ``FLOOR`` write
     - the write completes in ``clk_cfg``, and the core takes the floor after
       its reset, before its first beat
   * - ``rst_core_n`` in mid-line, with ``FLOOR`` set
     - the image in flight and its scores are lost, and ``FLOOR`` keeps its
       value. The core takes it with the other registers after the reset,
       and the next image uses it. No pixel is flagged before line 5 after a
       core reset, whatever the floor.
   * - the first request after ``rst_cfg_n`` ends
     - served normally; a write waits for the transfer of the reset values
       to finish first
   * - a refused write as the first request after ``rst_cfg_n`` ends
     - seen once the port's reset synchronizer has released it, and
       acknowledged in the next cycle, without waiting for the transfer of
       the reset values. STATUS bit 4 is set, and ``THRESHOLD`` reads 0x18.
   * - the first ``FLOOR`` write after ``rst_cfg_n`` ends
     - it waits for the transfer of the reset values, ``FLOOR`` at 0 among
       them, and is then acknowledged as any ``FLOOR`` write
   * - the first beat after ``rst_core_n`` ends
     - not accepted until the reset basis and the registers, ``FLOOR``
       included, are in the core
   * - a ``FLOOR`` write and a ``THRESHOLD`` write in turn, either first,
       with ``s_pix_tuser`` beats among them
     - the port serves one request at a time, so the second write starts
       after the first is acknowledged. Every transfer to the shadow carries
       all four registers at once, so an image never uses the second write
       without the first. An image that starts between the two acknowledges
       uses the first write and either value of the other register.
   * - a refused write and a write in turn, either first, with
       ``s_pix_tuser`` beats among them
     - the port serves one request at a time. A request held on behind the
       first acknowledge is seen in the next cycle, so a refused write there
       is acknowledged two cycles after the first acknowledge, and a write
       there waits for its transfer as any write. The refused write changes
       no register, so an image that starts after the write's acknowledge
       uses the write, and one that starts before uses the value held
       before it.
   * - a clear of STATUS bit 4 and a refused write
     - they never meet in one cycle, since the port serves one request at a
       time and bit 4 has no other source. The later of the two decides the
       bit.
   * - backpressure on the score of a line's last pixel
     - the score waits with ``m_score_tlast`` high, and the intake keeps
       accepting beats until its pixel-last rule stops it
