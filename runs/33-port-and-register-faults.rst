Run 33: six port and register faults, their tests and the model's figures
==========================================================================

The project's testbench first gained a test for each of six faults found
at the ports and registers of the Release 1.4 RTL (commit 90d062e, whose
RTL is Release 1.4's with the PN511 correction in the sources), and each
test was run on that RTL. The RTL was then mended (commit 9457744) and
every test run again. The simulator ran each bench run on its own, four
threads; ``make sizes`` and ``make crossing`` ran as committed. The design
review lists the faults as P1 to P6.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 8 28 32 32

   * - fault
     - test
     - Release 1.4 RTL (90d062e)
     - mended RTL (9457744)
   * - P1
     - ``+test=announce``
     - fails at offset -2: ``FB_OFFSET[1]`` reads 1000 and ``PENDING``
       0 after the commit, the write of 2000 lost
     - passes; with ``+announce_every`` every offset from -14 to +10
       commits at once up to -5 and waits from -4, none lost (90 s)
   * - P2
     - ``make crossing``
     - fails: ``request``, ``request_address`` load differently for
       ``aresetn`` 0.75 ns before and 0.01 ns after an edge of a read, and
       ``acknowledge``, ``response_data`` for ``rst_n``
     - passes: 0 edges load differently for a read and both write orders
   * - P3
     - the ready check, ``+test=reset_min``
     - fails: ``arready`` 1 with ``rst_n`` low, 4 cycles after the fall
     - passes in every run
   * - P4
     - ``+test=clear_on_read``
     - fails: ``DROPPED`` reads 0 where 2 drops were never returned
     - passes
   * - P5
     - ``+test=fairness``
     - fails: 60 reads answered before the waiting write
     - passes
   * - P6
     - ``make sizes``
     - 0, 0 and 2,161 of the last 3,000 decisions wrong at 3, 8 and 10
       clusters
     - 0, 0 and 0

Two lines of the failures::

    BENCH FAIL: cycle 192754: FB_OFFSET[1] <- 2000 with its last handshake -2 clk edges from the edge that accepts sample k_c - 1: after the commit FB_OFFSET[1] reads 1000 and PENDING 0x0
    BENCH FAIL: cycle 5422: rst_n near the edge 8 cycles into a read: acknowledge 0, response_data 0xdfe00301 with the reset -0.75 ns from the edge, acknowledge 1, response_data 0x00000021 with it 0.01 ns from it

On the mended RTL all twelve runs of ``design.json`` pass, and the
sign-off's bench, coverage and mutants checks pass (``signoff run
signoff/dfe.toml --only lock,design,bench,coverage,mutants``): 27 of 30
and 18 of 20 mutants caught. The survivors are 11, 19, 96 and 99, which
are the four that Release 1.4 answered (the readback bench, the planted
memory faults and the history's proof in ``tests/mutants``, under new
numbers), and 24, new in this draw: ``u_feedback.readback_valid`` with
its reset lost. It differs from the design only between a reset of the
datapath and the next edge, when the readback data it would qualify is
cleared in both. No test or proof answers it yet.

The mend adds three ``aclk`` cycles at most to a register access: a
handshake is acted on one ``aclk`` edge after it is recorded, and the
acknowledge follows three ``clk`` edges after the read value is captured.
The readback bench of ``tests/mutants`` then found a ``COEF_DATA`` read
answered after 17 ``aclk`` cycles against the interface's 16, so the
interface's bounds became one sample period plus 15 and 19 cycles, in the
benches too. ``make mutant-proofs``, ``make reset-proofs``, ``make
mbist-faults`` and ``make reset-sim`` pass on the mended RTL.

The model's figures
-------------------

The step size per size and the estimate's noise floor were measured with
the reference model in scratch scripts that are not kept.

The ``convergence`` channel (echoes of 80/1024 at +700, 50/1024 at -300
and 20/1024 at +2, uniform noise of +-3, field syncs at samples 1,100 and
18,600, ``FB_OFFSET[0]`` to 692 and ``PRE_OFFSET[0]`` to -304 at sample
1,500), five seeds a point, wrong decisions in the last 3,000:

.. list-table::
   :header-rows: 1

   * - clusters
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - largest ``MU_FB`` with none wrong (``MU_FF`` 16)
     - 43
     - 31
     - 26
     - 23
     - 20
     - 17
     - 15
     - 15
   * - reset ``MU_FB``, ``48 / CLUSTERS``
     - 16
     - 12
     - 9
     - 8
     - 6
     - 6
     - 5
     - 4

The product of the largest step and the size stays between 124 and 150,
so the limit is the loop gain over the adapting feedback taps. At ten
clusters a step of 16 leaves 1,802 to 2,062 of the last 3,000 wrong, and
the cursor tap falls from 16,384 to about 11,000. With ``48 /
CLUSTERS`` every size and ten seeds leave none wrong in the last 3,000.
``MU_FF`` counts in the same budget: at ten clusters a step of 16 passes
with ``MU_FF`` at 8 or less. Eight clusters at the old reset step are
marginal (largest step 17), and diverge when no echo is ever covered.

The estimate over 8-level data (model's ``estimate``, ``M = |C| >> 6``),
20 fields with seeds 1 to 20 and 300 fields for the rates:

.. list-table::
   :header-rows: 1

   * - figure
     - measured
   * - ``M`` at lags without an echo
     - 50 rms (51.8 from the data's power)
   * - peak of ``M`` over the 5,120 lags of one field
     - median 196, 175 to 229 in 90% of fields, 273 at most
   * - ``M`` for an echo of gain ``g``
     - about 1,300 ``g`` (1,277.5 ``g`` in theory), with a spread of 54
   * - lone echo at +700 found, ``MOVE_MIN`` 64
     - 23% at 0.12, 54% at 0.16, 86% at 0.20, 98% at 0.25, 100% at 0.30
   * - no echo, a cluster moved onto noise
     - 300 of 300 fields at ``MOVE_MIN`` 64 and 128, 191 at 192, 3 at
       256, none at 320
