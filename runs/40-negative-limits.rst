Run 40: the timed netlist checks and negative SDF limits
========================================================

The timed netlist run of ``mbist_abort`` at slow, again on the Release 1.5
candidate's routed netlist and SDF (run 38), with the classifier of commit
ef720ef, from 09:21 to 09:27 UTC::

    tests/netlist/run.sh build/dfe/final.v build/dfe/final_ FOLDER mbist_abort

Cause
-----

The 256 violations that run 38 could not sort are setup checks on the
history SRAMs ``u_history.u_h0`` and ``u_h1``, reported with a limit of 0
ps. The SDF gives those SRAMs no setup limit of 0: the setups of their
address, data and byte-mask pins are negative (``A_DIN[0]`` -0.580 ns,
for example). With negative limits enabled, the simulator moves such a
limit into the delayed inputs of the model and runs the check itself with
a limit of 0, which it reports (IEEE 1364-2005, negative timing checks).
The classifier looked for an SDF limit of exactly 0, found no pin, and
so failed the run before it could ask for a pin trace.

``tests/netlist/timing_checks.py`` now takes a negative SDF setup or hold
limit as 0 when it matches a violation to its pins. Several pins then
fit, so the classifier asks for a trace, and the traced run (stopped at
680,302,325 ps, 166 nets of 10 instances) names the pin whose net
changed.

Result
------

::

    mbist_abort at slow: PASS symbols 77/77 latency 22 ..., 923 violations, 923 inside the reset windows in 8 classes, 0 after the synchronized release, 193 s

.. list-table::
   :header-rows: 1

   * - reset, check
     - cell
     - pin
     - count
   * - power-on, setup
     - ``sg13g2_sdfrbpq_1``, ``_2``
     - SCD
     - 40, 1
   * - ``rst_n``, hold
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - ``A_ADDR[0]``
     - 128
   * - ``rst_n``, setup
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - ``A_ADDR[2]``
     - 256
   * - ``rst_n``, setup
     - ``sg13g2_sdfrbpq_1``
     - D
     - 364
   * - ``rst_n``, setup
     - ``sg13g2_sdfrbpq_1``, ``_2``
     - SCD
     - 131, 1
   * - ``rst_n``, setup
     - ``sg13g2_slgcp_1``
     - GATE
     - 2

All 256 fall on ``A_ADDR[2]``, once on each history SRAM at each of the
128 ``rst_n`` pulses that abort the self-test after it has begun. Port A's
address comes from the self-test's address register and the history's
head registers, chosen by the self-test's active flag; ``rst_n`` clears the
address register and the flag through their asynchronous resets, and the
address then changes 302 ps (``u_h0``) and 655 ps (``u_h1``) after the
SRAM's clock edge that follows. That edge lies inside the ``rst_n``
window, whose release the run checks as before. The history SRAMs'
content is not kept across ``rst_n``: the datapath refills them, and the
bench compared every symbol after the pulses. Release 1.4's layout gave
no such check in this case (run 31).

Planted faults
--------------

On copies of this run's report, log and traced run, each with one row
added and the simulator's count raised to match:

- a setup check with a limit of 0 on ``u_input.lane_live``, a flip-flop
  whose SDF limits are all positive, inside an ``rst_n`` window:
  ``problem: ... limit 0 ps fits pins [] of the SDF``, ``FAIL timing
  checks``, exit status 1;
- a setup check with a limit of 0 on ``u_history.u_h0`` at 27,801,930
  ps, after the ``clk`` release of 27,766,196 ps: ``after release: ...``,
  ``FAIL timing checks``, exit status 1.

The release run of the same layout (run 41) ran every timed netlist case
with this classifier.
