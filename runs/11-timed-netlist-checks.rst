Run 11: timing checks of the timed netlist runs
===============================================

The scripts are those of commit b625feb (``tests/netlist``,
``flow/write_sdf.tcl``, the ``netlist-sim`` target and
``tools/simulate_timed.sh`` of 5985f00). The layout is run 9's (DEF
``45e6e729893b``).

``make netlist-sim`` now runs five cases on the routed netlist: ``move``,
``move_reset``, ``placement`` and ``workload`` with the slow corner's SDF at
its maximum values, and ``move`` again with the fast corner's SDF at its
minimum values, so that hold on the routed netlist is simulated once. Each
SDF is written in a session that reads only its own corner's libraries, the
flow platform's cell views and the kit's SRAM views. On this layout the slow
SDF is byte for byte the one that a session holding both corners writes.

The figures below are from one ``make netlist-sim`` on run 9's routed
netlist (``final.v`` with SHA-256 ``8a366430``), run on
copies of ``final.v``, ``final.odb`` and both SPEF files, four cases at a
time on one thread each, 78 minutes in all::

    move at slow: PASS symbols 34102/34102 latency 22 annotation [102929 of 102929
      cells, 410009 of 410009 paths, 272832 of 272902 wires, 280705 of 280705 checks],
      674 violations, 674 inside the reset windows in 6 classes, 0 after the
      synchronized release, 3558 s
    move at fast: PASS symbols 34102/34102 latency 22 annotation [..., 280703 of
      280703 checks], 0 violations, 0 inside the reset windows in 0 classes, 0 after
      the synchronized release, 3356 s
    PASS netlist simulation: 5 cases

.. list-table::
   :header-rows: 1

   * - case
     - corner
     - symbols equal to the model
     - latency
     - violations in reset windows
     - after the release
     - run time
   * - ``move``
     - slow
     - 34,102
     - 22 cycles
     - 674
     - 0
     - 3,558 s
   * - ``move_reset``
     - slow
     - 16,476
     - 22 cycles
     - 693
     - 0
     - 2,063 s, and 2,195 s for the traced run
   * - ``placement``
     - slow
     - 39,264
     - 22 cycles
     - 674
     - 0
     - 4,683 s
   * - ``workload``
     - slow
     - 3,076
     - 22 cycles
     - 674
     - 0
     - 396 s
   * - ``move``
     - fast
     - 34,102
     - 22 cycles
     - 0
     - 0
     - 3,356 s

Reset windows
-------------

A small module bound into the testbench (``tests/netlist/reset_trace.sv``)
writes a line to the log whenever ``rst_n`` or ``aresetn`` changes at the
ports or one of the six synchronizers of ``dfe_clocking`` changes its
output. From these lines, ``tests/netlist/timing_checks.py`` opens a window
for each reset pulse and clock domain. It runs from the fall of the port to
the last release of that reset's synchronizers in the domain:
``clk_rst_n`` and the ``clk`` copy of the datapath flag for ``rst_n`` in
``clk``, the ``aclk`` copy of that flag for ``rst_n`` in ``aclk``, and
likewise for ``aresetn``. For the power-on reset, with both ports low until
80 ns, the ``clk`` window closes at 94.68 ns and the ``aclk`` window at
102.71 ns. The pulses seen at the ports must be exactly those that the
case's timeline schedules.

Every violation is put to its cell, its pin, the clock domain of its cell
(traced through the clock tree and the clock gates to the ``clk`` or
``aclk`` port) and the window it falls in. The pin is the one whose SDF
limit the report names. Where two pins of a cell have limits that agree to
the simulator's picosecond (D and SCD often do), the case is run again as
far as the last such violation with those pins' nets traced, and the pin is
the one whose net changed at the violation's time less its wire delay. The
traced run must report the same violations up to its stop. In this run that
took 85 instances at power-on in each slow case, and one more in
``move_reset``, whose traced run stopped at 1,535,358 ns. The others stopped
at 14 ns, within seconds.

A run fails on any violation at or after the release of its own domain's
window, whatever its class, and on any that cannot be put to one pin and one
domain. It also fails on an unparsed line, a missing log, report, trace or
SDF, an annotation with any count short or at zero, a simulator count that
differs from the report, and a reset pulse or release missing from the
trace.

Classes
-------

All 674 to 693 violations are setup checks at the first rising clock edge
after a reset is asserted. None is a hold, recovery, removal or width check,
and none falls between a port's release and its synchronized release. The
power-on classes are the same in the four slow cases.

.. list-table::
   :header-rows: 1

   * - reset, check
     - cell
     - pin
     - ``move``
     - ``move_reset``
     - ``placement``
     - ``workload``
     - ``move`` fast
   * - power-on, ``$setup``
     - ``sdfrbpq_1``
     - D
     - 165
     - 165
     - 165
     - 165
     - 0
   * - power-on, ``$setup``
     - ``sdfrbpq_1``
     - SCD
     - 469
     - 469
     - 469
     - 469
     - 0
   * - power-on, ``$setup``
     - ``sdfrbpq_1``
     - SCE
     - 29
     - 29
     - 29
     - 29
     - 0
   * - power-on, ``$setup``
     - ``sdfrbpq_2``
     - D, SCD, SCE
     - 5, 3, 3
     - 5, 3, 3
     - 5, 3, 3
     - 5, 3, 3
     - 0
   * - ``rst_n`` asserted, ``$setup``
     - ``sdfrbpq_1``
     - D
     -
     - 18
     -
     -
     -
   * - ``rst_n`` asserted, ``$setup``
     - ``sdfrbpq_2``
     - D
     -
     - 1
     -
     -
     -

Every one of them is in the ``clk`` domain. The ``aresetn`` pulse in
``move`` gives none, at either corner.

Why they do no harm
-------------------

*Power-on, D.* The simulator starts every net unknown. The reset tree
clears the 7,676 flops on ``clk_rst_n`` some nanoseconds later (at the
flops with a violation, ``RESET_B`` falls between 2.9 and 6.0 ns in a trace
of the first 40 ns of ``workload``), and the logic behind them resolves from
unknown to a value after that. The data pins change at 5.9 to 6.2 ns, just
before the first rising edge of ``clk`` reaches these flops at 6.2 to
6.4 ns. In hardware there is no unknown start, and the first edges fall
inside a reset held for 80 ns.

*Power-on, SCD.* The scan data input of each of these flops is the output
of the flop before it in its chain, wired directly (the netlist), and that
flop is one that the reset tree clears just before the first edge.
Once its tree has settled (below), ``scan_en`` holds the scan multiplexer on
D, so the value on SCD is not taken. Only the model's notifier sees the
change.

*Power-on, SCE.* SCE is a leaf of the ``scan_en`` tree. The testbench ties
``scan_en`` low from the start, and the tree settles from unknown to 0, at
some leaves just before the first edge. After that it does not change.

In the trace, none of the 674 flops has an unknown output after its
violation. The 521 of them on ``clk_rst_n`` read 0 or are cleared to 0 by
the reset tree, which takes precedence in the model. The 153 without a
reset were unknown before the violation, as they are from the start, and
keep that until they are first loaded, as they would with no check.
``make reset-sim`` finds no control output unknown after the reset, and
every case compares all its symbols after it.

*``rst_n`` asserted.* In ``move_reset``, ``rst_n`` falls at 1,535,344 ns,
on a falling edge of ``clk``. ``clk_rst_n`` follows 0.97 ns later, and the
reset tree clears the flops over the next few nanoseconds, as at power-on.
Their new values reach the D pins of 19 flops 5.86 to 6.06 ns after the
fall, inside the setup window of the next rising edge (6.22 to 6.34 ns).
The assertion is asynchronous to the clock by design, so the chip may
place it at any point of the cycle, and flops cleared at once can feed
others inside their setup window at any assertion. A second run of the case, traced at these 19 flops until 186 ns after the
fall and with the same violations up to there, shows what follows. Four
flops are on ``clk_rst_n`` and their outputs do not change through the
window. The other 15 have no reset: 14 read unknown from the violation and
load a known value at the next rising edge, 8 ns later, and one
(``u_history.refill_symbol[11]``, a register with an enable) stays unknown
until it is next loaded, which the trace does not reach. That it is not
used before then rests on the case, which checks after the reset that no
move request is pending and that every offset is at its reset value, and
finds all of the 1,100 further symbols equal to the model.

Planted faults
--------------

The check was seen to fail on the copies of the ``workload`` outputs with
one fault each: a setup violation planted at 1 ms, one planted at 98 ns on
a ``clk`` flop (after the ``clk`` release at 94.68 ns but before the
``aclk`` one), a line of text in the report, the log or the report or the
traced run's log removed, the annotation counts set to zero, the
simulator's count line removed, the release of ``clk_rst_n`` removed, the
release of ``rst_n`` removed, a row removed from the traced run, and its
pin lines removed. Each gave ``FAIL timing checks`` and exit status 1.
``workload`` with a setup limit of 7.5 ns put on one flop in the SDF
(``u_input.queue_count[0]``) failed at both corners, with six and five
violations after the release, and the bench failed on an unknown symbol
flag as well.

SDF annotation
--------------

Every cell of the netlist (102,929), every delay path (410,009) and every
timing check (280,705 at slow, 280,703 at fast) was applied. 272,832 of
272,902 wire delays found their place. The other 70 end at the block's 70
output port bits. 10 instances are partly annotated: the ten SRAMs, whose
models also give the BIST clocks a path to the data outputs (16 in all),
which the SDF does not time because the BIST clocks are tied low. The
simulator counts 10 of its adjustments for negative limits at slow as
infeasible, without naming them (none at fast).

Not checked
-----------

The run 8 figures of 456 to 580 violations came from an earlier layout
whose reports no longer exist, so they were not classified. On an earlier
layout of this series the same runs gave 170 to 197, and on this layout
``workload`` and ``move_reset`` with the kit's cell Liberty instead of the
platform's gave 736 and 770, all setup checks at the first edge after an
assertion. The fast corner is
simulated only in ``move``, and at its minimum values only. No typical
corner is run. Overlapping ``rst_n`` and ``aresetn`` pulses, and the
testbench's own reset tests (``+test=reset_min`` and the sweeps), were not
run on the netlist. Which 10 negative limits the simulator found
infeasible was not found.
