Run 8: make signoff for release 1.0
===================================

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
3716397, with ``build/`` linked to an empty folder and an empty ``HOME``,
eight threads, 97 minutes in all. It rebuilt the block from the RTL to GDS, built the
extracted parasitics, the routed clock reports and the hand-off views,
ran the whole sign-off under the release bars, and then every own check.
The layout is the same as in run 7: the sign-off's record check found all
18 recorded figures within their bounds.

The last line of ``make signoff`` was ``make signoff: sign-off and own
checks pass``. The sign-off's verdict::

    SIGNOFF PASS dfe: 31 passed; not applicable: frozen, rebuilt, levels
    figures: bench_latency_cycles=22 bench_symbol_cycles=11 synth_cells=85407
      die_area_um2=4.7454e+06 core_area_um2=4.6487e+06 cell_area_um2=1.8261e+06
      wire_length_um=5.4788e+06 power_mw=102.07 period_ns=8 setup_slack_ns=0.18201
      hold_slack_ns=0.050317 timed_endpoints=72679 exceptions=7 excepted_endpoints=38
      max_delays_ns=8 latency_spread_cycles=0
    PASS  faults       15 of 15 items passed, 613 s
    PASS  record       18 of 18 items passed, 0 s

The lock check ran against the locked limits and passed. Run 8's first
attempt, on commit a4cb419, stopped at the faults check: four planted
faults found no clean clock report or hand-off view to damage, because
``make signoff`` built neither before the sign-off run. The target now
builds both first, and the run was made again from a fresh clone.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-sim``
     - 10 chains of 1,589 to 1,590 flops, one lockup latch, pattern
       through all in 3,244 cycles
   * - ``reset-sim``
     - no unknown control output after reset, on the RTL and the routed
       netlist
   * - ``check-floorplan``
     - pins, macro halos, pin-side rows, supply layers, scan chains and
       balance pass
   * - ``check-route``
     - no router violation, 104,311 nets routed and joined, 534,440 supply
       pins on their nets and grid; tree-stage insertion 1.467 to
       1.868 ns, skew 0.401 ns at slow; trunk rule listed
       (``clock_trunk_layers``: 249 nets, 2.7 mm of wire)
   * - ``check-clock``
     - routed and extracted, slow 1.620 to 2.093 ns and 0.473 ns of skew,
       fast 0.712 to 0.894 ns and 0.182 ns
   * - ``check-sources``
     - the committed feed points equal those of the routed design
   * - ``netlist-sim``
     - ``move``, ``move_reset``, ``placement`` and ``workload`` on the
       routed netlist with the slow corner's SDF: 34,102, 16,476, 39,264
       and 3,076 symbols equal to the model, latency 22 cycles in each,
       every cell, delay path and timing check annotated, no timing-check
       violation outside the reset windows (456 to 580 inside), 655 to
       5,678 s a case

Extra DRC rules
---------------

The kit's extra rules (862 KLayout rules against 590 for the main set)
ran once in full on run 4's layout, through ``signoff run --only drc`` on a
copy of the configuration with ``[decks] extra_rules = true``: no marker,
in 4,346 s. The same run on the released layout was stopped by mistake
with another job after about 33 minutes: two of its six parts had ended
with no marker, and the four cut short had written none. So the extra
rules on the released layout remain open.

Not checked
-----------

The timed netlist runs cover the slow corner only. The clock trunk rule
stays open, as run 7 says, and so do the extra DRC rules on this layout.
