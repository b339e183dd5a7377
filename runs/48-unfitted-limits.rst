Run 48: timed netlist checks and limits that fit no SDF limit
=============================================================

The timed netlist run of ``mbist_abort`` at slow, again on the Release 1.6
candidate's routed netlist and SDF (run 46), with the classifier of commit
78b3370, from 19:08 to 19:12 UTC::

    tests/netlist/run.sh build/dfe/final.v build/dfe/final_ FOLDER mbist_abort

Cause
-----

The 257 checks that run 46 could not sort are setups on the history SRAM
``u_history.u_h1``, each reported with a limit of -67 ps, 297 ps after the
SRAM's clock edge. No SDF limit of that SRAM is -67 ps or, being negative,
the 0 that run 40 taught the classifier (``A_WEN`` has +364 ps and +491
ps, the addresses -682 ps and -564 ps). We read this as the delayed
inputs of IEEE 1364-2005's negative timing checks: with negative limits on
some pins, the model's clock and those inputs are delayed, and a check
between the delayed clock and another input runs with its SDF limit less
the difference of the two delays (A_WEN's +364 ps less 431 ps would give
-67 ps). That reading was not confirmed in the simulator. Either way a
reported limit can fit no SDF limit.

``tests/netlist/timing_checks.py`` now takes every pin with a setup or
hold check on the cell as a candidate when the reported limit fits none,
and the traced run names the pin whose net changed. The trace then also
showed two pins of the single-port SRAM ``u_estimator.u_e1`` changing
together under one limit-0 check at 257 moments; these are classed under
both pins, as on a flip-flop, because every pin of a single-port SRAM has
the one clock and so the same window. A two-port SRAM still needs one pin.

Result
------

::

    mbist_abort at slow: PASS symbols 77/77 latency 22 ..., 6680 violations, 6680 inside the reset windows in 12 classes, 0 after the synchronized release, 108 s

.. list-table::
   :header-rows: 1

   * - reset, check
     - cell
     - pin
     - count
   * - power-on, setup
     - ``sg13g2_sdfrbpq_1``, ``_2``
     - SCD, SCE
     - 6, 75 and 6
   * - ``rst_n``, hold
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``A_DIN[22]``
     - 257
   * - ``rst_n``, setup
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``A_DIN[24]``, ``A_DIN[61]``, ``A_DIN[24]/A_DIN[53]``
     - 257 each
   * - ``rst_n``, setup
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - ``A_REN``, ``A_WEN``
     - 257 each
   * - ``rst_n``, setup
     - ``sg13g2_sdfrbpq_1``
     - D, SCD
     - 2,616 and 2,308
   * - ``rst_n``, setup
     - ``sg13g2_sdfrbpq_2``
     - SCD
     - 127

Every class lies between an ``rst_n`` assertion and its synchronized
release, at the pulses that abort the self-test, and nothing falls after
a release. Release 1.5's layout gave 923 violations in this case (run 40);
why this layout gives more inside the windows was not looked into.

Planted faults
--------------

On copies of this run's report, log and traced run, each with one row
added and the simulator's count raised to match (the copies and the
script that made them were not kept):

- a setup check with a limit of -67 ps on ``u_input.lane_live``, a
  flip-flop, inside an ``rst_n`` window, where the trace shows none of its
  pins changing: ``problem: ... limit -67 ps fits pins ['D', 'SCD', 'SCE']
  of the SDF, the trace shows none of them changing``, ``FAIL timing
  checks``, exit status 1;
- a setup check with a limit of 0 on ``u_history.u_h0`` at 211,790,171
  ps, after the ``clk`` release of 210,790,171 ps: ``after release: ...``,
  ``FAIL timing checks``, exit status 1.

The new classifier was also run, without simulating again, on the logs
and traces of the other nine timed cases of run 46: each passes as before,
with class tables equal byte for byte. A release run at the mended commit
has not been made.
