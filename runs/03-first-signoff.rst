Run 3: first routed block and first whole sign-off
==================================================

``make gds`` at commit 98f24e5 (RTL frozen at c02743e): clock tree,
global and detailed routing, plain fill, the final DEF and netlist, and
the GDS, about 70 seconds after placement at 8 threads. Then one whole
``signoff run signoff/dfe.toml`` on it, in modes ``func`` and ``shift``
at the slow, typical and fast corners, with the kit's main DRC rules
(``[decks] extra_rules = false``, printed on every run: the extra rules
run on one core for over an hour at this size).

.. list-table::
   :header-rows: 1

   * - figure
     - run 2 (placed)
     - run 3 (routed)
   * - cells
     - 98,718
     - 105,886 placed, 165,397 fill
   * - utilization
     - 62.7%
     - 64%
   * - clock insertion, slow (both trees and SRAM clock pins)
     - 
     - 1.39 to 1.81 ns (limit 3.0)
   * - clock skew, slow / fast
     - 
     - 0.42 / 0.16 ns (limit 0.6)
   * - setup WNS at slow (flow, estimated wires)
     - +0.12 ns
     - +0.29 ns
   * - global route overflow
     - 
     - 6 tracks on 6 gcell edges, none short of tracks
   * - router violations, antennas
     - 
     - 0, 0
   * - sign-off slack (36 items, both modes, all corners)
     - 
     - pass
   * - static IR drop, VDD
     - 
     - 0.04% (ideal supplies on every TopMetal1 pin shape)

Sign-off report, first lines of each failure::

    FAIL  structure    4 of 6 items passed
            fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_9_101
            fail unread_input: 10 unread inputs not listed ...: s_axil_araddr[0], s_axil_araddr[1], ...
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 8 crossings with no [[crossing]] entry: aresetn (asynchronous) to
            u_clocking.u_clk_axi.first_stage (clk), rst_n (asynchronous) to u_clocking.u_clk_reset.second_stage (clk)
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 34 pins over; worst rebuffer1724/A 1.251 ns (at most 0.8)
    FAIL  rtl          5 of 6 items passed
            fail registers: 20 of 16227 registers' next states differ from the RTL: u_history.fb_head[0], ...
    PASS  lvs          12 of 12 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed

Diagnosis and fixes
-------------------

The first attempt of this run could not read the final netlist at all:
each scan-enable buffer had the same name as its output net, which the
netlist reader takes as a clash, and 1,426 such nets had no parasitics.
The scan stitch now names the nets apart (commit 98f24e5).

``structure`` and ``crossings`` failed on things the design means to do:
the lockup latch where chain 9 passes from ``aclk`` to ``clk``, the
address and sample bits that the interface ignores, and the two reset
synchronizers and four synchronized reset copies. They are now listed in
``signoff/dfe.toml`` with their reasons.

``rtl`` found 20 head-return registers of the history whose next state
differs from the RTL's from some start states. Synthesis joined registers
that are equal in every reachable state, which this check cannot follow.
The equivalence job proves the placed netlist equal to the RTL, so the
registers are listed under ``[[retimed]]``, and what they feed rests on
the check's random runs.

``electrical`` still fails on 34 pins of the reset tree near E0, at up to
1.25 ns. A first run had 43 such pins at 1.11 ns; a 30% slew margin in the
repairs after the tree and on global routes moved them but did not remove
them, because the repair's wire estimate reads far less load on these
nets than extraction. The row stands in ``signoff/pending``; the next step
is an ECO stage on the routed database, working from extracted
parasitics.

Not checked by this run: IR drop from the chip's TopMetal2 crossings (no
``[power] sources`` given yet, so the figure is optimistic), the kit's
extra DRC rules, and the shift mode's hold in layout beyond what the
sign-off timed.
