Queanbeyan-DFE block specification
==================================

Queanbeyan-DFE is the decision-feedback equalizer of our automotive ATSC
receiver. It takes one 10-bit 8-VSB baseband sample per symbol from timing
recovery and hands each symbol on to the trellis decoder as a soft value,
an eight-level decision and a reliability. It cancels pre-echoes with a
forward filter, and post-echoes of up to 380 us with feedback clusters
that an impulse estimate places on the strongest echoes. The block is
``dfe``, one flat level on IHP SG13G2, closed at 125 MHz under the
long-life grade (15 years at 125 C junction).

Ports, registers and the order of requests are in the interface
(``doc/interface.rst``). This document gives the function, exactly enough
for the reference model (``model/``) to be bit-exact, then the pipeline,
memories, clocks, floorplan and power plan.

Sizes
-----

The top parameter ``CLUSTERS`` sets the number of feedback clusters
(accepted 3 to 10) and the lanes that serve them. Besides these, only the
reset value of ``MU_FB`` changes with it: ``48 / CLUSTERS`` rounded down,
so that the feedback loop gain at reset stays that of three clusters at
16. A larger step with more adapting feedback taps lets decision-directed
adaptation drift while echoes are still uncovered. In the model, the
``convergence`` case (echoes of 0.08 at +700, 0.05 at -300 and 0.02 at +2)
diverges at ten clusters with a step of 16 and converges at every size
with ``48 / CLUSTERS``, where the largest step that still converges is 2.6
to 3.8 times the reset value (run 33).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - symbol rate
     - 10.76 Msym/s; one symbol per 11 ``clk`` cycles sustained
       (11.6 on average from timing recovery)
   * - cursor cluster
     - 64 taps, lags -16 to +47, fixed
   * - pre-echo clusters
     - 2 x 16 taps, first lag -1,024 to -32
   * - feedback clusters
     - ``CLUSTERS`` x 64 taps, first lag 48 to 4,032
   * - look-ahead
     - 1,024 symbols
   * - decision history
     - 4,096 decisions (380 us)
   * - impulse estimate
     - lags -1,024 to +4,095 (5,120 magnitudes)

Number formats
--------------

Every value is an integer in two's complement. ``sat_N(v)`` clamps ``v``
to the range of an ``N``-bit signed value. ``v >>> s`` is an arithmetic
shift right, which rounds towards minus infinity.

.. list-table::
   :header-rows: 1

   * - value
     - bits
     - scale
   * - sample ``x``
     - 10
     - a level of +-1 is about +-32 after the receiver's gain control
   * - soft symbol ``s``
     - 10
     - level ``L`` is at ``32 L``
   * - decision ``L``
     - 3 (index ``q``)
     - ``L = 2 q - 7``, so index 0 to 7 is level -7, -5, ... +7
   * - reliability ``r``
     - 5
     - distance to the nearest decision threshold, in soft units, at most 31
   * - coefficient ``c`` (forward), ``b`` (feedback)
     - 16
     - 1.0 is 16,384
   * - error ``e``
     - 10
     - soft units
   * - step sizes ``MU_FF``, ``MU_FB``
     - 8, unsigned
     - see LMS update

Symbol computation
------------------

Accepted samples are numbered ``k`` from reset, and sample ``k`` produces
symbol ``n = k - 1024`` (interface, Symbol stream). Let ``x(m)`` be the
sample numbered ``m``, and ``x(m) = 0`` for ``m < 0``. Let ``d(m)`` be the
decision of symbol ``m``, with ``d(m)`` empty for ``m < 0``.

A cluster is a set of taps with one window of data. Tap ``i`` of a cluster
whose first lag is ``F`` has lag ``F + i``. The window of a forward cluster
at symbol ``n`` holds ``w(i) = x(n - F - i)``; that of a feedback cluster
holds ``w(i) = d(n - F - i)``. Each window has two more entries than the
cluster has taps, so that ``w(i + 2)`` is the datum that tap ``i`` used two
symbols earlier.

A feedback datum is the level ``D = 2q - 7`` of a decision, or zero when
the decision is erased: when it is empty, or when its reliability is at or
below ``ERASE``. An empty decision has level index 0 and reliability 0.

For each symbol ``n``, in this order:

1. LMS update with the error of symbol ``n - 2`` (zero for ``n < 2``).
   When ``CONTROL[0]`` is set, every tap of the forward clusters (cursor
   and pre-echo) takes

   ``c = sat_16(c + ((MU_FF * e(n-2) * w(i+2) + 8192) >>> 14))``

   When ``CONTROL[1]`` is set, every tap of the feedback clusters takes

   ``b = sat_16(b + ((MU_FB * e(n-2) * D(i+2) + 512) >>> 10))``

   where ``D(i+2)`` is the feedback datum of window entry ``i + 2``. A
   cluster that is being refilled after a move (below) takes no update.
   ``ERASE`` and ``CONTROL`` are read once for the whole symbol. ``MU_FF``
   and ``MU_FB`` scale each error when its symbol is sliced, so the update
   for symbol ``n`` uses the step sizes that were set when symbol ``n - 2``
   was sliced.

2. Filter with the updated coefficients:

   ``y(n) = sum over forward taps of c * w(i) + sum over feedback taps of
   32 * b * D(i)``

   A cluster that is being refilled adds nothing. The sum is exact (36
   bits hold it).

3. Soft symbol: ``s(n) = sat_10((y(n) + 8192) >>> 14)``.

4. Slice: ``q = min(max(s >>> 6, -4), 3) + 4`` and ``L = 2q - 7``.
   The thresholds lie at 0, +-64, +-128 and +-192.

5. Reliability: the distance from ``s`` to the nearest threshold,
   ``r = min(31, min over thresholds t of |s - t|)``.

6. Error: ``e(n) = 32 L - s(n)``, which lies within -287 to +288.

7. The decision ``d(n) = (q, r)`` enters the history.

The output word is ``s`` in ``[9:0]``, ``q`` in ``[12:10]`` and ``r >> 2``
in ``[15:13]``. ``m_axis_tuser`` carries the flags of sample ``n``.

After ``rst_n`` every coefficient is zero except cursor tap 16 (lag 0),
which is 16,384. Offsets take their reset values (interface, Register map)
and every window and memory reads as zero (samples) or empty (decisions).

Moves
-----

At a commit point (below) at most one cluster moves. The commit takes
effect at the symbol ``n_c`` produced by the sample of the commit point.
From symbol ``n_c`` on the cluster has its new first lag, all its
coefficients are zero, and for symbols ``n_c``, ``n_c + 1`` and
``n_c + 2`` it is being refilled: it adds nothing and takes no update.
From symbol ``n_c + 3`` on it filters and adapts normally, with window
entries ``w(0)`` to ``w(T - 1)`` (``T`` taps) as the window rule gives
them and the two extra entries ``w(T)`` and ``w(T + 1)`` at zero or empty.
These two then fill in as the window shifts. The symbol stream keeps its
cadence and latency throughout.

Requested offsets are clamped into range: 48 to 4,032 for a feedback
cluster, -1,024 to -32 for a pre-echo cluster.

Impulse estimator
-----------------

The estimator keeps a capture of the most recent samples (at most 6,144).
The capture starts after reset and again after each commit point, and
counts the samples that it has taken since.

A field sync flag on accepted sample ``k_f`` is taken when the estimator is
idle and at least 1,024 samples were captured before ``k_f``. Otherwise it
is ignored and counted in ``SYNC_IGNORED``. A segment sync flag has no
effect on the estimator. Once a field sync is taken the estimator is busy
until its commit point, and it freezes the capture after sample
``k_f + 4609``.

The PN511 sequence ``p(i)``, ``i = 0 .. 510``, is the output of a 9-bit
shift register ``g[8:0]`` that starts at ``9'b0_1000_0000``. Each step
outputs ``g[8]`` and shifts ``g`` left by one, entering
``g[8] ^ g[6] ^ g[5] ^ g[3] ^ g[2] ^ g[0]`` at ``g[0]``
(polynomial x^9 + x^7 + x^6 + x^4 + x^3 + x + 1). Bit 1 counts +1 and
bit 0 counts -1. The sequence starts four samples after the field sync
flag, after the segment sync. This generator, that of Releases 1.0 to 1.3,
gives the broadcast sequence reversed in time, and Release 1.4 replaces it
(Erratum, below).

For every lag ``l`` from -1,024 to +4,095 the estimator forms

``C(l) = sum over i = 0 .. 510 of p(i) * x(k_f + 4 + l + i)``

and the magnitude ``M(l) = |C(l)| >> 6`` (12 bits; no clamp is needed).

Samples are numbered as they are accepted, so a sample that comes too soon
and is dropped (interface, Sample stream) takes no number, and the next
accepted sample is given the number that the dropped one would have had.
When a sample is dropped between the field sync flag on ``k_f`` and sample
``k_f + 4609``, every later sample in the capture sits one place earlier
than in the stream. The part of the correlation that comes from samples
after the drop then shows one lag lower, and the part from samples before it
stays where it was. A drop inside the PN511 splits the main peak between
lags 0 and -1, roughly in proportion to the PN511 symbols before and after
the drop, and an echo whose copy of the PN511 arrives after the drop shows
wholly at one lag lower. The placement then gives its cluster a first lag
one lower too.

For example, the testbench case ``pn_drop`` drops PN511 symbol 200, so 200
symbols come before the drop and 310 after it. The model's estimate has
``M(0) = 460`` and ``M(-1) = 807`` where the same stream without the drop
gives 1,281 at lag 0. Alone, 200 and 310 symbols of 160 soft units would
give 500 and 775 after the shift by 6, and the PN511's own correlation at a
shift of one makes up the difference. The echo at lag 1,000 shows at lag 999
with ``M = 455``, against 112 at lag 1,000, so the automatic placement moves
a feedback cluster to 991, where it would take 992 without the drop.

Erratum: the PN511 of Releases 1.0 to 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The broadcast PN511 is defined in ATSC A/53 Part 2, RF/Transmission
System Characteristics, section Data Field Sync. The generator above
names the standard's polynomial, but its taps run the reciprocal one,
x^9 + x^8 + x^6 + x^5 + x^3 + x^2 + 1, which gives the standard's sequence
reversed in time and from another starting point. Its first 16 outputs
are 0100 0000 0011 1000, where the broadcast begins 0000 0001 0111 1111.
The two sequences agree on 259 of the 511 symbols, and no cyclic shift of
one against the other agrees on more than 277, which is chance level. On
air the estimate of Releases 1.0 to 1.3 is therefore noise, and the
automatic placement follows no echo.

No test could see the fault, because the RTL, the model, the case
generator and the model check all took the sequence from this one
definition. The model check tested only the count of ones and the cyclic
autocorrelation, which the reversed sequence passes as well.

From Release 1.4 on, ``p(i)`` is the output of the same shift register,
started at ``9'b0_0000_0010`` and entering
``g[8] ^ g[7] ^ g[5] ^ g[4] ^ g[2] ^ g[1]`` at ``g[0]``. Its first 32
outputs are::

    0000 0001 0111 1111 1100 1010 1010 1110

The standard sends bit 1 as +5 and bit 0 as -5, after the four symbols of
the segment sync, and the estimator still counts them as +1 and -1. The
rest of the estimator is unchanged. The model check compares the model's
sequence with these 32 values, typed in from the standard.

Release 1.4 makes the change as a functional ECO on the routed layout of
Release 1.3 (integration notes, Release 1.4). The committed RTL keeps the
old generator, so that the build still gives the Release 1.3 layout byte
for byte, and a patch changes the preload constant and the feedback taps
of the estimator's ``pn_register``, with the model, the model check, the
case generator and the testbench.

Cluster placement
-----------------

The commit point of a taken field sync is accepted sample
``k_c = k_f + 16384``. At the commit point the placement unit commits one
move (interface, Move requests). The automatic move is decided from the
estimate and the offsets that are live just before the commit:

1. A lag is covered when it is the lag of a tap of the cursor cluster
   (-16 to +47) or of any pre-echo or feedback cluster (``F`` to
   ``F + T - 1`` for a cluster of ``T`` taps with first lag ``F``).
2. Among the uncovered lags from -1,024 to -17 and from +48 to +4,095,
   take the lag ``l*`` with the largest ``M``; on a tie the lowest lag.
   If ``M(l*)`` is below ``MOVE_MIN`` there is no move.
3. The strength of a cluster is the largest ``M`` over its taps' lags.
   If ``l* >= 48``, the candidate is the feedback cluster of least
   strength (on a tie the lowest number), with new first lag
   ``clamp(l* - 8, 48, 4032)``. If ``l* <= -17``, it is the pre-echo
   cluster of least strength (tie: cluster 0), with new first lag
   ``clamp(l* - 4, -1024, -32)``.
4. The candidate moves only if its strength is below ``M(l*)``.

The capture then restarts with the next accepted sample.

Over 8-level data, ``M`` at a lag without an echo is about 50 rms and
peaks near 200 in one field, against about 1,280 ``g`` for an echo of
gain ``g`` (run 33). An echo of 0.16 is therefore found in about half of
the fields, and one above about 0.25 in nearly every field; a weaker echo
is mostly missed, and a cluster is moved to a noise peak instead.
``MOVE_MIN`` must be set above the noise peak, to about 256 or more, to
keep clusters off noise. At its reset value (64) a cluster is moved onto
noise at almost every commit point.

Timing of the symbol pipeline
-----------------------------

Let the sample of symbol ``n`` be accepted at edge ``A`` of ``clk``, and
number later edges from there. Each symbol uses eleven lane cycles, so
samples closer than 11 cycles are dropped (interface, Sample stream). A
valid bit started at ``A`` runs down a fixed-depth tail pipeline to the
output, so the latency never waits for the next sample.

.. list-table::
   :header-rows: 1

   * - edge
     - work for symbol ``n``
   * - ``A``
     - sample registered, index and flags counted
   * - ``A + 1``
     - window heads read or bypassed from the packing register
   * - ``A + 2``
     - windows shift; the working error register takes ``e(n - 2)``;
       lane cycle 0
   * - ``A + 2 .. A + 12``
     - lane cycles 0 to 10: lane ``j`` of a cluster serves tap
       ``11 j + t`` in lane cycle ``t``
   * - ``A + 3 .. A + 17``
     - lane pipelines: select, update product, update, filter product,
       accumulate
   * - ``A + 18``
     - partial sum of each cluster
   * - ``A + 19``
     - sum of all partial sums
   * - ``A + 20``
     - soft symbol, slice, reliability, error
   * - ``A + 21``
     - output register, ``m_axis_tvalid``; ``MU * e`` products
   * - ``A + 22 .. A + 23``
     - error broadcast to the pending register of every cluster

The decoder takes the output register at edge ``A + 22``, so the latency
is 22 cycles, against the limit of 24. The error of
symbol ``n`` is in the pending registers by edge ``A + 23``. The earliest
next-but-one sample is accepted at ``A + 22``, and its lanes take the
pending error at edge ``A + 24``. Each cluster keeps two pending error
registers, written by the parity of the symbol number: symbol ``n`` takes
the one that holds ``e(n - 2)``, so a pause of any length in the stream
never pairs an error with the wrong data.

A feedback cluster has six lanes (66 slots for 64 taps). The forward
filter has ten lanes: six for the cursor cluster and two for each
pre-echo cluster. Feedback lanes multiply by shift and add, since a level
is +-1, 3, 5 or 7: the slicer broadcasts ``MU_FB * e`` times 1, 3, 5 and
7, and a lane selects and negates.

Memories
--------

.. list-table::
   :header-rows: 1

   * - name
     - macro
     - holds
   * - D0, D1
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - delay line: 1,536 samples, three 10-bit samples a word, circular
   * - H0 to H3
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - decision history: 4,096 decisions, two (3-bit index, 5-bit
       reliability) a word; word address mod 4 selects the macro
   * - C0, C1
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - capture: 6,144 samples, six a word, circular
   * - E0, E1
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - impulse estimate: 5,120 magnitudes, five 12-bit values a word

Each macro sits in a wrapper that ties its BIST pins inactive and
``A_DLY``/``B_DLY`` to 1, and holds its bit mask at all ones except in
the memory self-test. The two-ports have no
conflict handling, so the delay line and history never read a word in
the cycle in which it is written. The macros hold old data after reset,
so each memory keeps a fill count and a read of a word not written since
reset returns zero. Read data goes straight into a register placed at the
macro's pins, because clock to ``DOUT`` at the slow corner is 5.3 to
6.6 ns of the 7.76 ns that a cycle leaves after uncertainty.

The delay line and history reads for the windows happen in spare cycles
of each slot. The move of a field is fixed when sample ``k_c - 1`` is
accepted, so the heads of the moved window are read at the new offset from
then on, and its older entries are refilled in spare cycles up to the
shift of symbol ``n_c + 3``: 31 history words for a feedback window, and
four samples a slot over three slots for a pre-echo window.

Memory self-test
----------------

Scan stops at the macros' pins, so the ten macros are tested by a memory
self-test, ``u_mbist``, on ``clk`` in functional mode. A central sequencer
runs one March sequence per macro type, and the macros of a type are
tested in parallel. Each macro is driven through its functional pins by a
multiplexer in its wrapper ahead of the address, data and enable pins;
the BIST pins stay tied off. The mask pins and port B's data pins come
from the test alone, because the mask is all ones outside M6 and port B
writes only in the test. The wrapper expands the background
into the write data, so only the background number and its polarity run
to the macro. A collar at each macro takes the word from the read data
registers that the datapath already has, compares it with the expected
word and keeps a sticky fail flag and the first failing address. A
two-port has one collar for both ports. No ``DOUT`` pin gains a load.

Algorithm
~~~~~~~~~

Each port of each macro runs March C- over every background in turn,
then one masked-write element. A two-port tests port A and then port B.
``D`` stands for the background and ``~D`` for its inverse.

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations on word ``i``
   * - M0
     - up
     - write ``D``
   * - M1
     - up
     - read ``D``, write ``~D``; a two-port's other port reads word
       ``i - 1`` (expecting ``~D``) in the cycle of the write, for
       ``i`` above 0
   * - M2
     - up
     - read ``~D``, write ``D``
   * - M3
     - down
     - read ``D``, write ``~D``
   * - M4
     - down
     - read ``~D``, write ``D``
   * - M5
     - up
     - read ``D``
   * - M6
     - up
     - write ones under mask ``S1``, read ``S1``, write zeros under mask
       ``~S1``, read ``S1``; after the last background only

Every operation takes one cycle, and the read and the write of one word
follow each other. Background 0 is solid (all zeros). Background ``k``
from 1 to ``B - 1`` is stripe ``Sk``, in which bit ``j`` of the word
equals bit ``k - 1`` of ``j``. ``B - 1`` is log2 of the used width,
rounded up. The stripes run first, 1 to ``B - 1``, and the solid
background last, so M6 starts from an all-zero array. A mask bit of 1
lets its data bit be written. M6 checks that every mask bit blocks its
bit once, with the bit holding the opposite value, and reads the word
after each write so that neither write hides the other's error. A
failure in M6 is reported with background 1, the stripe that it reads.

The patterns are written over the full width of the macro. Only the
bits that the design uses are compared, and the read data registers of
the capture and estimate memories hold only those bits.

.. list-table::
   :header-rows: 1

   * - memories
     - words
     - width used of built
     - backgrounds
     - ports
     - cycles
   * - C0, C1, E0, E1
     - 512
     - 60 of 64
     - 7
     - A
     - 7 x 5,120 + 2,048 = 37,888
   * - D0, D1
     - 256
     - 30 of 32
     - 6
     - A, B
     - 2 x (6 x 2,560 + 1,024) = 32,768
   * - H0 to H3
     - 512
     - 16 of 16
     - 5
     - A, B
     - 2 x (5 x 5,120 + 2,048) = 55,296

In M1 both ports of a two-port are active in one cycle, on two
neighbouring words, and the two never access one word in one cycle. A
read issued in cycle ``t`` reaches the macro at the edge that ends
``t``, its register at the next edge, and is compared in cycle
``t + 2``. Busy falls one cycle after the last compare, when the flags and the
first failure are complete, so the test is busy for the longest sequence
plus three cycles: 55,299 cycles, 0.442 ms at 125 MHz. Busy rises at the
edge after a start. ``mbist_done`` rises at the 55,300th ``clk`` edge
after the first edge that samples ``mbist_start`` high.

Start, finish and abort
~~~~~~~~~~~~~~~~~~~~~~~

A test is started by a rising edge of ``mbist_start``, sampled on
``clk``, or by a write of 1 to ``MBIST_CONTROL[0]``. The pin's sampled
value is cleared by ``rst_n`` to 1, so a pin held high through a reset
starts nothing. A start while a test runs is ignored. A start clears
every result, raises busy and holds the datapath from the next edge.
When the last compare is done, busy falls, done rises, and the fail
flag is the OR of the memories' flags. ``mbist_done`` and ``mbist_fail``
(the fail flag while done is set) hold until the next start or
``rst_n``.

``rst_n`` aborts a test and clears busy, done and every result. The
word being written at that moment may be corrupted, as in any reset
during an access. ``aresetn`` has no effect on a test or its results.

The datapath during a test
~~~~~~~~~~~~~~~~~~~~~~~~~~

While the test is busy, every unit of the datapath (input, delay line,
forward filter, history, feedback clusters, slicer, estimator and
placement) is held in reset as under ``rst_n``. No sample is accepted or
counted, ``m_axis_tvalid`` is low, fill counts, coefficients, offsets
and pending move requests are cleared, and a move or an estimation in
progress is dropped. The register file and the AXI4-Lite slave keep
working, and the settings (``CONTROL``, step sizes, ``ERASE``,
``MOVE_MIN``) and counters keep their values. When busy falls the
datapath starts as after ``rst_n`` with those settings, so the latency
stays 22 and no output depends on what the test left in a macro. It
leaves reset at the edge at which busy falls and ``mbist_done`` rises,
and takes samples from the next edge on. ``m_axis_tdata`` and
``m_axis_tuser`` hold their reset value, zero, while the test runs, and
``STATUS[2]`` is kept. A start written to ``MBIST_CONTROL`` takes effect
at the ``clk`` edge after the write reaches the register file, before
its response. The
hold is an AND of the synchronized ``rst_n`` with busy, which
``scan_mode`` overrides. It cannot glitch, because busy only changes while
the synchronized ``rst_n`` is high, and is cleared only after it falls.

Results
~~~~~~~

Memories are numbered 0 to 9: C0, C1, E0, E1, D0, D1, H0, H1, H2, H3.
The first failure is the first compare that fails over all memories,
the lowest number first in a cycle. For a read by the other port in M1,
the port is the reading one. The registers are in the interface
(Memory self-test).

Not covered
~~~~~~~~~~~

The test has no pause, so retention and slow leakage are not tested. The
unused columns (bits 60 to 63 of C and E, 30 and 31 of D) are written
but never compared. Port B of D and H is never written in operation, but
the test writes through it. The macros' BIST pins, ``A_DLY`` and
``B_DLY`` are tied and not tested. Timing of the macros is tested only at
the clock rate of the test, and the test runs only what the March
sequence and M6 detect: stuck-at, transition, address decoder, coupling
between neighbouring cells and words in the March order, write-mask and
port interaction between neighbouring words in M1. Whether word
``i - 1`` lies in another row than word ``i`` follows the macro's column
decoding, which the test does not use, so a bridge between the two
ports' word lines of one row is found only where the two words lie in
different rows. A read-disturb that needs more
than one read, and a coupling between ports other than in M1, can pass.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uses
   * - ``clk``
     - 8.0 ns
     - datapath, estimator, placement, register file
   * - ``aclk``
     - 16.0 ns
     - AXI4-Lite channel logic

``aclk`` is divided outside the block from the source of ``clk`` and is
edge-aligned with it, so paths between the two are timed as synchronous
and the two trees are balanced to each other. Every request from ``aclk``
to ``clk`` is a level held until the other side answers, never a pulse
one ``aclk`` cycle long, which ``clk`` would see twice. Both ends of each
handshake are cleared by either reset, and the slave starts a new transfer
only when both ends are idle. Reset lengths and effects are in the
interface (Resets).

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 8 ns, ``aclk`` 16 ns
   * - ``shift``
     - 1 while shifting, 0 for capture (timed as an input)
     - 1
     - ``clk`` and ``aclk`` 40 ns

Both clock pins enter on the north edge, side by side, east of the
AXI4-Lite pins. ``aclk`` clocks only the AXI4-Lite slave, whose registers
sit at those pins, and the two pins must stay within 0.1 ns of each other
at the chip, so they are placed together where the chip's two trees can
end side by side. A ``clk`` input buffer stands in the top rows right below
its pin, and ``aclk``'s delay buffers below its own pin, so neither port's
wire runs along the die's edge. The ``clk`` tree's root buffer sits where
the tree balances, and the trunk from the input buffer to it runs inside
the core on Metal4 and Metal5 like every other trunk.

Scan and clock gates
--------------------

Flip-flops are swapped for scan flip-flops after the floorplan and
stitched by placement into ten chains, balanced to within one flip-flop,
from ``scan_in[9:0]`` on the west edge to ``scan_out[9:0]`` on the east.
Each chain ends on a flip-flop that a reset clears, because the last
flip-flop also drives its scan output in functional mode.
``scan_mode`` holds the synchronized resets inactive. Every clock gate is
``sg13g2_slgcp_1`` behind one wrapper, with its test enable on
``scan_en``: one per coefficient bank (the six coefficients that a
cluster's lanes write in one lane cycle, so 11 a cluster), one per
window, and the same for the forward filter.

Power grid
----------

The grid is on Metal5 and TopMetal1 above the Metal1 rails of the rows.
TopMetal1 straps run north to south and are the block's supply pins.
Metal5 straps run west to east across them, and each rail is joined to
the TopMetal1 straps of its net by a via stack. The upright SRAMs get
Metal5 straps of their own across their Metal4 supply pins, and the two
turned ones are joined from TopMetal1 straight down to Metal4.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of each net
     - joined by
   * - Metal1
     - west to east
     - 0.44 um (rail)
     - 7.56 um (every other row edge)
     - a Via1 to TopVia1 stack at each TopMetal1 strap of its net
   * - Metal5
     - west to east
     - 2.0 um
     - 75.6 um, centred on a rail of its own net
     - five TopVia1 cuts at each TopMetal1 strap of its net
   * - TopMetal1
     - north to south
     - 5.0 um
     - 75.6 um, ``VDD`` and ``VSS`` 37.8 um apart
     - the chip's TopMetal2 straps

The sizes come from the current, from electromigration and from the tracks
that the straps take. The block draws about 100 mW, or 95 mA at 1.08 V,
spread over 4.65 mm2 of core (20 mA/mm2), so one 75.6 x 75.6 um cell of
the grid draws 0.12 mA. A Metal1 rail feeds a band one row high and is
fed every 75.6 um, so it carries under 6 uA, against 0.44 mA for its width
at the technology's limit of 1 mA/um. Its drop between two stacks is below
0.1 mV.

A Metal5 strap carries at most the current of its cell, 0.12 mA, for which
0.06 um of width would do at the limit of 2 mA/um. We take 2.0 um: it
leaves the strap a resistance of 3.9 ohm between two TopMetal1 straps,
and a crossing with a 5.0 um TopMetal1 strap then holds one row of five
TopVia1 cuts, over the two cuts that the kit asks of a wire 1.4 um wide.
Five cuts carry 7 mA at 1.4 mA a cut. These are the kit's limits as
given. Graded to 15 years at 125 C they fall to 0.428 of that (see
Electromigration), and every figure above still stays ten times or more
below its limit.

A 2.0 um strap and its spacing block seven of the 0.42 um Metal5 tracks.
With one strap of each net every 75.6 um, the grid takes 14 of 180
horizontal tracks (8%), and leaves signals and the clock trunks, which
need three tracks each at double width and spacing, the rest. Each strap
lies on a rail of its own net, so that the rails' via stacks next to it,
which belong to the other net, keep 2.5 um of Metal5 spacing. The
measured drop is in the run records.

Electromigration
----------------

Every wire and via of the block must carry its current for 15 years at
125 C junction. The kit's limits are average DC current densities, and
we hold three kinds of current to them: the switching current of the
clock nets, the switching current of the data nets, and the supply
current in the grid.

Kit limits
~~~~~~~~~~

The process specification (SG13G2 Process Specification, section 2.15,
Maximum Current Densities, with its measurement note A.v) gives the
limits below. They were estimated from the process qualification's
electromigration tests to give less than 0.01% failures in 11 years at
105 C. The technology LEF carries the same numbers as ``DCCURRENTDENSITY
AVERAGE``.

.. list-table::
   :header-rows: 1

   * - layer
     - process specification
     - graded to 15 years at 125 C
   * - Metal1
     - 1 mA/um, and 0.36 mA for a wire 0.16 to 0.36 um wide
     - 0.428 mA/um
   * - Metal2 to Metal5
     - 2 mA/um, and 0.6 mA for a wire 0.2 to 0.3 um wide
     - 0.856 mA/um
   * - TopMetal1
     - 15 mA/um
     - 6.42 mA/um
   * - TopMetal2
     - 16 mA/um
     - 6.85 mA/um
   * - Via1 to Via4
     - 0.4 mA per via
     - 171 uA per cut
   * - TopVia1
     - 1.4 mA per via
     - 599 uA per cut
   * - TopVia2
     - 10 mA per via
     - 4.28 mA per cut

We apply the width figures as current per micron of drawn width at every
width, which for narrow wires is below the specification's fixed figure
(0.4 mA against 0.6 mA for a 0.2 um Metal2 wire, before grading).

The LEF reference defines a cut layer's current density per square
micron of cut. The kit's LEF copies the per-via figures into that field,
so read literally it would allow a 0.19 um Via1 cut 14 uA instead of
0.4 mA, 28 times less (5.7 times less for TopVia1, 1.2 times for
TopVia2). We follow the process specification and take the figure per
cut. Note that a tool reading the LEF by its definition flags the block's
single-cut vias: on this layout 9,889 nets would exceed it, the worst
(``clknet_3_0_0_clk`` on Via4) by 7.2 times.

Grading to 125 C and 15 years
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We take the limits from 105 C and 11 years to 125 C and 15 years with
Black's equation, in which the median life goes as ``J^-n exp(Ea/kT)``.
The process specification gives neither the activation energy nor the
current exponent, so both are assumptions. We use ``n = 2`` and
``Ea = 0.9 eV``, the top of the usual range for aluminium lines, because
a higher activation energy derates more when the temperature rises. The
lines are aluminium: the sheet resistance and thickness in sections 2.13
and 2.16 give about 4.6e-8 ohm m on Metal1. We apply the same constants
to the vias.

Going from 105 C to 125 C shortens the life by ``exp(0.9 eV / k x
(1/378.15 K - 1/398.15 K)) = 4.01``, and asking for 15 instead of 11
years by another 1.36. The current that gives the same failure fraction
is therefore ``(11/15 / 4.01)^(1/2) = 0.428`` of the kit's figure. With
``Ea = 0.7 eV`` the factor would be 0.50, and with ``n = 1`` it would be
0.18. At 0.18 the two clock trunks whose ratio below is over 0.43
(0.464 and 0.460, both on Metal1) would exceed their limit by up to 9%,
and every other figure would stay within it, so the choice of exponent
matters only there. The specification also notes that
the same table holds for 20 years at 125 C on the radiation-hard SG13RH;
we do not take that over to SG13G2.

Switching current
~~~~~~~~~~~~~~~~~

A net that is charged ``a`` times a cycle at clock frequency ``f`` draws
an average current of ``C V f a`` out of its driver's supply pin, and
returns the same charge to ground on the falling edges. Inside the net
the current flows out on a rise and back on a fall, so its true average
is zero. We take the one-direction average as the DC current the kit's
limit applies to. That is conservative, because a wire carrying current
both ways partly heals. It leaves out two things the kit has no limit
for: the RMS current, which heats the wire above the junction
temperature (a clock net's RMS current can be several times its
average, because its charge flows only during the edges), and the peak
current of an edge.

The values used are:

- ``C``: the net's wire capacitance from the slow-corner SPEF (the
  extraction's nominal values times 1.12), coupling included as if to
  ground, plus the input capacitance of every pin on the net (the larger
  of the slow and fast Liberty), plus 20 fF on an output port.
- ``V``: 1.32 V, the fast corner's supply. The charge of a transition
  grows with both voltage and capacitance, and no corner has a larger
  value of either, so their product bounds every corner.
- ``f``: 125 MHz.
- ``a``: 1 for every clock net, which charges once a cycle, and 0.5 for
  every other net. A data net changes at most once a cycle, so it rises
  at most once every two cycles. The ``aclk`` tree runs at 62.5 MHz and is
  charged at the ``clk`` rate, which overstates it twice.

We then put all of a net's current through its narrowest wire on each
layer and through its via with the fewest cuts on each cut layer. This
bound ignores that only the wire next to the driver carries the whole
current. Wires of a clock trunk that the router tapers to the default
width near a pin count at that width. Patches that the router adds to
fill a notch or a minimum area are left out, because they lie over a
wire, via or pin of the same net.

``scripts/check_em.py`` makes this check from the routed DEF and the
SPEF, prints the worst net of each layer and the busiest nets of each
kind, and fails when any net is over its graded limit or when an input
cannot be read. The planted fault ``tests/faults/em_narrow_wire.py``
narrows the clock trunk rule's Metal5 width in a copy of the DEF to
0.02 um, and the check then fails on 73 nets.

On the Release 1.2 layout (run 14) every net passes the conservative
bound, so no net needs the finer estimate (the current of each segment
from the capacitance downstream of it). The worst of each layer:

.. list-table::
   :header-rows: 1

   * - layer
     - graded limit
     - worst current
     - at
     - ratio
     - net
   * - Metal1
     - 0.428 mA/um
     - 31.8 uA
     - 0.16 um
     - 0.46
     - ``clknet_0__000601_``
   * - Via1
     - 171 uA a cut
     - 44.8 uA
     - 1 cut
     - 0.26
     - ``clknet_3_0_0_clk``
   * - Metal2
     - 0.856 mA/um
     - 40.9 uA
     - 0.20 um
     - 0.24
     - ``clknet_3_1_0_clk``
   * - Via2
     - 171 uA a cut
     - 44.8 uA
     - 1 cut
     - 0.26
     - ``clknet_3_0_0_clk``
   * - Metal3
     - 0.856 mA/um
     - 44.8 uA
     - 0.20 um
     - 0.26
     - ``clknet_3_0_0_clk``
   * - Via3
     - 171 uA a cut
     - 44.8 uA
     - 1 cut
     - 0.26
     - ``clknet_3_0_0_clk``
   * - Metal4
     - 0.856 mA/um
     - 33.5 uA
     - 0.20 um
     - 0.20
     - ``clknet_leaf_16_clk``
   * - Via4
     - 171 uA a cut
     - 44.8 uA
     - 1 cut
     - 0.26
     - ``clknet_3_0_0_clk``
   * - Metal5
     - 0.856 mA/um
     - 44.8 uA
     - 0.40 um
     - 0.13
     - ``clknet_3_0_0_clk``

By kind of net:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - largest current
     - worst ratio
   * - clock trunks (rule ``clock_trunk``), from the ``clk`` input buffer
       down
     - 653
     - 44.8 uA (``clknet_3_0_0_clk``, 271 fF)
     - 0.46 (``clknet_0__000601_`` on Metal1)
   * - clock leaves
     - 2,072
     - 17.5 uA (``clknet_leaf_4__000591_``, 106 fF)
     - 0.20 (``clknet_leaf_533_clk`` on Metal1)
   * - data nets
     - the other wired nets
     - 15.6 uA (``net26613``, 190 fF)
     - 0.23 (``net26613`` on Metal1)

The root of the ``clk`` tree carries little: the port net 2.3 uA, the
net from the input buffer to the root buffer 5.1 uA and the root buffer's
net 16.2 uA. The most current flows a few levels further down, where a
buffer drives long double-width Metal4 and Metal5 wires to the next
level. The tightest figures are on Metal1, where a trunk net leaves its
driver over a 0.16 um pin wire: 31.8 uA against 68 uA. A clock net on a
single Via1 cut may carry up to 171 uA, which at 1.32 V and 125 MHz is
1.04 pF of load, about four times the largest clock net of the block.

Supply grid
~~~~~~~~~~~

``flow/power_em.tcl`` solves the ``VDD`` and ``VSS`` grids in the layout
tool with electromigration reporting on, one corner a session. The
sources are 5 um squares at the chip's TopMetal2 crossings (447 on
``VDD``, 396 on ``VSS``), and each cell's current comes from the timer's
power at that corner with the sign-off's activity of the sustained
workload. The solver takes the technology LEF's sheet and cut
resistances, which the power grid script sets. Its current file gives
the current of every wire piece and via connection but not its width or
cut count, so the script divides the largest current on each layer by
the narrowest wire of the net on that layer, and holds every via
connection to one cut. On the Release 1.3 layout (run 23):

.. list-table::
   :header-rows: 1

   * - corner
     - power
     - worst drop ``VDD``
     - worst drop ``VSS``
   * - slow, 1.08 V, 125 C
     - 66.8 mW
     - 0.73 mV (0.067%)
     - 0.67 mV (0.062%)
   * - fast, 1.32 V, -40 C
     - 98.4 mW
     - 0.78 mV (0.059%)
     - 0.78 mV (0.059%)

The largest currents, at the fast corner, which has the larger supply
current of the two:

.. list-table::
   :header-rows: 1

   * - layer
     - ``VDD``
     - ``VSS``
     - graded limit
     - worst ratio
   * - Metal1 (rails, 0.44 um)
     - 37.4 uA
     - 42.1 uA
     - 188 uA
     - 0.22
   * - Via1
     - 26.0 uA
     - 27.3 uA
     - 171 uA (one cut)
     - 0.16
   * - Via2 to Via4
     - 23.8 uA
     - 25.3 uA
     - 171 uA (one cut)
     - 0.15
   * - Metal2 to Metal4
     - 3.0 uA
     - 2.3 uA
     - 171 uA (0.20 um)
     - 0.02
   * - Metal5 (narrowest piece 0.62 um)
     - 24.2 uA
     - 25.8 uA
     - 531 uA
     - 0.05
   * - TopVia1
     - 33.8 uA
     - 35.9 uA
     - 599 uA (one cut)
     - 0.06
   * - TopMetal1 (5.0 um)
     - 238 uA
     - 247 uA
     - 32.1 mA
     - 0.008

The sign-off's power figure at the workload, 104.4 mW at 1.2 V, is 87 mA,
17% more than the fast corner's 75 mA at 1.32 V. Scaled by that, the
grid's worst ratio is 0.26, on a Metal1 rail. The grid carries its
current with a margin of 3.8 or more on every layer, with each via counted
as a single cut where the stacks have 12 (Via1 to Via4) and 5 (TopVia1).
With the memory self-test running, the worst ratio is 0.37 on a Metal1
rail (integration notes, Power).

Up to Release 1.2 the layout tool's solver read 5 to 8 times the
sign-off's drop at the same pins. It took each layer's resistance from
the layout's wire estimates, the kit's fits for signal wires (Metal1 at
1.37 ohm a square against the technology LEF's 0.135), and nearly all of
the drop lies on the Metal1 rails. With the LEF's sheet and cut
resistances, the two solvers agree within the difference of their
currents (integration notes, Power).

``make power-em`` fails when any ratio is over 1 or a report cannot be
read. ``make power-em-fault`` feeds each net at a single crossing, and
the check must fail on it: the rails near that crossing then carry up to
3.9 times their limit on Metal1 and 2.5 times on Via1.

Grade
-----

One script reads the installed kit at build time and applies the
long-life grade in every stage from placement on. It only tightens, so
the kit's decks apply unchanged.

- A late derate of 6% on cell delays at the slow corner, and 4% late on
  capture-clock cells for hold at both corners, on top of 5% OCV.
- Transition at most 0.8 ns on data nets and 0.35 ns on clock nets;
  fanout at most 16 (the kit's own limit of 8 binds first).
- Every clock net above the leaf buffers on Metal4 and Metal5 only, at
  double width and double spacing.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - ``clk``
     - 8.0 ns at slow, 1.08 V, 125 C; hold also at fast; setup uncertainty
       0.24 ns, hold 50 ps
   * - ``aclk``
     - 16.0 ns, synchronous to ``clk``
   * - scan shift
     - 25 MHz on 10 balanced chains
   * - sample input
     - 3.2 ns after ``clk``
   * - symbol output
     - 3.6 ns before ``clk``
   * - AXI4-Lite
     - input 7.2 ns, output 8.0 ns of ``aclk``
   * - clock insertion, skew
     - at most 3.0 ns, at most 0.6 ns, both trees
   * - outline
     - rectangle 1.6:1, long side along the data flow, 62.6% utilization
       (62% up to Release 1.2, 62.5% in Releases 1.3 and 1.4)
   * - routing
     - signals on Metal1 to Metal5; grid on Metal5 and TopMetal1;
       TopMetal2 belongs to the chip
   * - static IR drop
     - 2% per rail
   * - latency
     - constant, at most 24 cycles (22 by design)
   * - LMS delay
     - the error of symbol ``n`` is in effect for symbol ``n + 2``
   * - cells
     - about 105,000 placed, with ten SRAM macros
