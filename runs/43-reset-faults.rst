Run 43: two reset faults of Release 1.5, their tests and the mended layout
==========================================================================

Testing Release 1.5 from its interface found two faults, P7 and P8 in the
design review. The testbench first gained a test for each (commit
d56e7f9), run on the Release 1.5 RTL, and the RTL was then mended (commit
70963e7) and every bench run of ``design.json`` run again in the
four-state simulator. The tests were also built and run in Verilator, as
the sign-off runs the bench.

Causes
------

P7. With ``rst_n`` gating the readies, the slave still offers each write
channel on its ready flop, and a channel offered but not accepted opens
again at the next edge. A write with both valids high therefore had one
channel offered at every edge, so the slave never met the edge without an
offer that its exit from ``SLAVE_WRITE_CHANNELS`` needs. The state lasted
through the reset, and with it the cancel flag set from the synchronized
reset, so the write taken after the release answered ``SLVERR`` and was
dropped. The cancel flag is now set only while a channel of the write is
held, which is the interface's rule for ``SLVERR``. The exit keeps its
condition, because if the two synchronizers of ``rst_n`` resolve its
release on different edges, an offer at the exit edge can be a real
handshake. The read channel has no such loop: ``arready`` is not opened
again after an offer, and only an accepted read is answered ``SLVERR``.

P8. The register file cleared ``DROPPED``, ``SYNC_IGNORED``, ``MOVES`` and
``STATUS[2]`` on the acknowledge with the request low, gated by the
synchronized resets. The slave lowers the request one ``aclk`` edge after
the R handshake, and ``clk`` sees it one ``clk`` edge later. If
``aresetn`` fell within the first ``clk`` period after the handshake, the
synchronized reset was already high there and the clear never came. The
gate is dropped. A reset that ends a read before the master takes it
clears the acknowledge at least two ``clk`` edges before the request's
fall reaches ``clk``, so a lost read still clears nothing, which the test
checks with ``aresetn`` 0.5 ns before the handshake.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 8 22 35 35

   * - fault
     - test
     - Release 1.5 RTL (d56e7f9's tests)
     - mended RTL (70963e7)
   * - P7
     - ``+test=reset_write_offer``
     - fails on its first case; 10 of the 27 writes that must answer
       ``OKAY`` miss, those whose second channel comes two or four edges
       after the first
     - passes: 27 writes and 3 reads with nothing taken before the fall
       answer ``OKAY`` and take effect, 4 writes with a channel taken
       before it answer ``SLVERR``
   * - P8
     - ``+test=read_taken_reset``
     - fails on its first case; all four registers miss with ``aresetn``
       0.5 to 7.9 ns after the R handshake, and pass at 8.5 and 12 ns and
       at 0.5 ns before it
     - passes for ``DROPPED``, ``SYNC_IGNORED`` and ``STATUS[2]`` at 0.5,
       2, 4, 6, 7.9, 8.5 and 12 ns after and 0.5 ns before, and ``MOVES``
       at 0.5 and 7.9 ns

The first failure of each, the same in both simulators::

    BENCH FAIL: cycle 58: write of MOVE_MIN with AWVALID from edge 0 and WVALID from edge 2, rst_n falling 3.0 ns after edge 0: answered SLVERR, then MOVE_MIN reads 0x40; expected OKAY and 0x101: the slave took nothing before rst_n fell, so this is a new transfer
    BENCH FAIL: cycle 262: 0x01c read with aresetn falling 0.5 ns after the edge of its R handshake (returned 0x2), then after the release returns 0x3; expected 0x1: a read whose response the master took must clear what it returned, and a lost read nothing

Both tests join the bench entry of ``reset_min``, ``clear_on_read`` and
``fairness``, since the sign-off takes at most twelve entries. On the
mended RTL all twelve entries pass in the four-state simulator (26 s for
the longest, ``reset_min,announce``), and the changed entry takes 11 s
there. Two wrong mends, each tried on a scratch copy of the RTL, were
caught: a register file that also clears on a lost read fails
``read_taken_reset`` at 0.5 ns before the handshake, and a slave that
ignores its cancel flag stalls ``reset_write_offer`` in its ``SLVERR``
part until the watchdog ends the run.

Layout
------

The mended RTL was synthesized and laid out to the filled GDS and its
parasitics in the working build, eight threads, with Release 1.5's
scripts, from 14:44 to 15:16 UTC. Every route stage ends with no router
violation, the repair stage's worst setup is +0.26 ns, and the clock
checks pass::

    PASS slow: insertion 1.466 to 1.916 ns (at most 3.0), skew 0.450 ns (at most 0.6)
    PASS fast: insertion 0.729 to 0.900 ns (at most 3.0), skew 0.171 ns (at most 0.6)
    listed as clock_trunk_layers: 3 trunk nets with 3 pieces (0.3 um of wire) off Metal4 and Metal5 or under the rule's width, farther than 2.0 um from a pin

The clock trunk row of ``signoff/pending`` took these figures (commit
afdf207), and the release runs followed (runs 44 and 46).

Not checked
-----------

The tests hold channels back through the bench master's next-cycle
valids, so they depend on how the master drives a write in order 0.
``reset_write_offer`` covers only ``MOVE_MIN``, one 72 ns pulse, three
fall times and channels up to four edges apart. ``read_taken_reset``
checks ``MOVES`` at two delays only, because each move needs a commit
point of 16,384 samples, and it checks ``DROPPED`` by a sum over the two
reads, which ``clear_on_read`` complements. The older ``clear_on_read``
test drives ``aresetn`` for its reads cut 1 to 3 ns after the address
with a first pulse of 1 to 3 ns, below the 64 ns minimum, before the full
pulse; that test was left as it is. No test models metastability in the
synchronizers.
