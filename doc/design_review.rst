Design review
=============

The plan was reviewed before design work, against the requirements alone,
by working concrete cases through it. Each finding below was shown with a
failing case and fixed in the plan or the specification, without easing a
requirement. A second reading of the plan added D1 and D2, and the reference model's
own tests found D3 to D5 in the first specification. The last
column names the test or run that covers the finding and its latest result.
The runs are the testbench's (``+test=NAME``), the reference model's own
tests (``make model-test``) and the layout runs recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 28 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A last beat held until 160 cycles after the previous frame started,
       with frames starting 7 cycles after their last beat, gives frames
       167 cycles apart.
     - blocks throughput
     - A last beat is held until 160 cycles after the previous last beat.
     - ``workload``: cycles per pixel, and the check that last beats and
       scores are exactly 160 cycles apart at full rate
   * - R2
     - Scoring with E minus the rounded p_k squared flags bright background
       pixels of a flat spectrum at rank 1, since the stored vector's
       squared length is 0.99979.
     - wrong results
     - Each p_k is scaled by the reciprocal square root of its stored
       vector's measured squared length, with 8 fractional bits before
       squaring.
     - model test ``flat_scene`` at rank 1 and 8 against double
       precision; bench ``flat``
   * - R3
     - Power-step sums in 16-bit fields round a 16-count direction under an
       800-count one to zero.
     - wrong results
     - Exact 32-bit sums with w narrowed by a fixed shift, narrowed once
       after the last sample with one exponent for all lanes.
     - model test ``power_step_sums``
   * - R4
     - A featureless line gives a zero norm and a basis that stays zero, and
       vectors beyond the rank at reset were never seeded.
     - wrong results, permanent
     - The step computes (C + aI)U with a floor on a, the reciprocal square
       root of 0 is defined, all eight vectors are seeded at reset.
     - model test ``seeded_basis``; bench ``scenes`` and ``flat`` (core
       reset at rank 1, then rank 8)
   * - R5
     - A one-word intake register per lane loses half a word after a
       one-cycle tvalid gap.
     - wrong results
     - Each lane assembles its whole slice, and sample writes take any free
       SRAM cycle.
     - ``gaps``
   * - R6
     - A change of line length between images, a tuser inside a line or an
       early tlast lets a swap activate an unfinished step.
     - wrong results
     - Lines are delimited by LINE_LENGTH, tlast is only checked, a step is
       made active only when complete and abandoned otherwise.
     - ``lengths``, ``framing``; the update engine's assertion that no swap
       comes before Gram-Schmidt ends
   * - R7
     - Reset synchronizers stitched as scan flops reset the design while a
       0 is shifted through them.
     - blocks scan sign-off
     - In test mode each reset synchronizer passes its pin through, and the
       reset pins are held inactive in shift.
     - scan shift simulation of a 0011 pattern through every chain of
       the routed netlist with the reset pins inactive (``make scan-shift``,
       passed); sign-off's crossings check in shift mode
   * - R8
     - One threshold reference for all ranks flags every pixel after a rank
       change from 8 to 1 and hides anomalies from 1 to 8.
     - wrong results
     - The largest sample score is kept for every rank, and no pixel is
       flagged before line 5 after a core reset (D5).
     - bench ``anomaly`` (rank 8 to 1 to 8 across image starts, core reset
       before an anomaly in line 2)
   * - R9
     - A write acknowledged on clk_cfg before the core holds it lets the next
       image start with the old rank.
     - wrong results
     - A write is acknowledged once the core's shadow holds it, the shadow
       is copied to the active set at the tuser beat, rank and threshold
       travel with each frame.
     - bench ``config``, ``resets``, and ``anomaly`` (``rst_cfg_n`` held
       across a tuser beat)
   * - R10
     - The six-lane fallback needs more than 256 words a lane.
     - blocks the fallback
     - The fallback is not planned further. The model's memory-map check
       reports its size.
     - model test ``memory_map``
   * - R11
     - Update passes confined to a 16-cycle slot with intake writes on odd
       cycles need about 356 frames for a 256-pixel line.
     - blocks the update deadline
     - Update accesses take fixed places across the frame, with operand
       and working registers in each lane.
     - model test ``sram_port``; the lane's assertion of one access a
       cycle in every bench run
   * - R12
     - SRAM input hold of about 1 ns at the slow corner fails by 0.72 ns
       with the SRAM clock level with the lane's registers.
     - degrades margin and area
     - The SRAM clock is taken from an early point of the lane's tree.
     - ``make clock-report`` on the routed layout: SRAM clocks 0.97 to
       1.18 ns ahead of their lane's registers at the slow corner;
       sign-off's hold at both corners, passed
   * - D1
     - A new image that starts after 20 pixels of a line leaves it open
       whether the threshold reference, the running step and the partial
       line's samples survive, so the model and the RTL can differ.
     - wrong results
     - A restart inside a line discards the partial line's samples, sums,
       sample energy and maxima, abandons the running step, and keeps the
       active basis, means and the last complete line's reference.
     - ``framing`` (restart after 20 complete pixels)
   * - D2
     - An asynchronous clk_cfg reset changes the register bus that the
       core's shadow is sampling, so a shadow can capture neither the old,
       the written nor the reset value.
     - wrong results
     - The crossing's data come from a holding register without reset that
       changes only between completed transfers, and the reset values
       cross after the reset as a normal transfer.
     - ``resets`` with the crossing's assertion that the holding register is
       stable while a request is up
   * - D3
     - The first Gram-Schmidt arithmetic saturated the subtraction at 16
       bits, measured stored norms with entries rounded to steps of 8 and
       scaled a 13-bit direction, leaving the Gram matrix up to 0.17 from
       identity at rank 8 and flagging 241 background pixels of a flat
       scene at rank 1.
     - wrong results
     - A 20-bit working register renormalised both ways, a scale pass that
       keeps the 16-bit direction, and an exact stored norm from a coarse
       and a fine pass.
     - model tests ``seeded_basis`` and ``flat_scene``
   * - D4
     - The power step's shift taken from the pixels' energy as scored: after
       a reset the means are zero, so the shift reached about 2^29 and the
       first estimates barely moved from the reset basis.
     - degrades detection
     - The shift comes from the samples' energy about the new means, from a
       sample energy pass per sample.
     - model test ``power_step_sums`` (means and shift exponent)
   * - D5
     - The first estimates are built from the reset basis, far from the
       data, and their Gram matrices are up to about 6 x 10^-3 from
       identity. At rank 8 the bright background of the line they score
       then scores zero, the next line's reference is too small and it
       flags background pixels (12 of 64 flat scenes with flags from line
       3, 3 of 64 with flags from line 4).
     - wrong results
     - A reference is valid only from a line scored with the third
       estimate, so no pixel is flagged before line 5 after a core reset.
     - model test ``flat_scene`` over seeds 1 to 64; bench ``anomaly`` and
       ``workload``
   * - D6
     - With a 13 x 16 lane multiplier the Gram-Schmidt dot and subtraction
       round one operand to 13 bits, and the stored vectors of a background
       with two or three strong directions end up to 6.6 x 10^-3 from
       orthogonal. Bright background pixels (E about 2 x 10^7) then score up
       to 2 x 10^-3 E above their exact residual against the stored basis.
     - wrong results
     - The lane multiplier is 16 x 16, so every product of the update is
       exact, the coefficient is a 16-bit mantissa with an exponent, and
       each vector from the second on gets a second dot and subtraction
       against the first. Measured: Gram entries under 2.5 x 10^-4 from
       the third estimate, scores within 3 x 10^-5 E on the two-direction
       scene. The step takes 17m + 105 frames, 241 at 256 pixels.
     - model tests ``seeded_basis``, ``flat_scene`` and ``stream_rules``
   * - D7
     - On backgrounds with two or three strong directions that change from
       line to line, background pixels are still flagged from line 5 on (up
       to 100 of 256 in a line). The exact residual against the stored
       basis flags as many, and so does an ideal Gram-Schmidt: the estimated
       subspace itself misses part of the background, since one power step a
       line on 8 to 32 samples converges slowly for a weak direction, and the
       threshold is 1.5 times the largest sample residual of one line.
     - degrades detection on such scenes
     - None in this revision. The shift of the power step, the number of
       samples a line and the threshold rule are the candidates, and each
       changes the algorithm of the requirements' reference.
     - model test ``stream_rules`` (listed as a known miss)

Release 2.0
-----------

Release 2.0 moves the lanes' means, next means and band sums into their
SRAMs and keeps the rest of the function as it was (architecture, last
section). Its plan was reviewed against the budgets, by reading the released
specification, the lane RTL and the synthesis records, which found A1 to A4.
The new memory map and slot table were then worked through at limits and
mode changes, by following the lane RTL cycle by cycle and with the model
test ``sram_port``, which found one fault (B8), fixed in the RTL. B1 to B7
and B9 are cases that the map and table survive, with the reason. Bench runs
are the ten runs of the locked testbench, all of which pass on the release
2.0 RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 28 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - A1
     - With one word and one beat of the incoming slice a lane, a pixel sent
       as one 64-beat burst during an accumulation frame loses beats: the
       port is busy every cycle from 148 to 159, lane 7's first word
       completes at 154, and beats arrive at 155 and 156. The first mean
       word has no read slot after 147 either.
     - wrong results
     - The incoming 192-bit slice stays in the assembly register until its
       frame has centred it, and mean word 0 of the next frame is read at
       141 (157 in a sample energy frame).
     - bench ``workload`` and ``gaps`` with the lane's assertions
       ``one_requester`` and ``sample_written_in_time``; model test
       ``sram_port`` (B1)
   * - A2
     - Moving the sample register, the next means and the working values
       into the SRAM adds up to 11 reads to the sample accumulation pass,
       which has six free cycles, and an added pass changes the frames a
       step needs (17m + 105), which decides whether a step completes.
     - wrong results
     - The sample is centred once, in the sample energy pass, into a 208-bit
       register, and u_k and the Gram-Schmidt values stay in the working
       register. Passes and frame counts are those of release 1.1.
     - model test ``sram_port``: 241 frames needed and 238 update passes at
       256-pixel lines and rank 8, as in release 1.1; every bench run
       bit-exact against the model
   * - A3
     - An acceptance of at most 11,000 flip-flops leaves 389 per-band bits a
       lane after the 617 other bits, while A1 and A2 keep 656 and the
       detection operands about 208 more.
     - blocks acceptance
     - Acceptance derived from the rewritten slot table: about 16,000
       flip-flops.
     - synthesis breakdown by unit and register group before and after
       (``runs/09_area_baseline.rst``, ``runs/11_release_2_0.rst``): 15,612
       flip-flops, met
   * - A4
     - An acceptance of at most 50,000 logic cells needs 18,944 cells
       removed, but release 1.1 already gates its register bits, so a moved
       bit saves about 1.4 cells.
     - blocks acceptance
     - Acceptance of about 62,000 logic cells, with further cuts only where
       the breakdown shows their source.
     - as A3: 70,325 logic cells after three attempts, not met, since the
       SRAM access added about 1,200 cells a lane of multiplexers, slot
       decoding and the divider's restoring product; listed in
       ``signoff/pending``
   * - B1
     - A 64-beat burst during an accumulation frame, with each lane's slice
       completing in the busy cycles 148 to 161 in turn.
     - none
     - Lane 7's last beat reaches the assembly register in the frame's load
       cycle, which takes the slice, and the next pixel's first beat reaches
       lane 0 at the end of that cycle. A sample slice then has at least 57
       cycles for its three writes, and any 57 cycles hold at least 25 free
       ones.
     - model test ``sram_port``: 1,024-pixel lines with every sample pixel
       one 64-beat burst (8 after an accumulation frame), all eight lanes,
       writes within their windows; bench ``workload`` and ``gaps`` with
       ``sample_written_in_time``
   * - B2
     - A core reset in mid-line and during an update pass, leaving old
       means, centred sums, sums V, samples and basis buffer 1 in the SRAM.
     - none
     - The reset writes the reset basis and zero means into buffer 0 in 36
       cycles and clears the mean register. Every other word is written
       after the reset before it is read: slot 0 restarts the centred sums,
       the first accumulation ignores the old V, the next means are written
       at step index 1, and no step runs on the line in progress.
     - bench ``anomaly`` (core reset in mid-line during a step) and
       ``resets``; model test ``sram_port``, whose lanes start from an SRAM
       with every other word unwritten
   * - B3
     - A new image with another line length or rank: the step on the last
       line of the previous image runs in the new image's first line with
       its own m, or is abandoned when that line is too short.
     - none beyond B8
     - Rank does not enter the lane's schedule. The step's m travels with
       the broadcast, and an abandoned step leaves nothing that a later
       step reads before writing it.
     - bench ``lengths`` (1,024 then 256 and 512 then 256 pixels); model
       test ``sram_port`` (288 then 256, 512 then 277, 512 then 377)
   * - B4
     - 256-pixel lines at rank 8, where the step needs the most of its
       line's frames.
     - none
     - The step needs 241 of 256 frames with 238 update passes, as in
       release 1.1, and no frame uses more than 71 of 160 port cycles.
     - bench ``workload``; model test ``sram_port``
   * - B5
     - Score-stream back-pressure spaces frames more than 160 cycles apart.
       A frame that starts 161 or 163 cycles after an accumulation frame
       finds that frame's last sum write in its cycle 0, where mean word 1
       is read.
     - none
     - Mean word 1 then waits to cycle 1 and lands at 3, in time for band 4.
       The prefetched mean word 0 stays in the mean register across any
       gap, since no other read lands there before the next frame's
       cycle 7.
     - model test ``sram_port`` (last beats 160 to 168 cycles apart, 44
       reads moved; ``+inject=no_deferral`` fails); ``one_requester``.
       No bench run starts a frame 161 or 163 cycles after an accumulation
       frame, since ``backpressure`` spaces frames 160 or more than 191
       cycles apart.
   * - B6
     - Scan capture of the read register and the new mean register, which
       both load only on their own reads and take the SRAM's output.
     - none
     - In test mode their clock gates are held open, so both shift through
       their scan multiplexers like every other register. A capture takes
       the SRAM's output, which no pattern controls, as the read register
       of release 1.1 did. After a test, a core reset clears the mean
       register and the other words are written before they are read (B2).
     - ``make scan-shift`` on the routed netlist of release 2.0: all eight
       chains shift 0011 with no mismatch (``runs/11_release_2_0.rst``)
   * - B7
     - The step completes in the line's last frame (a 512-pixel line, then
       377-pixel lines: step index 17m + 104 = 376 is pixel 376), so the
       prefetch must choose the other buffer in the same frame in which the
       step completes.
     - none
     - The step is complete from cycle 57 of that frame with frames back to
       back, once the last stored-vector norm has come back, and the
       prefetch chooses its buffer at 140, 83 cycles later.
     - ``prefetch_from_active_buffer`` in every bench run, none of which
       completes a step in a line's last frame; model test ``sram_port``
       (512 then 377, ``+inject=prefetch_buffer`` fails)
   * - B8
     - A line ends on a scale pass and the next frame starts a new step
       (a 288-pixel line, then 256-pixel lines, or a 512-pixel line, then
       277-pixel lines). The scale writes at cycles 13, 17, 21 and 25 of the
       next frame meet the divider's first read at 17. The write displaces
       the read, so the next means of bands 0 and 1 are wrong.
     - wrong results
     - The scale writes go to cycles 10 to 13 of the next frame, which no
       other slot of any frame uses. The working register is at rest from
       cycle 3.
     - model test ``sram_port`` (288 then 256, 512 then 277;
       ``+inject=scale_slots`` fails); ``one_requester``. No bench run ends
       a line on a scale pass.
   * - B9
     - A swap at the first pixel of the line in which a step divides: the
       mean buffer that centred the previous line's sums becomes the
       inactive one, which the step's next means overwrite.
     - none
     - The divider reads that buffer up to cycle 131 of step index 1, and
       the next means are written at 148 to 151 of the same frame.
     - model test ``sram_port`` (data tags of every read); bench
       ``workload``, where every line from line 2 swaps

Release 2.0.1
-------------

Release 2.0.1 adds the threshold floor ``FLOOR`` as an ECO on the routed
database of release 2.0 (architecture, "Release 2.0.1: a threshold floor by
ECO on release 2.0"). Its plan was reviewed once at limits, errors and mode
changes, by reading the interface, the specification's threshold rule, the
register file, frame control, the score unit, the locked testbench, the scan
and ECO stages of the flow and sign-off's rules for frozen layouts. The
review found E1 to E4, which were fixed in the plan. The RTL patch in
``eco/`` was then worked through once at limits and mode changes, by reading
it and following ``FLOOR`` from the register port through the holding
register, the shadow, the active set and the frame attributes to the score
unit's compare. It found no fault. F1 to F12 are the cases that the patch
survives, with the reason.

The tests in the first table below ran on the patched sources, which make
copied into the build folder. The last column of the second table names the
tests that cover each row. Their results went into the run record of release
2.0.1, not into this table. The ``eco-`` targets, ``eco/`` and
``signoff/colonsay_had_eco.toml`` exist in release 2.0.1's commit
(3494a93). From release 3.0 the patches are part of ``rtl/``, the model and
the locked testbench: ``make bench-signoff`` runs the ten runs,
``make bench-four-state`` runs them in four states, and ``make floor-cases``
and ``make floor-cases-fault`` run from ``tests/``.

===================================  ==========================================================
test                                 what it does
===================================  ==========================================================
``make eco-bench``                   runs the patched testbench's ten runs on the patched RTL.
                                     Sign-off's ``bench`` check of
                                     ``signoff/colonsay_had_eco.toml`` runs the same ten.
``make eco-bench-four-state``        runs the same ten runs in four states
``make floor-cases``                 drives ``FLOOR`` in scenes where the floor decides flags
                                     and checks every score and flag against the patched
                                     model, in the phases ``zero``, ``image_write``,
                                     ``meeting``, ``largest``, ``equal`` (a floor equal to a
                                     score), ``cfg_reset``, ``core_reset_write`` and
                                     ``core_reset_line``
``make floor-cases-fault``           removes the floor compare from a copy of the patched RTL
                                     and expects ``make floor-cases`` to fail on it
``make signoff``                     rebuilds release 2.0 and the ECO and signs off both. For
                                     the ECO it runs ``signoff/colonsay_had_eco.toml``, whose
                                     checks include ``frozen``, ``rebuilt``, ``equiv``,
                                     ``slack``, ``gatesim`` and ``mutants``.
``make eco-own-checks``              runs the scan shift simulation through every chain of
                                     the ECO layout's netlist
``make eco-check-floorplan``         runs the floorplan check, with its scan enable test, on
                                     the ECO layout
``make eco-check-chains``            traces every chain of the ECO's routed database and holds
                                     it to the stitching report, with a fault case
===================================  ==========================================================

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 28 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - E1
     - The locked testbench's ``config`` run writes 0xFFFFFFFF to every
       address from 5 to 15, expects the acknowledge at the second
       ``clk_cfg`` edge and reads 0 back. With ``FLOOR`` at address 5 the
       acknowledge waits for the shadow transfer and the read gives
       0x7FFFFFFF, so the run fails, and with it gate-level simulation and
       the mutant check. No address is free.
     - wrong results
     - A copy of the testbench is patched in ``eco/`` for address 5 alone
       (read value, acknowledge as a shadow write, the floor in the flag
       check through the patched model), and the ECO signs off with that
       copy. Release 2.0 keeps the locked testbench.
     - ``make eco-bench``; ``bench``, ``gatesim`` and ``mutants`` in the
       ECO's sign-off run (``make signoff``); the testbench patch's diff,
       which touches address 5 and the flag check only
   * - E2
     - The changed decode of ``cfg_ack``, ``write_wait`` and ``dirty`` and
       the new read multiplexer leave old gates dead, and removing them
       removes start cells. Legalizing with every cell free and rerunning
       the clock latency matching moves start cells and changes the
       ``clk_cfg_match_*`` buffers, so sign-off's ``frozen`` placement
       check fails.
     - blocks sign-off
     - Every start cell is locked around each legalization, and the
       latency matching is not rerun. No start cell is moved or resized.
       The removed cells are listed under ``except`` with their reason, and
       the target for moved cells is 0.
     - ``frozen``, its figures and the ECO's goals in the ECO's sign-off
       run (``make signoff``), with ``equiv`` against the patched RTL's
       netlist and ``slack``
   * - E3
     - Synthesis gates the 31-bit ``FLOOR`` register and its copies with new
       clock gates whose scan enable is tied low. In shift such a gate never
       opens, so the chain through ``FLOOR`` shifts a constant. A gate of 16
       loads also breaks the clock fanout limit of 8.
     - blocks sign-off
     - The ECO ties each new gate's scan enable to ``test_mode``, buffers
       each new gated net to the fanout limit, and lists the gates and
       buffers under the clock tree's ``except``.
     - ``make eco-own-checks`` (scan shift through every chain),
       ``make eco-check-floorplan`` (scan enable test, and the test that
       every clock gate's scan enable comes from ``test_mode``) and
       ``make eco-check-chains`` on the ECO layout. The edit stage stops on
       a new gate of more than eight sinks, and sign-off's ``electrical``
       and ``clocks`` checks hold every net to the fanout limit and every
       clock pin to the slew limit.
   * - E4
     - The Liberty views of release 2.0 have no timing arc on
       ``cfg_wdata[30:11]``, which release 2.0 never reads. Building the
       views of release 2.0.1 into ``release/`` fails the ``rebuilt`` check
       of release 2.0, and keeping the views of release 2.0 gives the chip no
       arcs for the upper bits of ``FLOOR``.
     - wrong hand-off
     - The views of release 2.0.1 are built in a folder of their own and
       committed under ``release/2.0.1/``, with ``[[rebuilt]]`` entries in
       the ECO's configuration.
     - the ``rebuilt`` checks of both configurations in one
       ``make signoff``
   * - F1
     - ``FLOOR`` at 0, its reset value, also after a ``clk_cfg`` reset.
     - none
     - ``16 * score > M * reference_R`` already needs a score of at least 1
       for every ``M``, 0 included, so ``score > 0`` changes no flag, and
       every flag is that of release 2.0.
     - ``make floor-cases`` phase ``zero``; ``make eco-bench``, whose
       flag check runs through the patched model
   * - F2
     - The largest ``FLOOR``, 0x7FFFFFFF, also written as 0xFFFFFFFF.
     - none
     - Bit 31 is ignored and reads 0. A score is at most
       ``128 * 4095^2 = 2,146,435,200``, below ``2^31 - 1``, and the compare
       is exact over 31 bits, so no pixel is flagged and nothing saturates.
     - ``make floor-cases`` phase ``largest``; ``make eco-bench`` run
       ``config`` (0xFFFFFFFF to address 5 reads back 0x7FFFFFFF)
   * - F3
     - A ``FLOOR`` write during an image, then a ``s_pix_tuser`` beat.
     - none
     - The write is acknowledged once the shadow holds it. The
       ``s_pix_tuser`` beat copies the shadow to the active set, and each
       pixel carries the floor of its image through the intake, frame
       control and the score unit. The running image keeps the old floor up
       to its last pixel, and the new image uses the new one from its first.
     - ``make floor-cases`` phase ``image_write``
   * - F4
     - A ``s_pix_tuser`` beat accepted before a ``FLOOR`` write's
       acknowledge.
     - none
     - The holding register loads ``FLOOR`` with the other registers at the
       start of a transfer and stays stable while the request is up, and the
       shadow takes all 31 bits in one ``clk_core`` cycle. The image uses
       the old or the new floor, never a mixture.
     - the register file's assertions ``hold_stable_while_requested`` and
       ``shadow_changes_on_take``, which the patch extends to the floor, in
       every run of ``make eco-bench``; ``crossings`` in the ECO's sign-off
       run (``hold_floor`` to ``shadow_floor`` as a qualified crossing)
   * - F5
     - A ``FLOOR`` write while the core is in reset.
     - none
     - The write is applied and acknowledged at once, since ``clk_cfg``
       sees the core in reset with the crossing idle. The core fetches every
       register, ``FLOOR`` included, after its reset and before its first
       beat.
     - ``make floor-cases`` phase ``core_reset_write``
   * - F6
     - ``rst_cfg_n`` during a ``FLOOR`` write.
     - none
     - The write is lost and ``FLOOR`` returns to 0, which crosses as a
       normal transfer after the reset. Like the holding register of the
       other values, the floor's has no reset, so a reset during a transfer
       cannot change what the core samples. A write that the core took before the
       reset stays in the shadow until the 0 arrives.
     - ``make floor-cases`` phase ``cfg_reset``
   * - F7
     - ``rst_core_n`` in mid-line with ``FLOOR`` set.
     - none
     - The core's copies of the floor return to 0 with the image in flight,
       and the register keeps its value, which the core fetches after the
       reset before its first beat. No pixel is flagged before line 5 after
       a core reset, so the copies' reset value decides no flag.
     - ``make floor-cases`` phase ``core_reset_line``
   * - F8
     - A ``FLOOR`` write meeting a ``THRESHOLD`` write, in either order, with
       ``s_pix_tuser`` beats between them.
     - none
     - The port takes one request at a time, and the second write is applied
       only after the first one's transfer has ended. Every transfer carries
       all four registers from one load of the holding register, so no image
       uses the second write without the first.
     - ``make floor-cases`` phase ``meeting``
   * - F9
     - Frames back to back across an image start that brings a new floor,
       with the old image's last pixel still in the score unit when the new
       image's first frame starts.
     - none
     - The score unit takes the frame's floor at the frame start and reads
       it at the score step of the frame's rank, as it reads the rank, before
       the next frame start at cycle 160 at the earliest. Each pixel is
       compared with its own image's floor.
     - ``make floor-cases`` phase ``image_write``; ``make eco-bench``
       run ``workload`` at full rate
   * - F10
     - Scores, 160 cycles a pixel and the latency of 167 cycles with the
       floor in the flag.
     - none
     - The floor enters no score, no frame schedule and no SRAM slot, and it
       is compared in the cycle of the threshold compare.
     - ``make eco-bench`` run ``workload`` (``cycles_per_pixel``,
       ``latency_cycles``, ``latency_spread_cycles``) and the goals on them
       in the ECO's sign-off run
   * - F11
     - Release 2.0 beside the ECO: address 5 must still read 0 and be
       acknowledged at once on the release 2.0 RTL.
     - none
     - The RTL, the testbench and the scripts of release 2.0 stay locked.
       Every change of release 2.0.1 is a patch in ``eco/`` applied to a
       copy in the build folder.
     - ``make signoff``: the ``lock`` and ``bench`` checks of
       ``signoff/colonsay_had.toml``, whose locked ``config`` run expects
       exactly that
   * - F12
     - Scan shift and four-state simulation of the new registers. The
       floor's holding register has no reset and is unknown until the first
       transfer.
     - none
     - The holding register is loaded at a transfer's start, before its
       request rises, so the shadow never takes an unknown floor. In shift
       the new clock gates are open (E3), and the new flip-flops are scan
       flops on a chain.
     - ``make eco-bench-four-state``; ``make eco-own-checks`` (scan shift
       through every chain and four states on the ECO's routed netlist);
       ``make eco-check-chains``

Release 3.0: the lane control word
----------------------------------

Release 3.0 decodes the lane memory's fixed slots once, in the spine, and
sends every lane a registered control word (architecture, "Later: the lane
memory's control decoded once", and the specification's control word). The
plan's review found C1 and C2, which were fixed in the plan. The word was
then worked through at limits and mode changes by following the decoder and
the lane RTL cycle by cycle. It found W6, a rule that the documents lacked,
and no fault in the RTL. W1 to W5 are the cases that the word survives, with
the reason. The memory map and slot table are those of release 2.0, whose
rows above still stand.

===================================  ==========================================================
test                                 what it does
===================================  ==========================================================
``make control-cases``               runs four phases on the RTL with its assertions and checks
                                     every score against the model: ``reset_frame``,
                                     ``reset_update``, ``load_in_update`` and ``scan_garbage``
``make control-cases-fault``         puts the decoder on the register reset and places the
                                     scale writes by the update counter in a copy of the RTL,
                                     and passes only if each phase fails on its own assertion,
                                     ``init_alone`` for the resets and the random state and
                                     ``one_requester`` for the frame loads
``make stream-cases``                runs the slot table cases of release 2.0, whose probes
                                     and fault patch now read the decoder
``make bench-signoff``               runs the testbench's ten runs, with the decoder's and
                                     the lane's assertions
``make synth-breakdown``             synthesizes the design as ``make synth`` does and breaks
                                     it down by unit and lane register group
===================================  ==========================================================

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 28 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - C1
     - The 1,804-cell group of release 2.0 that its record calls mostly slot
       decoding is the logic that feeds several of a lane's register groups.
       The multiplier's carry-save rows and the rounder's shifters are in it,
       so decoding once saves about 570 cells a lane less about 590 in the
       spine, not enough for 62,000 logic cells.
     - blocks acceptance
     - The acceptance follows the measured saving: at most 72,000 logic cells
       at synthesis in release 3.0. The breakdown is to split the shared
       group by source.
     - ``make synth`` before and after: 72,213 to 70,227 logic cells, met.
       The shared group fell from 722 to 606 cells a lane. The split by
       source was not run here.
   * - C2
     - A 62-bit word registered once for each lane in the spine and again in
       the lane costs 16 flip-flops a bit, over the flip-flop acceptance.
     - blocks acceptance
     - One decoder register drives the eight lane registers.
     - ``make synth``: 15,829 to 15,931 flip-flops against 16,600, met. The
       word has 61 bits and replaces 59 bits of lane registers. Setup slack
       of the placed design was not measured here.
   * - W1
     - ``rst_core_n`` while the lanes are at cycle 66 of the line's first
       sample pixel, whose word carries a centred-sum write, with the next
       word in the decoder's register.
     - none
     - The decoder's and the lanes' word registers reset to 0 with
       ``rst_core_n``, and the counters to idle. The lanes' reset sequence
       then owns the port for 36 cycles, and no frame loads before it ends.
       Every other word is written after the reset before it is read (B2).
     - ``make control-cases`` phase ``reset_frame``; it fails on
       ``init_alone`` with the decoder on the register reset
   * - W2
     - ``rst_core_n`` at update cycle 160 of an accumulation pass, past its
       frame's end, whose word carries a V write.
     - none
     - As W1. The update counter and pass registers are the decoder's and
       reset with it, and the next step's first accumulation ignores the old
       V.
     - ``make control-cases`` phase ``reset_update``; it fails on
       ``init_alone`` with the decoder on the register reset
   * - W3
     - A frame load at each cycle of the last frame's update pass, 159 to
       191, with frames 160 to 192 cycles apart, across an image start, and
       after accumulation and scale passes.
     - none
     - The update's fields come from the update counter and the pass
       registers, which are taken at cycle 135 and which a load does not
       touch. The frame's fields come from the frame counter, which the load
       restarts. The scale writes are placed by the new frame's counter at
       10 to 13, since the update counter would place them on the mean reads
       of a frame that starts 161 to 173 cycles after the scale pass. Mean
       word 1 waits behind a sum write (B5).
     - ``make control-cases`` phase ``load_in_update`` (every update cycle
       from 159 to 191 met by a load, 18 loads during an accumulation's last
       sum writes); it fails on ``one_requester`` with the scale writes
       placed by the update counter
   * - W4
     - The first frame after a core reset, and the first frame of a new
       image, each with the lanes idle before it.
     - none
     - The word is 0 until the decoder sees the load, and a lane's clock
       gate opens on the incoming word's ``busy``, so the lane takes the
       load cycle's word. After a reset the active buffer is 0 and the mean
       register's 0 serves as mean word 0. An image start changes only the
       frame attributes, which the decoder takes at the load.
     - ``make control-cases``: the first image after each reset, every score
       against the model; bench ``resets``, ``lengths`` and ``framing``
   * - W5
     - The decoder reads the frame attributes, the broadcast and
       ``step_complete`` two cycles earlier than a lane read them. A pass
       read before it settles, or a step completing between the decoder's
       and the lane's prefetch cycle, would give the lanes a word that their
       own decode would not have given.
     - none
     - The attributes change only when a pixel is accepted, at least 160
       cycles apart. The broadcast changes at lane cycle 2 and is first read
       in lane cycle 3. A step completes by cycle 57 of its frame, and the
       prefetch reads it in lane cycle 138 or 154.
     - ``broadcast_settled`` and ``prefetch_from_active_buffer`` in every
       bench run and in ``make stream-cases`` (``step_last_frame``);
       ``make stream-cases-fault`` fails ``step_last_frame`` on
       ``prefetch_from_active_buffer``
   * - W6
     - Scan capture leaves random state in the word registers, the decoder's
       counters and its pass registers. If the core then runs on, a word can
       request any access and select several operands at once, and the
       decoder runs a frame that never loaded, so any SRAM word can be
       written. No document required a core reset after a scan test.
     - wrong results
     - The specification requires ``rst_core_n`` before functional use after
       a scan test. The reset returns every word register to 0 and every
       counter to idle, and the reset sequence rewrites the reset basis and
       means (B6).
     - ``make control-cases`` phase ``scan_garbage``: random state in every
       word register, counter and pass register, one clock edge, then the
       reset, and the next image against the model; it fails on
       ``init_alone`` with the decoder on the register reset

Release 3.0: the 160 MHz grade
------------------------------

The 160 MHz plan was reviewed once against the budgets (architecture,
"Release 3.0: a 160 MHz grade"). The review found B1 and B2, which were
fixed in the plan before the RTL changed. Two further findings, L14 and
L15, came from a reading of release 2.0.1's flow and reports. Their runs
are recorded in ``runs/13_grade_160.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 28 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - B1
     - The lanes' accumulation add into ``result_q`` misses setup at
       6.25 ns, and a register between two carry chains has no free cycle:
       word w is read at 144+2w, band 2w+1's product arrives in 147+2w, the
       write is at 149+2w, and 150+2w is the slot table's read of word w+3.
     - blocks sign-off
     - The add stays in one cycle. Its half select and first-sample zero
       come from registered bits of the control word, and the old sum, the
       product and the unit term go through one carry-save row and one
       parallel-prefix adder (``rtl/had_prefix_adder.sv``).
     - Placed and signed-off setup at 6.25 ns on every lane's ``result_q``
       (``make flow-groups``, sign-off's ``slack``); the bench's ten runs and
       ``make stream-cases``, whose accumulation passes are checked against
       the model and the port assertion
   * - B2
     - The multiplier's second stage is a bare 32-bit carry-propagate add
       that misses setup at 6.25 ns, and a third stage cannot fit, since the
       accumulation needs band 2w+1's product in 147+2w.
     - blocks sign-off
     - The multiplier keeps two stages, and its second stage's add is the
       parallel-prefix adder. The first stage's operand selects come from
       the control word.
     - Placed and signed-off setup at 6.25 ns on ``product_q`` and
       ``product_sum_q`` in every lane (``make flow-groups``, sign-off's
       ``slack``); the bench's accumulation runs against the model
   * - L14
     - The floorplan check's chain items stopped at the inverter pairs that
       routed repair puts into scan links, so on a routed database they
       could not trace the chains, and release 2.0.1 waived them there.
     - hides a fault
     - One tracer (``flow/scan_trace.tcl``) follows each scan link through
       buffers, delay cells, inverter pairs and the lockup latch, and serves
       the floorplan check on the placed and on the routed database
       (``FLOORPLAN_STAGE``). No chain item is waived.
     - ``make check-floorplan`` on the placed database and with
       ``FLOORPLAN_STAGE=final/colonsay_had``; ``make
       check-floorplan-fault`` cuts a chain and must see its item fail
   * - L15
     - The SRAM's Liberty gives ``max_capacitance`` on ``A_DOUT`` as 6.4e-14
       in a library whose unit is the picofarad. The flow's reports printed
       1,024 violations on those pins, and its repair put a buffer on every
       one of the 512 read data pins, between the SRAM and the register that
       should sit at its pins.
     - degrades margin
     - The delay tables end at 0.064 pF, so 64 fF is the limit meant. The
       flow reads run-time copies of the SRAM's slow and fast Liberty with
       that figure, and ``flow/electrical.tcl`` reports the pins against
       64 fF with that reason, while every other violation still prints.
     - ``make electrical-fault`` (an ``A_DOUT`` load over 64 fF and an
       inverter over its own limit must both be listed); no buffer on any
       ``A_DOUT`` pin in the routed database

Release 3.1: spare cells
------------------------

Release 3.1 adds 50 groups of spare cells to release 3.0's layout for
metal-only ECOs (architecture, "Release 3.1: spare cells in the layout").
The plan review found S1 to S5. S1 to S4 lie in the flow and the sign-off
configuration, and their rows are below. S5 lies in release 3.1.1's
sources, with its row in the next section. The runs are recorded in
``runs/14_spares.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 28 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - The scan stitch, the scan enable tree and the floorplan check find
       scan flops by cell type. Spare scan flops inserted after global
       placement stop the stitch or the enable tree, and inserted later the
       check "each scan flop on exactly one chain" fails by 100.
     - CI fails on every landing
     - Spares are named ``spare_<group>_<cell>``, are inserted in detailed
       placement after the stitch and the enable tree and before
       legalization (``flow/spare_cells.tcl``), and the three scripts skip
       the prefix. ``flow/spare_report.tcl`` judges every spare input on a
       tie cell of its own group, every spare output open and every spare
       flop clocked from a clock port through buffers alone.
     - ``make check-floorplan`` on the placed and the final database
       (pass, 100 spare flops left out of the chains); ``make spare-report``
       (pass); ``make spare-report-fault`` fails on an input moved to
       another group's tie, an open input and a spare flop clocked from a
       clock gate. Its first run found the spare flops' clock pins open,
       which the insertion then connected.
   * - S2
     - A spare flip-flop with its clock pin tied is an unclocked register
       pin, which ``constrained`` reports in every mode at both grades.
     - blocks sign-off
     - The spare flops are clocked from the port net of ``clk_core``
       (``clk_cfg`` at the register port), with data, scan data, scan
       enable and reset on tie-lows, so they are ordinary sinks of the
       tree held in reset.
     - Sign-off's ``constrained`` and ``clocks`` at both grades on the
       first routed layout with spares: pass (26 of 26 and 24 of 24)
   * - S3
     - With every input tied, each spare's output is constant, and
       ``structure`` would fail a ``constant_output`` that is not listed.
     - blocks sign-off if the check counts open outputs
     - None needed: ``structure`` does not report open outputs. No
       ``[[allow]]`` entry was added.
     - Sign-off's ``structure`` on the placed layout with spares (both
       grades), on the routed layout and on release 3.1.1's layout: pass,
       7 of 7, with only the lockup latch and the nine unread inputs listed
   * - S4
     - Rerouting a touched net removes its whole old wiring. A touched net
       with a segment on Metal5, rerouted on the free layers alone, changes
       a frozen layer.
     - the ECO is not metal-only
     - ``eco/net_layers.py`` lists each candidate net's layers from the
       routed DEF before the spares are chosen. A net that loses a pin is
       routed again whole only if it has no wire on a frozen layer, and the
       route stage stops otherwise. A net that only gains pins keeps its
       wiring, and a branch on Metal2 to Metal4 joins the new pins to one of
       its own segments. Two ``cfg_wdata`` nets with Metal5 segments are
       joined so.
     - Sign-off's ``frozen`` on release 3.1.1 at both grades: base layers,
       ports, pins, pin order, outline, clock tree and the layers
       TopMetal2, TopVia2, TopMetal1, TopVia1, Metal5 and Via4 unchanged,
       cells added, removed, moved and resized 0, 28 nets rerouted

Release 3.1.1: the refused THRESHOLD write
------------------------------------------

Release 3.1.1 refuses a ``THRESHOLD`` write whose bits 7:0 are 0 and reads
``ID`` 0x48414402 (architecture, "Release 3.1.1: a metal-only ECO"). The
plan review of releases 3.1 and 3.1.1 found S1 to S5, which were fixed in
the plan. S5 is the one that lies in the sources, and its row below points
to the cases that cover it. The RTL patch in ``eco/`` was then reviewed once
at limits and mode changes. The review read the patch with the register
port and the crossing of ``had_config.sv``, the interface's request table,
the patched testbench and the scan steps of the integration notes, and it
followed a refused write through the request decode, the acknowledge,
STATUS and the crossing's ``dirty`` flag. It found T1 and T2. The rows from
R1 on are the cases that the patch survives, with the reason.

The tests ran on the patched copy that ``make eco-sources`` writes into
the build folder. ``tests/README.rst`` gives their results.

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 28 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - S5
     - If the refusal tests the whole 32-bit write for 0, a write of 0x100
       or 0xFFFFFF00 still stores 0 in the 8-bit ``THRESHOLD``, and nearly
       every pixel is flagged. A test that writes only 0 passes.
     - wrong results
     - The refusal tests ``cfg_wdata[7:0]``, the bits that ``THRESHOLD``
       stores (``threshold_in_range`` in ``eco/rtl.patch``).
     - ``make threshold-cases``: 0, 0x100 and 0xFFFFFF00 at every request
       row. ``make threshold-cases-fault``: on a copy that refuses only 32
       zero bits, every phase fails at 0x100 and at 0xFFFFFF00 and passes
       with 0 alone.
   * - T1
     - After a scan test the register file on chain 7 keeps the last
       shift's bits, and the scan procedure asked only for ``rst_core_n``.
       A shift of zeros leaves ``THRESHOLD`` at 0, the core takes it when it
       leaves reset, and nearly every pixel is flagged, although no write
       can set 0. ``LINE_LENGTH`` and ``RANK`` can be left out of range in
       the same way, which holds for every release.
     - wrong results
     - The specification and the integration notes' scan steps require
       ``rst_cfg_n`` to be asserted before ``rst_core_n`` is released, so
       the registers return to their reset values.
     - ``make threshold-cases`` phase ``scan_state`` (0 forced into the
       register, both resets, ``THRESHOLD`` reads 0x18 and six lines
       against the model); ``make threshold-cases-fault`` runs it with the
       core reset alone and must see it fail
   * - T2
     - The patched testbench writes 0 to ``THRESHOLD`` and no other value
       whose bits 7:0 are 0. Built on the copy that refuses only 32 zero
       bits, all ten of its runs passed, so the bench, gate-level and
       mutant checks of the ECO's sign-off cannot see S5.
     - hides a fault
     - The testbench is not patched further, since the plan allows only the
       ``THRESHOLD`` 0 and ``ID`` changes. The directed cases and their
       fault runs join ``make ci``. Sign-off's mutant figures do not count
       them, so a mutant that only they catch stays a survivor there.
     - ``make threshold-cases-fault``; the ten runs of the patched testbench
       on that copy, built once by hand, all ``BENCH PASS``
   * - R1
     - The limits 0x01, 0x101 and 0xFFFFFFFF next to the refused values.
     - none
     - Bits 7:0 are not 0, so each is a write in range and stores 0x01, 0x01
       and 0xFF. STATUS bit 4 stays clear.
     - ``make threshold-cases`` phase ``port``
   * - R2
     - A refused write while the core is in reset, with ``rst_core_n``
       asserted in its cycle, and in the first ``clk_cfg`` cycle after
       ``rst_core_n`` ends.
     - none
     - The acknowledge of a refused write comes from the request decode
       alone and never waits for the crossing. The write sets neither
       ``dirty`` nor ``write_wait``, and the core takes the kept value with
       the other registers when it leaves reset.
     - ``make threshold-cases`` phase ``core_reset``: the acknowledge at the
       next edge, STATUS bit 4, the value read back, and six lines after the
       reset against the model
   * - R3
     - ``rst_cfg_n`` during a refused write, an image started while it is
       held, and a refused write as the first request after it.
     - none
     - A request before the acknowledging edge is lost. While the reset is
       held no transfer runs, so the shadow keeps the value from before.
       After it ends, the port's reset synchronizer releases the request
       decode at the second edge, and the write is acknowledged at the third
       without waiting for the transfer of the reset values.
     - ``make threshold-cases`` phase ``cfg_reset``
   * - R4
     - A refused write two cycles before a ``s_pix_tuser`` beat, in its
       ``clk_cfg`` cycle and after it.
     - none
     - The write starts no transfer, so the image uses the value held before
       in every order. No image has a choice of two values.
     - ``make threshold-cases`` phase ``image_start``
   * - R5
     - A refused write held on behind a taken write's acknowledge, and a
       taken write held on behind a refused one's.
     - none
     - The request is masked in the acknowledge cycle, so the second request
       is seen one cycle later. A refused write there is acknowledged two
       cycles after the first acknowledge, and a taken write waits for its
       transfer as any write.
     - ``make threshold-cases`` phase ``valid_write``
   * - R6
     - A clear of STATUS bit 4 and a refused write in the same cycle.
     - none
     - Bit 4 is set only by a write to a shadow address and cleared only by
       a write to STATUS, and the port serves one request at a time, so the
       two never meet. A clear held on behind a refused write's acknowledge
       clears the bit, and a refused write behind a clear sets it.
     - ``make threshold-cases`` phase ``port``
   * - R7
     - ``ID`` read after the change.
     - none
     - ``DEVICE_ID`` feeds only the read multiplexer, and bits 1:0 change.
     - ``make threshold-cases`` phase ``port``; ``make eco-bench`` run
       ``config``; ``make eco-bench-fault`` (the unpatched RTL fails on the
       old value)

Not read in this review: the layout scripts for the ECO, which were
written afterwards (``eco/``), and the synthesized netlist's cone of the
register port. The patched RTL
synthesizes with the release's script to 74,451 cells and 15,689
flip-flops, against 74,255 and 15,689 for the unpatched RTL in the same
build. Synthesis is not incremental, so that difference is not the count of
spare cells that the ECO needs.

Release 3.2: STATUS events at a core reset
------------------------------------------

Release 3.2 is release 3.1 with one change in the RTL. The stretcher that
widens each core event into its STATUS pulse (``had_config.sv``) is cleared
by the register reset, released on ``clk_core`` by its own synchronizer
(``u_status_reset_sync``), where release 3.1 cleared it by the core reset.
The row below is the case that the change mends. ``tests/README.rst`` gives
the results of its tests.

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 28 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - A core event (STATUS bits 0 to 3) whose beat is accepted at
       ``clk_core`` edge k, with ``rst_core_n`` asserted between edges
       k + d and k + d + 1 for d of 2 to 4. The core reset cleared the
       stretcher inside the pulse's four high cycles, so the pulse could fall
       between two ``clk_cfg`` edges and the event never reached STATUS. With
       the stretcher on the core reset, as in release 3.1, each bit was lost
       in 6 or 7 of 8 phases at d = 2 and in 1 or 2 at d = 4.
     - wrong results
     - The stretcher is cleared by the register reset alone, so a pulse
       that has started stays high for four cycles through a core reset,
       which ``event_pulse_whole`` asserts. The event of a beat accepted
       fewer than two cycles before ``rst_core_n`` is asserted is still
       cleared in the intake's registers and lost with the image in flight.
     - ``make status-reset-cases``: each bit 0 to 3 set for every d from 2
       to 8 at eight phases (224 of 224 cases), with the other bits clear;
       ``make status-reset-cases-fault`` clears the stretcher by the core
       reset and must see each bit lost and ``event_pulse_whole`` fail
