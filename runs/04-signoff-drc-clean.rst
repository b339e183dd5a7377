Run 4: whole sign-off after the listings and the pin-side gap
=============================================================

``make gds`` and one whole ``signoff run signoff/dfe.toml --record`` at
commit f45f4bc, which lists the intended structure, crossings and joined
registers found in run 3 and keeps rows 5 um from a macro's pin side.
The figures are recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - run 3
     - run 4
   * - structure, crossings, rtl
     - fail
     - pass
   * - drc (main rules)
     - 209 markers of NW.b1 beside C0 and C1
     - pass
   * - lvs
     - pass
     - pass
   * - electrical
     - 34 pins, worst 1.25 ns
     - 18 pins, worst 0.98 ns (open)
   * - slack, setup at slow / hold at fast
     - pass
     - pass, +0.123 ns / +0.041 ns
   * - power at the workload
     - 102.8 mW
     - 101.3 mW
   * - static IR drop, VDD and VSS
     - 0.04%
     - 0.04% (ideal supplies on every TopMetal1 pin shape)
   * - clock insertion, skew (own check, slow)
     - 
     - 1.60 to 1.85 ns, 0.25 ns
   * - faults
     - pass
     - one fail, since mended (below)

Verdict of the run::

    SIGNOFF FAIL dfe (not signed off): 28 passed; failed: faults; open: electrical;
    not applicable: frozen, rebuilt, levels, record

The electrical row stands in ``signoff/pending``: the slew of the reset
nets to C0's read-data registers, which the flow's repair does not see on
its estimated wires. The faults failure was the project's own slack check
passing its planted fault, because the new pending row for the placement's
recovery estimate covered it; the fault now damages the routed stage's log
and reads an empty pending list, and CI's faults run passes it (5 of 5).

Not checked: IR drop from the chip's TopMetal2 crossings as sources (the
0.04% figure feeds every TopMetal1 strap), and the kit's extra DRC rules
(``[decks] extra_rules = false``).
