Run 27: the PN511 ECO on the rebuilt Release 1.3 layout
=======================================================

The first whole pass of the ECO, in the working build, from commit
8c34784 and the patch of the commit after it. The base was the Release
1.3 layout already built in this folder, whose DEF has run 23's SHA-256
(``563f77da475e``), and ``make ECO=1`` took it from there: the patched
copy and its cases, synthesis of the copy, the edit list, the ECO stage,
GDS, parasitics, clock reports, crosstalk reports and hand-off views
(eight threads; the ECO stage 3.5 minutes, the rest 39 minutes, most of
it the GDS). The sign-off of ``dfe-eco1`` then ran in parts beside it,
and its figures were written to ``runs/signoff.csv`` with ``--record``.
The picture (``doc/img/eco.png``, ``flow/eco_image.tcl``) shows the cells
around the PN register in the ECO's DEF, without wires. The twelve new
cells are the ones labelled ``...1_N`` (``eco1_N``), among the register's
nine flip-flops (``...ster[i]``).

.. image:: ../doc/img/eco.png
   :width: 480

The edits
---------

``scripts/eco_patch.py`` simulates the base synthesis, the patched
synthesis and the routed netlist on the same 4,096 random values of the
registers', ports' and macros' outputs. The two syntheses differ in
structure far beyond the change (89,121 and 89,266 cells, and net names
renumbered throughout), but only three registers take another function::

    registers changed: 3
      changed u_estimator.pn_register[0]$_DFFE_PN0P_ D
      changed u_estimator.pn_register[1]$_DFFE_PN0P_ D
      changed u_estimator.pn_register[7]$_DFFE_PN0P_ D
    cells added: 12
    base cone cells: 37
    cells swept: 12

Bit 0 takes the new feedback, and bits 1 and 7 the new preload (bit 7 was
1 and is 0, bit 1 the other way round). The patched cones reuse every
routed net that gives the same values from the same boundary signals, so
only five XOR and XNOR gates, three AOI gates and four inverters are new,
and the twelve gates that computed the old values, with nothing else to
drive, are swept. A pairing by random values could in principle be wrong,
so the equivalence proof below is what the edits rest on.

The stage
---------

``flow/eco.tcl`` took out the 426,205 fill shapes, made the edits, placed
each new cell at the mean of the cells it reads and drives, removed 130
fillers within 10 um of them and legalized with every other cell locked
(largest move 7.5 um, new cells only). Fillers went back into the gaps,
and the 31 touched nets were routed again incrementally::

    [INFO DRT-0199]   Number of violations = 17.     (first pass, Metal2)
    [INFO DRT-0199]   Number of violations = 0.
    eco: after the first routing, worst setup 0.0568 ns, worst hold 0.0543 ns at the bound with the fill
    router violations: 0
    antenna violations: 0
    eco: 426205 fill shapes laid

Both slacks at the crosstalk bound with the fill equal Release 1.3's
(+0.057 and +0.053 ns), so the conditional hold repair did not run and no
cell was added for hold. The sign-off's frozen check, from run 23's DEF::

    PASS  frozen       7 of 7 items passed
      ports, pins, pin_order, outline, placement and clock_tree unchanged
      (placement with the twelve swept gates under except)
    figures: cells_added=12 cells_removed=12 cells_resized=0 cells_moved=0 nets_rerouted=41

The sign-off in parts
---------------------

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - lock, design, bench (twelve runs, ``echo`` chained after
       ``placement`` and ``pn_drop`` after ``registers,spacing,resets``,
       because a bench may have at most twelve runs)
     - pass; latency 22, 11 cycles a symbol, ``echo_lags_matched`` 3
   * - size, placement, slack, power, exceptions, constrained, sdc,
       routing, with ``--record``
     - pass; setup +0.235 ns, hold +0.077 ns, 103.9 mW, 89,256 synthesized
       cells; twenty figures written
   * - structure, grid, antenna, crossings, equiv, macros, electrical,
       parasitics, corners, frozen, gatesim, clocks, rtl
     - pass (``rtl`` in 1,095 s)
   * - coverage, mutants
     - 97.7% of lines, 97.1% of branches; first 28 of 30 and 16 of 20
       caught, with mutant 96 new among the survivors (run 26); with the
       better test 28 of 30 and 17 of 20, and the survivors are Release
       1.3's five (11, 19, 92, 95 and 98)
   * - faults (23, the ECO's own three among them)
     - 23 of 23

The own checks on the ECO's layout all passed: scan shift through ten
chains (3,310 cycles), the four-state reset run on the patched RTL and
the ECO's netlist, 61 floorplan checks on the routed DEF (the check now
leaves filler and decap cells out of utilization and keep-outs, which a
placed DEF does not have), the routed
design (no router violation or antenna, every net routed, the same three
trunk nets and 2.0 um off the rule as Release 1.3), clock insertion 1.676
to 2.067 ns and skew 0.391 ns at slow as in Release 1.3, the feed points,
electromigration of nets and grid (grid worst 0.223 at fast), the
crosstalk bound (func setup +0.0568 ns, shift hold +0.0055 ns at fast),
the grid's drop (0.067% and 0.062% at slow), and the planted single feed
failing. ``make ECO=1 equivalence`` proved the ECO's routed netlist equal
to the patched RTL in 1 minute 48 seconds::

    Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0, scan_mode=0

Not run here: the whole sign-off in one piece, ``ir``, ``drc``, ``lvs``,
``power-mbist``, and the timed netlist runs. The release run
that follows runs all of them.
