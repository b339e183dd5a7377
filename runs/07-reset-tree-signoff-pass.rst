Run 7: local tie cells, a placed reset tree and SIGNOFF PASS
=============================================================

``make gds`` and one whole ``signoff run signoff/dfe.toml --record`` on
the tree of commit 000238b with the make targets of 6114788 (the layout
and the sign-off inputs are the same at both), eight threads. The figures
are recorded in ``runs/signoff.csv`` (commit a4cb419).

.. image:: ../doc/img/routed.png

Cause
-----

Run 4's electrical report listed 18 reset pins over the transition limit
at the slow corner::

    slew/func/slow_1p08V_125C  fail  18 pins over; worst
      u_estimator.capture_read_data[0][58]$_DFF_P_/RESET_B 0.9822 ns (at most 0.8)

None of these registers has a reset in the RTL. The read data registers
at the macro pins load every cycle with no enable, and 8,170 such flops
exist in the design. Every flop of the kit has a reset pin, so synthesis
ties it high, and it tied all 8,170 to one tie cell. Placement and its
repair then buffered that constant into a tree across the die, and the
pins above sat behind 13 stages of ``buf_1`` and ``inv_1`` on long nets
that the estimate undersold. The real reset of the ``clk`` domain (7,676
flops) had the same fate: placement's repair strung 1,305 buffers on it,
and the placement stage read -1.04 ns of recovery on a chain of 40 of
them (the pending row ``flow_setup``).

Fix
---

The detailed placement stage now rebuilds both before its repair, with
the procedures of ``flow/fanout_trees.tcl`` that the scan enable tree
also uses. Every tie cell with more than eight loads, or with buffers
behind it, is replaced by one tie cell for each group of up to eight
loads, placed at the group's centre (1,264 tie cells). The buffers on
each reset are taken off and the reset gets a tree by location, eight
loads a buffer (1,101 buffers in four levels on the ``clk`` reset). No RTL
changed, so the reset runs, the four-state run and the mutants were not
affected, and all of them were run again (below).

.. list-table::
   :header-rows: 1

   * - figure
     - run 4 (f45f4bc)
     - run 7
   * - electrical, worst transition at slow
     - 0.98 ns, 18 pins over 0.8
     - 0.63 ns, none over
   * - recovery at placement (flow estimate)
     - -1.04 ns
     - +0.09 ns worst setup, recovery met
   * - setup at slow (sign-off)
     - +0.123 ns
     - +0.182 ns
   * - hold at fast (sign-off)
     - +0.041 ns
     - +0.050 ns
   * - recovery and removal at slow (sign-off)
     - 
     - +1.363 ns, +0.797 ns
   * - power at the workload
     - 101.3 mW
     - 102.1 mW
   * - static IR drop, VDD and VSS
     - 0.04% (every TopMetal1 shape fed)
     - 0.047% and 0.046% (fed at the chip's TopMetal2 crossings)
   * - clock insertion and skew at slow, routed, extracted (own check)
     - 
     - 1.620 to 2.093 ns, 0.473 ns
   * - clock insertion and skew at fast, routed, extracted (own check)
     - 
     - 0.712 to 0.894 ns, 0.182 ns
   * - synthesized cells, standard-cell area
     - 85,443, 1.84 mm2
     - 85,407, 1.83 mm2
   * - die area (goal at most 4.8 mm2)
     - 4.745 mm2
     - 4.745 mm2

Both pending rows went with the fix.

Verdict and report lines
------------------------

::

    SIGNOFF PASS dfe: 30 passed; not applicable: frozen, rebuilt, levels, record
    slew/func/slow_1p08V_125C  pass  0 pins over; worst _108245_/B1 0.6255 ns (at most 0.8)
    setup/func/slow_1p08V_125C  0.18201 ns, u_estimator.u_c1.u_macro/A_DOUT[50] to
      u_estimator.capture_read_data[1][50]$_DFF_P_/D
    hold/func/fast_1p32V_m40C  0.050317 ns, u_history.write_data[7]$_DFFE_PP_/Q to
      u_history.u_h1.u_macro/A_DIN[7]
    drop/VDD  pass  0.046667 % (at most 2), 0.56 mV at _112473_ (2735.52, 824.46)
    drop/VSS  pass  0.045917 % (at most 2), 0.551 mV at hold32722 (2644.76, 426.927)
    note  static, with ideal supplies: VDD at the 435 points of power.sources;
      VSS at the 396 points of power.sources
    lvs top/dfe  pass  compared 267215 instances, 104347 nets and 172 ports
    drc deck  pass  ran 590 KLayout rules
    faults  pass  10 of 10

The recorded run's faults check held the ten entries of commit 000238b.
The four routed-design faults and the netlist fault were added after it
and each was seen to fail on its planted damage when it was written (see
the fault entries in ``signoff/dfe.toml``); the release run holds all 15.

Other checks on this layout
---------------------------

``make equivalence`` proves the routed netlist, with its fill cells, equal
to the RTL, with the RTL's x values as free values (no longer as
don't-care). ``make scan-sim`` shifts 3,244 cycles through all ten chains
of the routed netlist (1,589 or 1,590 flops each, through the hold
delays that routing added), and ``make reset-sim`` passes on the RTL and
the routed netlist. ``make netlist-sim`` runs ``move``, ``move_reset``,
``placement`` and ``workload`` on the routed netlist with the slow
corner's SDF: 34,102, 16,476, 39,264 and 3,076 symbols compared, all at
22 cycles of latency.

``make check-route`` found every net routed and joined and every supply
pin on its grid. Its trunk check fails on this layout::

    FAIL 249 trunk nets with 837 pieces (2706.3 um of wire) off Metal4 and
      Metal5 or under the rule's width, farther than 2.0 um from a pin

Global routing keeps the trunks on Metal4 and Metal5 (the guides of
``clknet_7_46__f_clk``, for one, run there between the pins' gcells).
The wire off those layers comes from detailed routing: jogs on Metal2 and
Metal3 where a Metal4 track misses a buffer's pin, default-width Metal5
where the double-width wire does not fit (146 um of the ``clk`` root along
the north edge), and 18 trunk nets that also drive a clock gate, which the
router takes for leaf nets because a gate's clock pin counts there as a
register's. Giving the routing stage the clock layer range again (the
tree stage sets it) was tried and left the global routes unchanged, so it
was taken out. The item stays in ``signoff/pending`` as
``clock_trunk_layers``.

Not checked
-----------

The kit's extra DRC rules are not in this run (``[decks] extra_rules =
false``); run 8 says how far they got on this layout. The timed netlist runs cover the slow corner
only, so hold at the fast corner rests on static timing.
