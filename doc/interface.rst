Queanbeyan-DFE interface
========================

The block ``dfe`` has two clocks, two resets, a sample input stream, a
symbol output stream, an AXI4-Lite slave and the scan ports. Everything
that can be seen at these ports is given here, with the outcome wherever
two requests can meet on one address or resource. The arithmetic behind
the symbol stream is in the block specification (``doc/specification.rst``).

Ports
-----

All ports are synchronous to the clock named in the table. Bits not listed
are reserved: inputs are ignored, outputs are driven low.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     - 
     - datapath clock, 125 MHz
   * - ``aclk``
     - in
     - 
     - AXI4-Lite clock, 62.5 MHz, divided from the source of ``clk`` and
       rising together with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - async
     - datapath reset, active low; resets the registers too
   * - ``aresetn``
     - in
     - async
     - AXI4-Lite channel reset, active low
   * - ``s_axis_tvalid``
     - in
     - clk
     - a sample is offered in this cycle
   * - ``s_axis_tdata[15:0]``
     - in
     - clk
     - ``[9:0]`` sample, two's complement; ``[15:10]`` ignored
   * - ``s_axis_tuser[1:0]``
     - in
     - clk
     - ``[0]`` segment sync, ``[1]`` field sync, both marking this sample
   * - ``m_axis_tvalid``
     - out
     - clk
     - a symbol is on ``m_axis_tdata`` in this cycle
   * - ``m_axis_tdata[15:0]``
     - out
     - clk
     - ``[9:0]`` soft symbol, ``[12:10]`` decision index, ``[15:13]``
       reliability
   * - ``m_axis_tuser[1:0]``
     - out
     - clk
     - ``[0]`` segment sync, ``[1]`` field sync of the symbol on
       ``m_axis_tdata``
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[11:0]``
     - in, out, in
     - aclk
     - write address channel
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``,
       ``s_axil_wstrb[3:0]``
     - in, out, in, in
     - aclk
     - write data channel
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - out, in, out
     - aclk
     - write response channel
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[11:0]``
     - in, out, in
     - aclk
     - read address channel
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``,
       ``s_axil_rresp[1:0]``
     - out, in, out, out
     - aclk
     - read data channel
   * - ``scan_en``
     - in
     - 
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 
     - scan test mode; holds the synchronized resets inactive
   * - ``scan_in[9:0]``
     - in
     - clk
     - chain inputs
   * - ``scan_out[9:0]``
     - out
     - clk
     - chain outputs
   * - ``mbist_start``
     - in
     - clk
     - a rising edge starts the memory self-test (production test)
   * - ``mbist_done``
     - out
     - clk
     - the last self-test has finished; low during a test and after
       ``rst_n``
   * - ``mbist_fail``
     - out
     - clk
     - the last self-test found a failing memory; valid while
       ``mbist_done`` is high, low otherwise

The sample and symbol streams have no ``tready``. The trellis decoder must
take every symbol in the cycle in which ``m_axis_tvalid`` is high.

Sample stream
-------------

A sample is accepted at a rising edge of ``clk`` when ``s_axis_tvalid`` is
high, the block is out of reset, and at least 11 cycles have passed since
the last accepted sample. The block is out of reset from the third rising
edge of ``clk`` after ``rst_n`` rises: a sample offered at the first two
edges is ignored and not counted. A sample offered 1 to 10 cycles after an accepted one is dropped
and counted in ``DROPPED``; the stream carries on from the next sample
that is accepted. Accepted samples are numbered ``k = 0, 1, 2, ...`` from
reset.

Symbol stream
-------------

Accepted sample ``k`` with ``k >= 1024`` produces symbol ``n = k - 1024``.
The first 1,024 samples after a reset fill the look-ahead and produce no
symbol. Symbol ``n`` is presented with ``m_axis_tvalid`` high for exactly
one cycle, a fixed number of cycles after the edge that accepted sample
``n + 1024``. This latency is 22 cycles: if sample ``n + 1024`` is
accepted at rising edge ``A`` of ``clk``, the output register is loaded at
edge ``A + 21`` and the decoder takes symbol ``n`` at edge ``A + 22``. It does not depend on the sample spacing,
on dropped samples, on cluster moves or on an ``aresetn`` reset, and the
last symbol before a pause leaves on time.

``m_axis_tuser`` carries the sync flags that came in with sample ``n``
itself, so a flag leaves on the symbol that it marked at the input,
1,024 samples and 22 cycles later. The flags wait in a queue that holds
eight flagged samples. The entry of sample ``n`` is freed when sample
``n + 1024`` is accepted, so that sample can take its place. A real
stream has at most three flagged samples in any 1,024 (segment syncs come
every 832 symbols); a flagged sample that finds the queue full loses its
flags at the output, and nothing else. Between symbols ``m_axis_tdata`` and
``m_axis_tuser`` hold their last values, and they are zero after reset.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 4 ``aclk`` periods (64 ns)
     - the datapath, the memories' fill counts, the estimator, placement
       and every register of the map; the ``clk`` end of the AXI
       handshakes; a memory self-test and its results
   * - ``aresetn``
     - 4 ``aclk`` periods (64 ns)
     - the AXI4-Lite channel logic and both ends of its handshakes; the
       datapath, the registers, a memory self-test and the latency carry
       on untouched

Both resets are asserted asynchronously to the pins and released through
two-stage synchronizers. Flip-flops whose outputs are read in the other
clock's domain are cleared on a clock edge, from a synchronized copy of
the reset, and load only from flip-flops that change on clock edges, so
that a reset asserted at any moment can never leave a half loaded
register behind. The minimum length covers the two synchronizer
stages of the slower clock and one cycle to clear, with a cycle of margin.
Both resets may be asserted at the same time in any order.

While ``rst_n`` is asserted, and until its release has passed the
synchronizers, the block takes no sample and ``m_axis_tvalid`` is low.
Over the same time the AXI4-Lite slave accepts no new transfer:
``awready`` and ``arready`` fall as soon as ``rst_n`` falls, and so does
``wready`` of a write whose address was not taken. A transfer that the
slave had accepted when ``rst_n`` was asserted completes with ``SLVERR``.
So does a write whose data the slave had taken before ``rst_n`` and whose
address comes after the release: its data is dropped and the response
comes once the address is taken. A transfer whose access the ``clk``
domain had finished before ``rst_n`` fell may still complete with
``OKAY``. A write completed with ``SLVERR`` may or may not
have reached its register before the reset, but the reset then clears the
register anyway, so after the reset every register holds its reset value.
A response that was already valid stays valid until the master takes it.

While ``aresetn`` is asserted, ``awready``, ``wready``, ``arready``,
``bvalid`` and ``rvalid`` are low, from the moment it falls. A transfer in
flight is lost, as AXI4 allows for a reset of the interface. If its
request had already reached the ``clk`` domain, a write may have taken
effect and a read may have triggered a coefficient capture; neither has
any other effect, and a lost read clears no counter.

AXI4-Lite slave
---------------

The slave serves one transfer at a time. A write needs its address and
data, which may come in either order or together, and counts as requested
from the first of them. When a read and a write are both requested, the
kind that was not served last goes first (the read, after ``aresetn``; a
transfer that ``rst_n`` holds off when its turn comes counts as served), so
a waiting transfer is served after at most one transfer of the other kind,
and one more for each ``rst_n`` while it waits. ``AWPROT`` and ``ARPROT`` are
not present. Every address returns ``OKAY`` unless ``rst_n`` cancels the
transfer (``SLVERR``, above). Reads of unmapped addresses return zero and
writes to them, or to read-only fields, have no effect. ``WSTRB`` is
honoured per byte on every register. Addresses are byte addresses; bits
``[1:0]`` are ignored.

A register access takes effect in the ``clk`` domain in the order of the
AXI transfers. A read of ``COEF_DATA`` waits for the selected coefficient
(below). Every other access completes within 10 ``aclk`` cycles of the
handshake on its last channel.

Register map
------------

Reset values are in hex. RW fields read back what was written, except
where the table says otherwise. Bits outside the fields read zero and are
ignored on a write. A write to ``FB_OFFSET[f]`` is clamped from its
``[11:0]`` alone.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - DFE0_0n01
     - ``[31:16]`` 0xDFE0, ``[15:8]`` number of feedback clusters,
       ``[7:0]`` 0x01
   * - 0x004
     - ``CONTROL``
     - RW
     - 0000_0007
     - ``[0]`` forward filter adapts, ``[1]`` feedback clusters adapt,
       ``[2]`` automatic placement
   * - 0x008
     - ``MU_FF``
     - RW
     - 0000_0010
     - ``[7:0]`` forward step size
   * - 0x00C
     - ``MU_FB``
     - RW
     - 0000_0010
     - ``[7:0]`` feedback step size. The reset value is ``48 / CLUSTERS``
       rounded down: 0x10 at 3 clusters (in the table), 12, 9, 8, 6, 6,
       5 and 4 at 4 to 10
   * - 0x010
     - ``ERASE``
     - RW
     - 0000_0000
     - ``[4:0]`` erasure threshold: a decision whose reliability is at or
       below it feeds back zero
   * - 0x014
     - ``MOVE_MIN``
     - RW
     - 0000_0040
     - ``[11:0]`` least echo magnitude that the automatic placement moves a
       cluster for
   * - 0x018
     - ``STATUS``
     - RO
     - 0000_0000
     - ``[0]`` estimator busy, ``[1]`` a move request is pending,
       ``[2]`` an offset write was clamped since the last read of
       ``STATUS`` (clears on read)
   * - 0x01C
     - ``DROPPED``
     - RO
     - 0000_0000
     - ``[15:0]`` samples dropped for coming too soon, saturating; clears on
       read
   * - 0x020
     - ``SYNC_IGNORED``
     - RO
     - 0000_0000
     - ``[15:0]`` field syncs ignored, saturating; clears on read
   * - 0x024
     - ``MOVES``
     - RO
     - 0000_0000
     - ``[15:0]`` moves committed, saturating; ``[20:16]`` target of the
       last move (below); the whole register clears on read
   * - 0x028
     - ``PENDING``
     - RO
     - 0000_0000
     - ``[9:0]`` a move request is pending for feedback cluster 0 to 9,
       ``[17:16]`` for pre-echo cluster 0 and 1
   * - 0x040 + 4f
     - ``FB_OFFSET[f]``
     - RW
     - 48 + 64f
     - ``[11:0]`` first lag of feedback cluster ``f``, 48 to 4,032. A read
       returns the live offset, a write is a move request
   * - 0x080 + 4p
     - ``PRE_OFFSET[p]``
     - RW
     - FFFF_FFD0, FFFF_FFE0
     - ``[31:0]`` first lag of pre-echo cluster ``p``, -1,024 to -32, two's
       complement; a read returns the live offset, a write is a move
       request
   * - 0x100
     - ``COEF_SELECT``
     - RW
     - 0000_0000
     - ``[4:0]`` target, ``[13:8]`` tap
   * - 0x104
     - ``COEF_DATA``
     - RO
     - 
     - ``[15:0]`` the selected coefficient, sign-extended to 32 bits
   * - 0x200
     - ``MBIST_CONTROL``
     - WO
     - 0000_0000
     - ``[0]`` write 1 to start the memory self-test; reads zero
   * - 0x204
     - ``MBIST_STATUS``
     - RO
     - 0000_0000
     - ``[0]`` busy, ``[1]`` done, ``[2]`` a memory failed (set at its
       first failing compare), ``[25:16]`` fail flag of memory 0 to 9
   * - 0x208
     - ``MBIST_FAILURE``
     - RO
     - 0000_0000
     - the first failure: ``[8:0]`` word address, ``[9]`` port (0 A, 1
       B), ``[13:10]`` memory, ``[18:16]`` element (0 to 6 for M0 to
       M6), ``[22:20]`` background, ``[31]`` valid
   * - 0x240 + 4m
     - ``MBIST_ADDRESS[m]``
     - RO
     - 0000_0000
     - the first failure of memory ``m`` (0 to 9): ``[8:0]`` word
       address, ``[9]`` port, ``[31]`` valid

``FB_OFFSET[f]`` exists for ``f`` below the number of feedback clusters;
above it the address is unmapped. The targets of ``COEF_SELECT`` and
``MOVES`` are numbered: feedback cluster ``f`` is ``f``, pre-echo cluster
``p`` is ``16 + p`` and the cursor cluster is ``18``. A tap beyond a
cluster's last (15 for a pre-echo cluster) reads zero, as does an unused
target.

Move requests
-------------

A write to ``FB_OFFSET[f]`` or ``PRE_OFFSET[p]`` does not move the window.
It stores a pending request for that cluster, clamped into the cluster's
range (setting ``STATUS[2]`` if it had to clamp), and returns ``OKAY``.
Bytes that ``WSTRB`` leaves out are taken from the live offset when the
write reaches the ``clk`` domain, and every write to the register makes a
request, even with ``WSTRB`` zero. A write that arrives with the commit of
its own cluster may take the old or the new offset.
``CONTROL[2]`` and ``MOVE_MIN`` are read when sample ``k_c - 1`` is
accepted. A
later write to the same cluster before the commit replaces the request.
Each cluster has its own pending request, so requests for different
clusters never displace each other.

A move commits only at a commit point, which comes 16,384 samples after an
accepted field sync (see the specification). At each commit point exactly
one move commits, chosen in this order:

1. the pending request with the lowest target number (feedback clusters
   before pre-echo clusters);
2. if no request is pending and ``CONTROL[2]`` is set, the move chosen by
   the impulse estimate;
3. otherwise none.

The request that commits is removed from ``PENDING``; the others wait for
the next commit point. When a request commits, the automatic move of that
field is discarded. A request equal to the live offset still commits, and
clears and refills that cluster. ``rst_n`` clears every pending request;
``aresetn`` clears none.

Coefficient readback
--------------------

A read of ``COEF_DATA`` returns the coefficient that ``COEF_SELECT``
names, as stored when its lane next reaches the tap after the read has
reached the ``clk`` domain. The stored value is the coefficient with which
the latest symbol was filtered. While samples arrive the read completes
within one sample period plus 15 ``aclk`` cycles. The stream is idle from
13 cycles after the last accepted sample, while ``s_axis_tvalid`` is low.
The register file then steps the lane counter itself, without update or
output, and the read completes within 19 ``aclk`` cycles; the value is
then the coefficient of the last symbol. A readback never changes a
coefficient, a window or the output.

A move and a readback of the same cluster may meet. The readback then
returns the value from before or after the commit (after it, a moved
cluster reads zero); which one is free.

Order between requests
----------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests that meet
     - outcome
   * - AXI write of ``ERASE`` or ``CONTROL`` and a symbol in its lane
       cycles
     - the new value applies from a symbol boundary; a symbol never sees
       half of an update. Which symbol is first to use it is free
   * - AXI write of ``MU_FF`` or ``MU_FB`` and the symbols in flight
     - the new step size scales the errors of symbols sliced after the
       write reaches the ``clk`` domain; the two updates already in flight
       keep the old one
   * - AXI offset write and a commit point
     - the move is fixed when sample ``k_c - 1`` is accepted, so that the
       history and delay line can prepare the refill. A request that
       reaches the ``clk`` domain before then takes part in the commit;
       a later one waits for the next commit point. A request that
       replaces the moving cluster's request in the cycle in which the
       move is fixed also waits, and the request it replaced commits
   * - two offset writes to one cluster
     - the later one replaces the earlier
   * - offset writes to several clusters
     - each is kept; one commits per commit point, lowest target first
   * - AXI request and automatic move in one field
     - the AXI request commits and the automatic move is dropped
   * - a read of a counter or ``STATUS`` and an event that sets it
     - an event in the cycle of the read counts towards the next read.
       A read clears only what it returned, once the master has taken the
       response, so events in between count towards the next read
   * - write and read of one two-port word (delay line, history)
     - never happens: the write address runs ahead of every read address
       by at least one word

Memory self-test
----------------

The production test starts the self-test with a rising edge of
``mbist_start`` (sampled on ``clk``), after ``rst_n`` and with
``scan_mode`` and ``scan_en`` low, waits for ``mbist_done`` and reads
``mbist_fail``. ``mbist_done`` rises 55,300 ``clk`` edges after the
first edge that samples ``mbist_start`` high. After a scan test,
``rst_n`` must be pulsed before the self-test. In the field, software
writes 1 to ``MBIST_CONTROL[0]``, polls ``MBIST_STATUS`` until done is
set, and reads the fail flags, ``MBIST_FAILURE`` and
``MBIST_ADDRESS[m]``. The algorithm, the compared bits and the test time
are in the specification (Memory self-test).

The three ports are timed on ``clk``. ``mbist_start`` has an input
budget of 4.0 ns after the edge (0 ns minimum), and ``mbist_done`` and
``mbist_fail`` an output budget of 4.0 ns before it (0 ns minimum), like
every port in shift mode. Both outputs come straight from flip-flops.

While a test is busy the datapath is held as under ``rst_n`` and
restarts as after it when the test ends. The registers and the AXI4-Lite
slave keep working.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - request during a test, or a test during
     - outcome
   * - start while the sample stream runs
     - the test starts at the next edge; samples are ignored and not
       counted from then until the test ends, ``m_axis_tvalid`` falls and
       the symbols in flight are lost. After the test the block starts
       as after ``rst_n``, with the register settings kept
   * - start during a cluster move (a request pending or a refill running)
     - the move is dropped, every pending request is cleared and every
       offset returns to its reset value, as under ``rst_n``
   * - start while the impulse estimate runs
     - the capture and estimate are dropped; ``STATUS[0]`` falls. After
       the test the capture starts again. A field sync is taken once
       1,024 samples have been captured
   * - start (pin or register) while a test runs
     - ignored; the running test and its results are unchanged
   * - ``rst_n`` during a test
     - the test stops, busy, done and every result are cleared and
       ``mbist_done`` stays low; no test starts at the release
   * - ``aresetn`` during a test
     - the test runs on; only the AXI4-Lite transfers are affected, as
       in the table of resets
   * - AXI read of ``MBIST_STATUS``, ``MBIST_FAILURE`` or
       ``MBIST_ADDRESS[m]`` during a test
     - returns the state at the read: busy set, done clear, and the fail
       flags and first failures found so far
   * - AXI read of ``COEF_DATA`` during a test, or waiting when a test
       starts
     - completes at once with zero
   * - AXI offset write during a test
     - returns ``OKAY``; the request is dropped with the rest of the
       placement state, but a clamp still sets ``STATUS[2]``
   * - AXI write of a setting during a test
     - takes effect as usual and applies when the datapath restarts
   * - scan (``scan_mode`` high) during a test
     - not allowed; scan_mode releases the datapath's hold, and a test
       must be started again after ``rst_n``

