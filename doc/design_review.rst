Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it and had only the requirements and the plan. Each worked concrete
cases through it and reported the faults that they could show. A second
set of cases (S1 to S5) was later found by reading the plan again. The table keeps every
finding, the fix taken and the test or run that covers it. Bench runs are
named by their plusargs (``tb/dfe_tb.sv``). From Release 1.3 the cases
``registers``, ``spacing`` and ``resets`` are replayed in one run of the
sign-off's bench (``+case=registers,spacing,resets``), and each can still
be run alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Samples at A and A+11: the error of symbol n reached the lanes in the
       middle of the next symbol's lane cycles, so three taps in eleven
       took the wrong gradient.
     - high
     - The broadcast lands in a pending register in each cluster, and the
       lanes take it only at the first lane cycle of a symbol.
     - ``+case=workload`` (steady 11-cycle spacing, every symbol against
       the model, coefficient readback at the end)
   * - R2
     - One slot counter timed a pipeline longer than a slot, so the latency
       varied with the spacing and the last symbol before a pause waited for
       the next sample.
     - medium
     - A lane counter for the eleven lane cycles and a fixed-depth tail
       pipeline with a valid bit started at acceptance.
     - ``+case=spacing`` (11, 12, 13 and long gaps, latency asserted
       constant in every run)
   * - R3
     - A moving cluster's window was refilled before the commit while its
       old coefficients still filtered, enough to flip decisions.
     - medium
     - The cluster filters at its old offset up to the commit, clears its
       coefficients there, and is refilled over the next three symbols
       with its taps frozen. The model uses the same symbol indices.
     - ``+case=move`` (a pre-echo and a feedback move in mid-stream)
   * - R4
     - Samples were ignored while either reset was asserted, so a reset of
       ``aclk`` alone dropped a sample and shifted every later symbol.
     - high
     - ``aresetn`` clears only the AXI4-Lite channel logic; the registers
       live on ``clk`` under ``rst_n``.
     - ``+case=resets`` (``aresetn`` alone in mid-traffic, output against
       the model, latency unchanged, access right after the reset)
   * - R5
     - An ``aclk`` reset or an AXI offset write moved clusters with no
       refill or clear.
     - high
     - Live offsets are ``clk`` state and change only at a commit; an
       offset write is a move request.
     - ``+case=move`` and ``+case=registers`` (requests pending, offsets
       unchanged until the commit)
   * - R6
     - Toggle handshakes with separate resets gave phantom requests, and a
       short ``rst_n`` was never seen by ``aclk``.
     - medium
     - Level handshakes, both ends cleared by either reset, a slave that
       starts only with both ends idle, and a minimum reset length of four
       ``aclk`` periods.
     - ``+test=reset_sweep`` (each reset in each cycle of a read and of a
       write) and ``+test=reset_min`` (both
       resets at minimum length, alone and together, from random and
       all-ones start states)
   * - R7
     - At a steady 12-cycle spacing some taps never met an ``aclk`` edge,
       so a coefficient readback could hang.
     - low
     - A ``clk`` register captures the coefficient when its lane reaches
       the tap; the slave reads that register.
     - ``+case=registers`` (every tap of one cluster at a 12-cycle spacing
       and with the stream idle)
   * - R8
     - The history pin channel was all halo, so the SRAM read registers sat
       369 um from the pins, over the DOUT load limit.
     - high
     - A 140 um channel with rows within 10 um of each pin side.
     - run 2: SRAM read paths (worst +0.12 ns) and DOUT load (largest
       50 fF of 64); the floorplan check holds the pin-side rows
   * - R9
     - Metal5 straps could not reach the supply pins of the turned C0 and
       C1.
     - medium
     - C0 and C1 are joined from the TopMetal1 straps through Via4 and
       TopVia1 stacks.
     - grid and macros checks of the whole sign-off runs 3 and 4 (both
       pass); static IR 0.04%, with every TopMetal1 pin fed
   * - R10
     - The unit estimates added to 41k, not the stated base, and were
       counted before placement.
     - medium
     - The first synthesis is projected to the placed count before
       ``CLUSTERS`` is set.
     - run 1 (counts at 8 clusters) and run 2 (98,718 placed at 3)
   * - S1
     - ``rst_n`` alone during an AXI access cancelled the request, and the
       master waited for ever for ``RVALID`` or ``BVALID``.
     - high
     - The channel logic keeps each accepted transfer and completes it
       with ``SLVERR`` when ``rst_n`` cancels it; a valid response is held
       until taken.
     - ``+test=reset_sweep`` (``rst_n`` in every cycle of a read and of a
       write)
   * - S2
     - Asynchronous assertion of one domain's reset could half-load a
       register of the other domain, which keeps running.
     - high
     - Flip-flops read across the domains clear on a clock edge from a
       synchronized copy of the reset; payload flip-flops have no reset.
       Until Release 1.5 the flops that fed them were still cleared
       asynchronously (P2 below).
     - ``+test=reset_sweep`` and ``+test=reset_min`` (settings unchanged
       after ``aresetn``); from Release 1.5 ``make crossing`` (P2)
   * - S3
     - The output sync flags had no 1,024-symbol delay, and their meaning
       was open.
     - medium
     - ``m_axis_tuser`` marks the symbol on ``m_axis_tdata``. The flags wait
       in a queue of eight flagged samples.
     - every case (``tuser`` compared on every symbol)
   * - S4
     - After a gap of 19 cycles or more, the single pending error register
       paired an error with the wrong data.
     - high
     - Two pending error registers, chosen by the parity of the symbol
       number.
     - ``+case=spacing`` (gaps above 19 cycles, against the model)
   * - S5
     - Several move requests met at one commit point with no stated
       outcome.
     - medium
     - One pending request per cluster; one commit per commit point, lowest
       target first, the automatic move then dropped; ``PENDING`` shows the
       rest.
     - ``+case=move``

Memory self-test
----------------

Release 1.3 changes the frozen RTL. Scan reaches none of the ten macros
and their BIST pins were tied off, so neither the chip's production test
nor an in-field check could find a bad bit cell, a broken decoder, an
open on a macro's input pin or a stuck read path. The plan of the memory
self-test was reviewed in the same way, and the findings R11 to R15 are
kept below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - At 62% the outline rule with 0.042 mm2 more cells gives a die of
       4.812 mm2, over the locked 4.8 mm2.
     - high
     - A budget of about 0.03 mm2 with scan flip-flops, repair buffers
       and wrapper multiplexers; a two-port keeps one set of flags and
       first-failure registers for its two ports. Synthesis gave 0.051
       mm2 with scan twins counted, over the budget, so the outline is
       drawn at 62.5% utilization, within 62.0 to 63.0%, and the die is
       4.791 mm2 (62.6% from Release 1.5, whose registers added 0.004
       mm2).
     - the first synthesis and placement of the self-test, run 17
       (cells, area, die and utilization)
   * - R12
     - With the test on the BIST pins, ``rst_n`` falling mid-cycle drops
       ``A_BIST_EN`` and ``A_BIST_MEN`` together one cycle after a write;
       the datasheet forbids any access in the cycle before and after
       ``A_BIST_EN`` changes, and the pin has no timing arc.
     - medium
     - The BIST pins stay tied off, so ``*_BIST_EN`` never switches; a
       reset in mid-test is a reset during an access, as in operation, and
       the fill counts hide the word that it may corrupt.
     - ``+case=mbist_abort`` (``rst_n`` in each of the 256 cycles of M0 on
       D0 and D1 and the cycles either side, the stream after the last
       reset against the model) on the RTL, and the same case among the
       timed netlist runs of ``make signoff`` at slow, with every
       timing-check violation inside a reset window (release run 23)
   * - R13
     - Testing the two ports in turn misses a defect that bridges port
       A's and port B's word lines in one row, which the history and delay
       line meet when both ports work in one cycle.
     - medium
     - In M1 of every background the other port reads word ``i - 1`` in
       the cycle of the write to word ``i``; the ports never share a word
       and no cycle is added.
     - the planted fault that corrupts port B's read only while port A is
       active on another row (``make mbist-faults``)
   * - R14
     - With ``A_BIST_EN`` high the macro ignores its functional pins, so an
       open on one of about 700 functional input pins passes both scan and
       a test on the BIST pins.
     - medium
     - The test drives each macro through its functional pins, through a
       multiplexer in its wrapper; ``DOUT``, the binding path, is
       untouched.
     - planted opens on a functional address bit and a data bit
       (``make mbist-faults``); the SRAM input paths' slack in run 17
   * - R15
     - ``mbist_start`` was placed on the west edge beside the scan
       controls, which are on the south edge.
     - low
     - ``mbist_start`` on the south edge beside ``scan_en`` and
       ``scan_mode``; ``mbist_done`` and ``mbist_fail`` on the east edge
       beside ``scan_out``.
     - the floorplan check's pin sides (``make check-floorplan``)

PN511 and field-sync training
-----------------------------

Release 1.4 was first planned to train the equalizer on the known symbols
of each field sync. That plan was reviewed in the same way, against the
requirements and the specification and interface of Release 1.3. Its
first finding, R16, is a fault of every release so far: the estimator's
PN511 is not the broadcast sequence. Release 1.4 became its correction, a
functional ECO on the routed layout of Release 1.3 (specification,
Erratum: the PN511 of Releases 1.0 to 1.3). R17 to R20 concern training,
which moves to a later base release with their fixes in its plan. Only
R16 and the estimator's part of R20 are in Release 1.4, and the others
have no test yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R16
     - The estimator's PN511 is the standard's sequence reversed in time.
       Its generator runs the reciprocal polynomial, and its first 16
       outputs are 0100 0000 0011 1000 where the broadcast begins 0000
       0001 0111 1111. The two agree on 259 of 511 symbols and no cyclic
       shift does better than chance, so on air the estimate is noise and
       the automatic placement follows no echo. RTL, model, case generator
       and model check share the one definition, and the check tested only
       the count of ones and the autocorrelation, which the reversed
       sequence also passes.
     - high
     - The standard's generator (start ``9'b0_0000_0010``,
       ``g[8] ^ g[7] ^ g[5] ^ g[4] ^ g[2] ^ g[1]`` into ``g[0]``),
       delivered as the Release 1.4 ECO (``eco/pn511.patch`` on the RTL
       of Release 1.3) and in the RTL itself from Release 1.5.
     - the model check against the 32 values of the specification's
       erratum, typed in from the standard, which fails on the old
       generator (run 26, and the fault ``pn511_old_generator`` of every
       ECO sign-off); ``+case=echo`` (a stream with the standard's
       sequence and echoes at known lags, onto which the placement must
       move clusters), which fails on the 1.3 RTL (run 26) and passes on
       the patched RTL and on the ECO's routed netlist at both corners
       (runs 27 and 31)
   * - R17
     - One 511-symbol training window a field is undone by the 259,905
       decision-directed updates before the next. At the reset step sizes
       the forward time constant is about 780 symbols, so a window leaves
       about half of the forward error, and adaptation on a closed eye
       takes the rest back.
     - high
     - Deferred to the training release: a train-only mode, in which
       software trains over about ten fields and then hands over.
     - no test yet; with the training release, a closed-eye case at the
       real field spacing
   * - R18
     - The training error, ``32 L - s`` with ``L`` the known level, spans
       -672 to +672 and wraps in the slicer's 10-bit error. A +5 training
       symbol with ``s = -512`` gives 672, kept as -352, and the update
       pushes ``s`` further the wrong way. Decision-directed errors stay
       within -287 to +288.
     - high
     - Deferred to the training release: the training error saturated to
       10 bits in specification, model and RTL.
     - no test yet; with the training release, a window case with
       saturated soft symbols
   * - R19
     - An update pairs ``e(m)`` with ``d(m - l)``, so inside a window a
       feedback tap at lag ``l`` sees a training symbol for only
       ``511 - l`` updates, and for none at lag 511 or more. A cluster at
       first lag 1,068 trains only on decisions made with the eye closed.
     - medium
     - Deferred to the training release: in a window a feedback tap
       updates only when its datum is a training symbol, and the
       specification states that training reaches lags below 511 only.
     - no test yet; with the training release, a case with an echo beyond
       lag 511
   * - R20
     - Samples are numbered as they are accepted, so a sample dropped
       inside the PN511 shifts the correlation after the drop by one
       sample. The training window has the same exposure.
     - medium
     - The specification states the effect on the estimate (Impulse
       estimator). The training window's part (a drop bit with the field
       sync's flags, and a window with a drop cut short) is deferred to the
       training release.
     - ``+case=pn_drop`` (one sample dropped inside the PN511, runs 27
       and 31); the training part has no test yet

Port and register faults of Release 1.4
---------------------------------------

Testing the block from its interface after Release 1.4 found six faults
at the ports and registers. Each breaks a rule of the requirements or of
the interface. They are corrected in the RTL of Release 1.5, which has a
layout of its own. Each test failed on the Release 1.4 RTL and passes on
Release 1.5's (run 33).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - An offset write that reached the placement in the cycle of its own
       cluster's announce replaced the pending offset that the announce
       had taken, and the commit then cleared its pending bit. The write
       was answered ``OKAY`` and lost.
     - medium
     - A request for the announced cluster in the announce cycle marks the
       announce as replaced, so the request stays pending for the next
       commit point.
     - ``+test=announce`` (the write's last handshake swept around the edge
       that accepts sample ``k_c - 1``)
   * - P2
     - Asynchronous reset assertion could half-load the flops that carry a
       transfer between ``aclk`` and ``clk``: the slave's request and
       payload loaded under enables from flops that ``aresetn`` cleared at
       once, and the acknowledge and response data under enables from
       flops that ``rst_n`` cleared at once. A mixed write could reach a
       setting, and a read could return ``OKAY`` with a mixed word.
     - high
     - The slave's channel state clears on ``aclk`` edges from the
       synchronized ``aresetn``, and only its ready and valid outputs
       drop at once. A handshake is recorded in a one-bit flop and acted on
       one edge later, and the payload loads on the ungated handshake. On
       ``clk`` the access flops clear from the synchronized resets, the
       read value passes a capture register, and the acknowledge follows
       three edges after the capture, so that a reset at that edge ends the
       read in ``SLVERR``.
     - ``make crossing`` (resets 0.01 to 0.75 ns either side of each edge
       of a read and a write; the flops read across domains must load the
       same either way)
   * - P3
     - The slave took new transfers at the first two ``aclk`` edges after
       ``rst_n`` fell, while the register file was already in reset.
     - medium
     - ``awready``, ``arready`` and the ``wready`` of a write without its
       address fall as soon as ``rst_n`` falls, through a reset synchronizer
       on ``aclk``.
     - the ready check in every run, from the first ``aclk`` edge after
       ``rst_n`` falls; ``+test=reset_min`` (a read and a write presented
       1 ns after the fall)
   * - P4
     - A read of a clear-on-read register that ``aresetn`` cut before its
       response still cleared the register.
     - medium
     - The request stays high until the master takes the response, and the
       register file then subtracts what the response returned.
     - ``+test=clear_on_read`` (``DROPPED``, ``SYNC_IGNORED`` and
       ``STATUS[2]``), and ``MOVES`` in ``+test=announce``
   * - P5
     - Back-to-back reads starved a waiting write without bound.
     - medium
     - Reads and writes are served in turn when both wait.
     - ``+test=fairness`` (a write among 60 reads, and the mirror case)
   * - P6
     - At ten clusters the reset step sizes diverged on a channel that three
       and eight clusters equalize.
     - medium
     - The reset ``MU_FB`` is ``48 / CLUSTERS`` (specification, Sizes).
     - ``make sizes`` (the ``convergence`` case at 3, 8 and 10 clusters)

Reset faults of Release 1.5
---------------------------

Testing Release 1.5 from its interface found two faults in the handling
of a reset that meets a transfer. Both break a rule of the interface. They
are corrected in the RTL of Release 1.6, which has a layout of its own.
Each test failed on the Release 1.5 RTL and passes on Release 1.6's (run
43).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P7
     - A write whose two channels were offered while ``rst_n`` held the
       readies low, with nothing accepted before the fall, was answered
       ``SLVERR`` after the release and had no effect.
     - medium
     - Only a write with a channel accepted while the synchronized
       ``rst_n`` is seen is cancelled.
     - ``+test=reset_write_offer`` (writes and reads offered as ``rst_n``
       falls, and writes with a channel taken before it)
   * - P8
     - A read of a clear-on-read register whose response the master took
       cleared nothing if ``aresetn`` fell within a ``clk`` period after
       the R handshake, so its count was returned twice.
     - medium
     - The clear follows the acknowledge and the request's fall alone,
       without the synchronized resets.
     - ``+test=read_taken_reset`` (``DROPPED``, ``SYNC_IGNORED``,
       ``STATUS[2]`` and ``MOVES``, ``aresetn`` from 0.5 ns before to
       12 ns after the handshake)
