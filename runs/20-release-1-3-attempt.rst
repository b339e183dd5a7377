Run 20: make signoff for Release 1.3, failed on two timed netlist cases
=======================================================================

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
a8b0aaa, with ``build/`` linked to an empty folder and an empty ``HOME``,
eight threads, from 03:47 to 05:48 UTC. It rebuilt the block from the RTL
to the filled GDS (DEF ``563f77da475e``, GDS ``2bca85fb7546``), built the
parasitics, the routed clock reports, the crosstalk reports and the
hand-off views with their read-back, ran the whole sign-off under the
release bars, and then every own check. The sign-off passed and every own
check passed but ``netlist-sim``, which failed on two of its eight cases,
so this is not the release (run 23 is). The DEF is the one that run 18's
fixes were checked on, and ``doc/img/routed.png`` shows it.

The sign-off's verdict::

    SIGNOFF PASS dfe: 31 passed; not applicable: frozen, rebuilt, levels
    figures: bench_latency_cycles=22 bench_symbol_cycles=11 bench_mbist_begin_ns=1.1176e+05
      bench_mbist_end_ns=5.5416e+05 bench_mbist_cycles=55300 synth_cells=89111 die_area_um2=4.7912e+06
      core_area_um2=4.694e+06 cell_area_um2=1.9062e+06 wire_length_um=6.3844e+06 power_mw=104.4
      period_ns=8 setup_slack_ns=0.23546 hold_slack_ns=0.07709 timed_endpoints=91958 exceptions=7
      excepted_endpoints=46 max_delays_ns=8 latency_spread_cycles=0
    PASS  ir           2 of 2 items passed, 1070 s
    PASS  lvs          12 of 12 items passed, 1216 s
    PASS  drc          3 of 3 items passed, 1308 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  faults       21 of 21 items passed, 490 s
    PASS  record       21 of 21 items passed, 0 s

From the reports: setup +0.235 ns at slow (``u_estimator.u_c0.u_macro/
A_DOUT[17]`` to ``u_estimator.capture_read_data[0][17]``, an SRAM read as
in every release), hold +0.077 ns at fast (``s_axil_awaddr[4]``),
recovery +0.516 ns at slow, worst transition 0.732 ns (limit 0.8), worst
SRAM output load 46.1 fF (limit 64), static drop 0.034% on ``VDD`` (0.40
mV) and 0.045% on ``VSS`` (0.54 mV) at 104.4 mW. The record check found
every figure within 2% of the period or of its recorded value, so
``runs/signoff.csv`` (run 17) was not renewed. Coverage is 97.4% of lines
and 96.7% of branches; the mutants check caught 28 of 30 and 17 of 20 in
control logic, with the survivors of run 18 (11, 19, 92, 95, 98).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-handoff`` (before the sign-off)
     - passed: the delivered netlist, SPEF and SDC give setup +0.236 ns at
       slow and hold +0.080 ns at fast; every arc of the four models
       bounds the flat netlist, by 0.7 to 25.6 ps (late at
       ``mbist_done``, slow)
   * - ``scan-sim``
     - 10 chains of 1,622 to 1,623 flops, three lockup latches, 3,310
       cycles
   * - ``reset-sim``
     - 26,640 (RTL) and 26,648 (routed netlist) clock edges, no unknown
       control or scan output after reset
   * - ``check-floorplan``
     - 61 passed, the ten collars among them
   * - ``check-route``, ``check-sources``
     - no router violation in any routing stage; 111,842 nets routed
       and joined; trunk rule listed (``clock_trunk_layers``: 3 of 605
       trunk nets, 2.0 um); 447 ``VDD`` and 396 ``VSS`` feed points as
       committed
   * - ``check-clock``
     - ``clk`` 1.676 to 2.067 ns (skew 0.391 ns) at slow, 0.742 to
       0.930 ns (0.187 ns) at fast; ``aclk`` 1.944 to 1.977 ns and 0.807
       to 0.822 ns
   * - ``check-em``
     - every net passes, worst ratio 0.525 (``clknet_leaf_2_clk``,
       Metal1 pin wire of 0.16 um, 35.9 uA against a graded 68 uA)
   * - ``check-crosstalk``
     - passes on all three sets of parasitics in both modes; the bound
       with the fill late and without it early gives setup +0.057 ns at
       slow and hold +0.053 ns (functional) and +0.0055 ns (scan shift) at
       fast
   * - ``power-em``, ``power-em-fault``
     - drop 0.067% and 0.062% at slow, 0.059% and 0.059% at fast, worst
       grid ratio 0.223 (``VSS`` Metal1 rail, fast); one crossing a net
       fails with Metal1 at 16.0 times its limit
   * - ``fill-guards``
     - 9 of 9 cases
   * - ``netlist-sim``
     - six cases passed, ``mbist`` at slow and ``mbist_abort`` failed
       (below)

The timed netlist runs, beside the sign-off, four at a time on one
thread each::

    move at slow: PASS symbols 34102/34102 latency 22 annotation [108986 of 108986 cells,
      426662 of 426662 paths, 284414 of 284486 wires, 286280 of 286280 checks], 112 violations,
      112 inside the reset windows in 4 classes, 0 after the synchronized release, 3858 s
    move_reset at slow: PASS symbols 16476/16476 latency 22 ..., 295 violations,
      295 inside the reset windows in 8 classes, 0 after the synchronized release, 2275 s
    placement at slow: PASS symbols 39264/39264 latency 22 ..., 112 violations,
      112 inside the reset windows in 4 classes, 0 after the synchronized release, 5052 s
    workload at slow: PASS symbols 3076/3076 latency 22 ..., 112 violations,
      112 inside the reset windows in 4 classes, 0 after the synchronized release, 580 s
    move at fast: PASS symbols 34102/34102 latency 22 ..., 0 violations, 3611 s
    mbist at slow: FAIL symbols 250/250 latency 22 ...: FAIL timing checks: 251 violations,
      205 inside the reset windows in 8 classes, 20 after the synchronized release, 0 problems, 144 s
    mbist at fast: PASS symbols 250/250 latency 22 ..., 0 violations, 141 s
    mbist_abort at slow: FAIL symbols 77/77 latency 22 ...: FAIL timing checks: 2534 violations,
      2533 inside the reset windows in 7 classes, 0 after the synchronized release, 1 problems, 124 s
    FAIL netlist simulation: see build/dfe/netlist_sim

Every case compared all its symbols with latency 22, the self-test's
included. The two failures are of the timing-check sorting, which had
not met these cases before:

- ``mbist`` at slow: 20 setup misses at ``D`` of datapath registers
  without a reset (``update_product``, ``accumulator`` and
  ``select_magnitude`` of the forward and feedback lanes), all at the
  first ``clk`` edge after ``u_mbist.busy`` rose at 111,766 ns, short by
  1 to 82 ps. Busy holds the datapath's registers in reset through their
  asynchronous resets, as ``rst_n`` does, and the registers without a
  reset that they feed then take their new values late, as after an
  ``rst_n`` assertion (the same class, in every case that asserts
  ``rst_n``). These registers are written before they are read after
  every reset, and the 250
  symbols after the test equal the model. The sorting knew the reset
  windows of ``rst_n`` and ``aresetn`` only.
- ``mbist_abort`` at slow: one setup violation on
  ``u_delay.write_address[0]`` inside an ``rst_n`` window, whose limit
  fits both ``D`` and ``SCD`` and whose trace shows both nets changing
  at the same time, so that the sorting could not name the pin.

Commit ce2d177 traces ``u_mbist.busy`` in the timed runs and makes the
first ``clk`` edge after each rise a window, for the datapath's own
flip-flops only (not the SRAMs, not the self-test, the register file or
the clocking); the hold's release at the end of the test stays outside
every window, since it is a synchronous release that static timing
checks as recovery (the block's worst recovery is +0.516 ns at slow). A violation that the trace
cannot put on one pin, inside its own domain's window on a flip-flop,
is now classed under all the pins that changed (``D/SCD``). On the same
netlist and SDF, ``mbist`` and ``mbist_abort`` at slow and ``mbist`` at
fast then passed (251 violations inside the windows, 20 of them in the
self-test's class; 2,534 inside, one ``D/SCD``). Planted inputs, by hand
on copies of the ``mbist`` run's log and report: without the busy trace
the 20 fail as after the release; one of them moved a period later, and
one moved to ``u_regs.u_register_file.access_address[0]`` at the same
time, each fail as one after the release.

Beside and after this run
-------------------------

- ``make density`` beside the sign-off on this GDS (run 21).
- ``make power-mbist`` in this clone after the sign-off: 147.3 mW with
  all ten SRAMs in the self-test, static drop 0.053% (``VDD``) and
  0.089% (``VSS``) at sign-off, 0.075% and 0.098% at fast and 0.075% and
  0.095% at slow in the layout tool, worst grid ratio 0.374 (``VDD``
  Metal1 rail, fast).
- ``make equivalence`` in this clone: the routed netlist equivalent to
  the RTL (eqcheck's verdict EQUIVALENT, with ``scan_en`` and
  ``scan_mode`` at 0, 162,019 fill and decap instances dropped from the
  candidate and 91 antenna diodes let off).
- ``make extra-drc`` alone after this run, on this GDS (run 22).

The route stages added 3,336 hold buffers (2,646 in route repair and 690
at the crosstalk bound with the fill); the ECO stage made 37 drivers
stronger. The block has 111,263 standard cells without fill and antenna
cells, 91 antenna diodes and the ten SRAMs.
