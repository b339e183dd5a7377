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
interface. The bench is now kept (Tests kept, below).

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
added. A proof over the module and a mutant copy of it is now kept (Tests
kept, below).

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
differ inside the reset. As for mutant 92, the proof ran on a scratch copy,
and a proof over the module and a mutant copy is now kept.

Tests kept
----------

The two proofs and the readback bench now stand in ``tests/mutants/``, and
``make mutant-proofs`` runs them, each with a planted claim that must
fail. The target fails when a proof or the bench does not pass, when a
planted claim does not fail on its own check, or when a tool is missing or
a proof is undecided, crashes or runs past 20 minutes. It took 71 s pinned to
two cores.

``tests/mutants/mutate.py`` writes the mutant copies into
``build/mutants`` and leaves ``rtl/`` alone. The sign-off draws its mutants
from the RTL as Yosys reads it, so the copies are written from that reading
too. The script finds the one cell of each mutant by its register and
stops unless exactly one cell matches and it comes from the line given
above (118, 416 and 366, still the same). A lost reset is the flip-flop
with its asynchronous load cut, so that it loads at every edge, in reset as
well. Deleting the reset assignment from the source gives another mutant, a
register held while the reset is asserted, and for mutant 95 that one is
not equivalent: in a scratch run the miter failed on it at step 2. For
mutant 10 the reading leaves don't-care values in the branches that
``shift`` rules out, and the mutant reaches them. The copy sets them to 0,
which gives the behaviour described above.

The miters of mutants 92 and 95 (``placement_miter.sv`` and
``history_miter.sv``, with ``placement.sby`` and ``history.sby``) hold the
module and its mutant copy, both read the same way, with every input free
and shared, ``rst_n`` free in every cycle, and both copies starting from
the same arbitrary state. For mutant 95, ``dfe_reset_sync`` with
``scan_mode`` low drives the reset of both copies, and the four macros are
cut out, so that their read data are free inputs shared by both and their
inputs are compared as outputs. Every output must be equal in every cycle.
To let the induction close, every other register must be equal too, and
the mutated one wherever it is read (mutant 92: while ``move_announce`` is
high, mutant 95: while ``clk_rst_n`` is high). The script writes the list
of registers (48 terms for mutant 92, 51 for mutant 95).

``readback_tb.sv`` runs ``dfe`` beside a copy with mutant 10 on the same
inputs, with the testbench's AXI master on each. After 1,100 samples it
makes the 192 reads of the scratch bench: cursor taps 3 and 9, tap 3 of
feedback cluster 0 and tap 10 of feedback cluster 1, each read at least 40
cycles after the last sample and met by one sample taken 1 to 48 cycles
after its address handshake. It compares every read value and the symbol
outputs in every cycle, checks the design's symbols as the main bench
does, and holds every answer to 16 ``aclk`` cycles from the address
handshake.

.. list-table::
   :header-rows: 1

   * - test
     - result
     - planted claim
   * - mutant 92
     - proved by k-induction, depth 3, in 41 s
     - ``announce_replaced`` equal in both copies in every cycle: fails at
       step 1
   * - mutant 95
     - proved by k-induction, depth 3, in 14 s
     - the flop equal in both copies during reset too: fails at step 1
   * - mutant 10
     - 192 reads (169 of them not zero) and 268 symbols equal; answers
       after 6 to 15 ``aclk`` cycles (design) and 6 to 14 (mutant); the
       mutant sooner in 8 reads, by 2 to 6 ``aclk`` cycles
     - the mutant never answers sooner: fails at its first sooner answer;
       a limit of 14 ``aclk`` cycles: fails on the design's answer after 15

These agree with the scratch runs. The planted claim of mutant 95 fails at
step 1 rather than 14, because the miter starts from any state and not
from reset.

The main bench's AXI master now holds a ``COEF_DATA`` answer to the
interface's bounds instead of 400 ``aclk`` cycles. The count starts at the
address handshake. A read with no sample taken between its handshake and
its answer gets 16 ``aclk`` cycles. Any other gets 12 ``aclk`` cycles and
the longest spacing between two taken samples that ends in that window,
the sample period it may have waited through. The master takes samples by
the interface's acceptance rule. ``signoff run signoff/dfe.toml --only
bench`` passed all 12 runs with it (11.34 s of simulation):

.. list-table::
   :header-rows: 1

   * - run
     - idle answers
     - answers while samples arrive
   * - ``registers``
     - 69, after 3 to 9 ``aclk`` cycles
     - 67, after 4 to 10, at least 8 under their limit
   * - ``workload``
     - 20, after 4 to 9
     - none
   * - ``placement``
     - 7, after 4 to 9
     - none
   * - ``reset_min`` (both runs)
     - 4, after 3 to 7
     - 1, after 9, 8 under its limit

A scratch copy of the master with each limit lowered (8 ``aclk`` cycles
idle, 3 and the spacing otherwise) failed the ``registers`` case on
answers after 9 and 10 ``aclk`` cycles, so both checks can fail. As said
above, the tighter bound does not catch mutant 10, which answers sooner.

Not done
--------

``make ci`` runs ``make mutant-proofs`` after the sign-off's mutants
check. The proofs cover three
feedback clusters, as built, and take ``rst_n`` once a ``clk`` cycle, with
its effect at once on every register that it clears. The sign-off's
coverage and mutants checks and the timed netlist runs were not run again
with the new master.
