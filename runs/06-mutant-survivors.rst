Run 6: the three surviving mutants
==================================

``signoff run signoff/dfe.toml --only bench,coverage,mutants`` at commit
4cef899 (RTL as frozen at c02743e), four threads. The draw is the same as
in run 4, because the sources did not change.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 runs pass, latency 22 cycles, 11 cycles a symbol, 12.96 s of
       simulation under load
   * - coverage
     - 97.8% of lines (1,570 of 1,605), 96.6% of branches (628 of 650)
   * - mutants, all modules
     - 29 of 30 caught (bar 26)
   * - mutants, control logic
     - 18 of 20 caught (bar 14)

Three mutants survive. We looked for a test for each. One is visible at
the ports only as an earlier answer that the interface allows, and the
other two are equivalent to the design. The bench was left as it is.

Mutant 10
---------

It inverts the condition ``if (shift)`` in ``rtl/dfe_input.sv`` (line
118) where it sets ``stepping``, so that ``stepping`` stays low from reset
on. ``stepping`` is read inside ``dfe_input`` alone. When a sample arrives
while the lane counter is stepping for an idle ``COEF_DATA`` read, the
design stops the stepping and the mutant lets it run on for at most two
more lane cycles. It always stops at the ``shift`` two edges after the
sample is taken, which restarts the lanes for that sample in both. During
the extra cycles ``lane_live`` is low, so no coefficient is written, and
the readback returns the stored coefficient before the new symbol's
write-back. That is the value that the design reads one lane run later,
and the value that the interface specifies (Coefficient readback: the
coefficient as stored when its lane next reaches the tap, which is the one
that the latest symbol was filtered with). A move commit
that meets the read may give the value before or after the move in either
case, as the interface allows.

So the one difference at the ports is that the read can complete sooner.
A scratch copy of the bench, compiled against the mutated source, made 192
idle reads of cursor taps 3 and 9 and feedback taps 3 (cluster 0) and 10
(cluster 1), each with a sample offered 0 to 47 cycles after the read.
All 192 read values and all 274 symbols were equal with and without the
mutant. Eight answers came 4 to 12 ``clk`` cycles earlier with the mutant,
and the design's slowest was 30 ``clk`` (15 ``aclk``) after the address
handshake. The interface gives only upper bounds for the answer (16
``aclk`` cycles when idle, one sample period and 12 ``aclk`` cycles while
samples arrive), and the mutant is never later than the design, so a test
that asked for the later answer would test the implementation, not the
interface. The scratch bench is not in the repository.

Mutant 92
---------

It removes the reset of ``announce_replaced`` in ``rtl/dfe_placement.sv``
(line 416). The register's only reader is ``commit_clears`` (line 360),
which ``move_announce`` gates. ``move_announce`` is reset by ``rst_n`` and
rises only at ``announce_point``, in the branch that also writes
``announce_replaced`` to 0. While ``move_announce`` is low the register
only holds its value. So in every reachable state in which it is read,
it was written after the last reset, and a value left by a reset in
mid-stream or by a random start is overwritten before it is read. The
bench's runs from random and all-ones starts cannot see it for the same
reason.

A k-induction proof with SymbiYosys on ``dfe_placement``, with every input
free and ``rst_n`` asserted at any time, showed ``commit_clears`` equal in
every cycle to the same logic fed by a copy of the register with no reset.
A planted claim that the register itself always equals the copy failed, as
it must. The proof ran on a scratch copy of the module with the copy
added, which is not in the repository.

Mutant 95
---------

It removes the reset of ``refill_stage_valid[0]`` in
``rtl/dfe_history.sv`` (line 366), which loads ``refill_active`` on every
edge. ``refill_active`` is held low while the synchronized reset
``clk_rst_n`` is low, and the synchronizer releases only after two ``clk``
edges with ``rst_n`` high, while ``clk_rst_n`` is still low. Both edges load
0, so the flop equals the design's by the release, from any start state.
Its only reader, ``refill_stage_valid[1]``, is held in reset until then.
This holds in the functional mode, since ``scan_mode`` bypasses the
synchronizer.

A proof with SymbiYosys on ``dfe_reset_sync`` and ``dfe_history``, with
``scan_mode`` low and the memory outputs free, showed the flop equal to a
copy with no reset whenever ``clk_rst_n`` is high. A planted check that
also asserted during reset failed at step 14, which shows that the two do
differ inside the reset. As for mutant 92, the proof ran on a scratch copy
that is not in the repository.

Not done
--------

The proofs and the scratch bench are not kept or run again by CI, so the
arguments above rest on this run. The bench's own bound for a
``COEF_DATA`` answer is 400 ``aclk`` cycles, looser than the interface's;
tightening it would not catch mutant 10, which answers sooner.
