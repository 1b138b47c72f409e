Release 2.0.1 verification
==========================

Release 2.0.1 adds the threshold floor ``FLOOR`` (address 5, RW, reset 0,
31 bits) to release 2.0 as an ECO. A pixel is flagged when its line's
reference is valid, ``16 * score > M * reference`` and ``score > FLOOR``. The
RTL, the reference model and the testbench of release 2.0 stay as they are
and locked. ``make eco-sources`` copies ``rtl/``, ``model/`` and ``tb/`` into
``build/eco/src`` and applies the patches below in this order, and
``eco/design.json`` points sign-off at that copy.

=====================  ==========================================================================
patch                  change
=====================  ==========================================================================
``rtl.patch``          the register, its holding register and shadow, the active copy taken at
                       each ``s_pix_tuser`` beat, the copies that travel with the frame, and the
                       floor compare in the score unit
``model.patch``        the model takes the floor with the threshold multiple at each image start
                       (an extra argument of ``beat()``, 0 when left out) and flags only a score
                       above it
``bench.patch``        address 5 reads the written bits 30:0 and is acknowledged as a shadow
                       write, and every model candidate gets the floor of its register history
=====================  ==========================================================================

The bench patch touches address 5 and the flag check alone. The
``config`` run still writes 0xFFFFFFFF to every address from 5 to 15 and
reads them back, so address 5 now reads 0x7FFFFFFF, and addresses 6 to 15
still read 0 and are acknowledged in the cycle after the request. The
locked bench cannot pass on the patched RTL. Built by hand on the patched
RTL, its ``config`` run stops with ``ERROR write of address 5 acknowledged
after 6 cycles`` and ``ERROR register 5 read 0x7fffffff, expected
0x00000000``.

Floor cases
-----------

``eco/floor_cases_tb.sv`` is a directed test of the patched RTL, built in
Verilator with ``--assert`` and the kit's SRAM and cell models, as the
stream cases are. It drives every functional port, feeds every accepted
beat to the patched model and compares every score beat with it. Where an
image starts while a register transfer is open, or while a register reset
is held, the test follows one model for each value that the shadow may hold
and keeps those whose scores and flags go on matching. It also keeps the
flag that release 2.0's rule gives each pixel, so that it can count the
flags that the floor suppressed.

The scene is background with bright anomalies at pixels 7, 57, 107, 157
and 207 of a line (scores of about 6 to 13 million) and moderate ones at
pixels 17, 67, 117, 167 and 217 (about 0.2 to 1.1 million). The threshold
multiple is 0.5, so background pixels are flagged as in a uniform scene.
Each phase warms up with five lines after a core reset where no valid
reference is left, and fails where its case is not reached, for example
when no flag was decided by the floor or when the flags of an image do not
show which of its possible values it took.

======================  =======================================================================
phase                   case
======================  =======================================================================
``zero``                FLOOR 2,000,000, then FLOOR 0 for two lines: every flag equals release
                        2.0's rule
``image_write``         FLOOR 50,000,000 written in the second line of an image: the image
                        keeps 2,000,000 to its end and the next image takes the new value. A
                        new image offered at the acknowledge of the next write takes that write
``meeting``             THRESHOLD then FLOOR, and FLOOR then THRESHOLD, back to back, with an
                        image start offered 0, 6, 12 and 18 cycles into the second write
``largest``             0xFFFFFFFF reads back as 0x7FFFFFFF and flags nothing. Bit 31 alone
                        reads back as 0 and gives release 2.0's flags
``equal``               FLOOR equal to a bright anomaly's score, predicted by the model,
                        suppresses it, and FLOOR one below flags it
``cfg_reset``           ``rst_cfg_n`` during a FLOOR write: the write is lost and the next image
                        takes the reset value 0. Then ``rst_cfg_n`` held across an image start
``core_reset_write``    FLOOR written during a core reset is acknowledged within three
                        ``clk_cfg`` cycles and applies to the first image after it
``core_reset_line``     ``rst_core_n`` in mid-line while a FLOOR write is under way: the core
                        takes the new value after the reset
======================  =======================================================================

``+phases=NAME,...`` runs a selection. The run ends with ``floor cases:
PASS`` or ``floor cases: FAIL``. ``eco/floor_cases_fault.patch`` removes the
floor compare from the score unit of a copy of the patched RTL, and ``make
floor-cases-fault`` runs every phase but ``zero`` on it, each of which must
fail on a flag above the floor (``ERROR score beat N: expected score S flag
0 ..., got score S flag 1 ...``).

Running the checks
------------------

Give the targets the CPUs that are free, for example::

    make eco-bench floor-cases floor-cases-fault CPUS=8-11 THREADS=4

========================  ===========================================================================
target                    what it does
========================  ===========================================================================
``eco-bench``             sign-off's lock, design and bench checks on the ECO configuration
``eco-bench-fault``       builds the patched bench on release 2.0's RTL, and passes only if the
                          ``config`` run fails on address 5
``eco-bench-four-state``  the patched bench's ten runs in the four-state simulator
``eco-model-test``        the reference model's own tests on the patched model
``floor-cases``           builds the floor cases on the patched RTL and runs every phase
``floor-cases-fault``     runs seven phases on the copy without the floor compare, and passes only
                          if each fails
``eco-mutants``           sign-off's mutant check on the ECO configuration
``eco-coverage``          sign-off's coverage check on the ECO configuration
========================  ===========================================================================

``make ci`` runs ``eco-bench``, ``floor-cases`` and ``floor-cases-fault``.

Results
-------

Every figure below comes from the patches of commit 66af49e, which the
later commits leave unchanged, run on four CPUs (``CPUS=8-11``) from an
empty build folder. The mutant and coverage checks ran at commit 3c2802c,
the others at commit b4da4fc.

========================  ======  ======================================================================
target                    time    result
========================  ======  ======================================================================
``eco-bench``             41 s    ``PASS lock``, ``PASS design``, ``PASS bench`` (14 of 14 items, ten runs
                                  in 12.5 s of simulation), 160 cycles a pixel, latency 167 cycles,
                                  spread 0
``eco-bench-four-state``  34 s    all ten runs passed
``eco-bench-fault``       37 s    ``ERROR register 5 read 0x00000000, expected 0x7fffffff``, seen to
                                  fail
``floor-cases``           35 s    ``floor cases: PASS``, 8,558 scores compared over 1,371,462 core
                                  cycles in 10.2 s
``floor-cases-fault``     35 s    each of the seven phases seen to fail on a flag above the floor
``eco-model-test``        65 s    6 passed, 1 failed: ``stream_rules``, the known miss of release 2.0
``eco-mutants``           466 s   all 90% (27 of 30), control 70% (14 of 20), nine survivors
``eco-coverage``          42 s    lines 99.47% (1,318 of 1,325), branches 98.92% (641 of 648)
========================  ======  ======================================================================

Release 2.0 gave 90% and 75% with eight survivors, and 99.47% of lines and
98.91% of branches. No line or branch of the ECO is left uncovered. The
floor cases also passed with the seeds 1 to 12 (``+verilator+seed+N``), and
in every seed the meetings saw images take both the old and the new value.

Surviving mutants
-----------------

Eight of the nine survivors are those of release 2.0 (``tb/README.rst``).
Their numbers from 100 on moved by one, so release 2.0's 100 and 108 are
101 and 109 here. The new survivor is 100.

======  =============================================  ===================================================
mutant  change                                         what catches it
======  =============================================  ===================================================
100     the active FLOOR copied from the shadow in     No bench run writes FLOOR while an image runs and
        every cycle but the image start, not only at   flags depend on it. The ``image_write`` and
        it                                             ``cfg_reset`` phases of the floor cases fail on it
                                                       (``ERROR score beat 2411: expected score 6866586
                                                       flag 1 ..., got ... flag 0``), seen once on a copy
                                                       of the patched RTL with the change made by hand
======  =============================================  ===================================================

The floor cases do not count in sign-off's mutant figures, which come from
the bench's ten runs. A trial in the build folder ran the mutant check with
a configuration that includes the ECO's and adds the floor cases as an
extra bench, on a copy of the test that also prints ``BENCH PASS``. Mutant
100 was caught there, and the figures were 90% and 75% (15 of 20). Sign-off counts an extra bench only outside a
release, and notes 70% for the bench alone, which is what binds at a
release.

Misses
------

The control mutant figure of the ECO configuration is 70%, within
sign-off's bar of 70% but below release 2.0's 75%. Catching mutant 100 in
the bench needs a FLOOR write inside an image in one of its runs, which
goes beyond the patch that design review finding E1 allows.
