Run 9: Metal5 grid, clock trunks, the flow's timing and the test ports
=====================================================================

``make gds spef`` at commit 2c6ec0e (eight threads) and one whole
``signoff run signoff/dfe.toml`` on that layout at commit b46d58b, with
``make check-route``, ``check-clock`` and ``check-handoff``. The layout of
every later commit of this run is the same (the DEF's SHA-256 starts
``45e6e729893b``). The figures are not recorded in ``runs/signoff.csv``:
that needs a ``--record`` run (Not done, below).

.. image:: ../doc/img/routed.png

Sign-off
--------

The whole run gave 28 passes and failed crossings, faults and record::

    fail unlisted/shift: 4 crossings with no [[crossing]] entry
    fail trunk_rule_removed: the command exited with 0 ...
    error routed_tdata_bit_inverted: the command fails without the fault
    fail timed_endpoints: 88652, recorded as 72679

The first comes from timing ``scan_en`` in shift mode: the functional
inputs of the reset synchronizers for flops read across domains are then
live there too. Both synchroniser entries got shift-mode twins, and
``--only crossings`` then passed (10 of 10). The trunk fault took the rule
off the ``clk`` port net, which now also carries an input antenna diode,
so the check took it for a leaf; the fault now takes the rule off the net
from the ``clk`` input buffer and the check fails on it. The netlist fault
failed because the sign-off copies the working tree, which then held an
unfinished change to the timed netlist runs; on a clean clone of 9c9abaf
``make ci`` passed (26 min), its faults check with 16 of 16. The record
fails because ``scan_en`` is now timed in shift mode and the recorded
figures are those of run 7.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 8)
     - run 9
   * - setup at slow (sign-off)
     - +0.182 ns
     - +0.283 ns
   * - hold at fast (sign-off)
     - +0.050 ns
     - +0.075 ns
   * - worst data transition at slow
     - 0.63 ns
     - 0.64 ns
   * - routed clock insertion, skew at slow (``check-clock``)
     - 1.620 to 2.093 ns, 0.473 ns
     - 2.255 to 2.703 ns, 0.447 ns
   * - routed clock insertion, skew at fast
     - 0.712 to 0.894 ns, 0.182 ns
     - 0.923 to 1.146 ns, 0.223 ns
   * - placed cells without fill
     - 103,743
     - 105,969
   * - hold buffers
     - 1,157
     - 1,933
   * - power at the workload
     - 102.1 mW
     - 102.3 mW
   * - static IR drop, VDD and VSS
     - 0.047%, 0.046%
     - 0.053%, 0.040%
   * - die
     - 4.7454 mm2
     - 4.7454 mm2

Clock trunks
------------

The trunk check now also gives the wire farther than 5 um from any pin.
Each attempt below was judged on a whole rebuild.

.. list-table::
   :header-rows: 1

   * - layout
     - trunk nets off the rule
     - wire off the rule
     - beyond 5 um of a pin
   * - 1.0 rebuilt (b9cd7d5)
     - 249 of 703
     - 2,706.3 um
     - 90 nets, 1,937.8 um
   * - 1: rule and layers by the trees' structure, ``clk`` input buffer
       (78ea620)
     - 5 of 706
     - 4.6 um
     - 3 nets, 0.3 um
   * - 2: trunks routed first in detailed routing
     - 5 of 706 (the same DEF, byte for byte)
     - 4.6 um
     - 3 nets, 0.3 um
   * - 2, with off-track pin access as well
     - 6 of 706
     - 5.2 um
     - 3 nets, 0.3 um
   * - port buffers, diodes and useful skew (eee90c8), before attempt 3
     - 11
     - 11.6 um
     - 6 nets, 1.0 um
   * - 3: trunks off the rule routed again with the nets beside them
       (ea1407f)
     - 2
     - 0.2 um
     - 2 nets, 0.2 um
   * - run 9
     - 1 of 651
     - 0.09 um
     - 1 net, 0.09 um

Attempt 1 went to the causes: the router's clock layer range leaves out
every clock net that reaches a register clock pin, and a clock gate's
latch counts as one, so the 18 trunk nets that drive gates were routed as
leaves. The grade now finds trunks as the check does and holds them to
Metal4 and Metal5 through the layout tool's per-net layer range, after the
tree, after each repair and before each routing step. The ``clk`` port's
146 um of default-width Metal5 along the north edge went with an input
buffer below the pin. Attempt 2 changed nothing and its off-track variant
made things worse, so neither stayed. Attempt 3 is the stage
``flow/route_trunks.tcl``: the remaining pieces were Metal3 jogs of
2.2 to 2.9 um to a buffer pin whose Metal4 tracks other trunks held at
double spacing, and the stage routes both again, the trunk first. What is
left is a 0.09 um piece of default-width Metal5 where the router joins two
double-width Metal5 wires through a via, and routing that net again alone
gives the same piece, so the pending row stays with this figure.

Metal5 grid
-----------

Metal5 straps, 2.0 um wide, one of each net every 75.6 um on a rail of
their net, now cross the TopMetal1 straps with five TopVia1 cuts at each
crossing (sizes derived in the specification, Power grid). The floorplan
check holds the grid's layers and fails on a planted fault that lifts the
``VDD`` straps. IR at the chip's 435 ``VDD`` and 396 ``VSS`` crossings:
0.053% (0.64 mV) on ``VDD`` and 0.040% (0.49 mV) on ``VSS``. The rails
still join TopMetal1 by their own stacks, so the drop barely moves.

Flow timing
-----------

The flow read -0.52 ns of hold after routing because its extraction never
reached the timer. Behind that, the flow read the kit's cell Liberty (a
later revision than the platform's that sign-off reads), put the slow
derate on the fast corner, and its extraction read up to 10% less
capacitance on long wires than sign-off's, which scales the nominal
capacitance by 1.12 at slow and 0.88 at fast. The routed stages now
extract with OpenRCX and those factors, each corner is a mode with its own
libraries and derates, and hold is repaired on extracted wires
(``flow/route_repair.tcl``), not at global route.

.. list-table::
   :header-rows: 1

   * - layout
     - flow setup, slow
     - sign-off setup
     - flow hold, fast
     - sign-off hold
   * - 1.0, flow as run
     - +0.234
     - +0.182
     - -0.210 (slow: -0.523)
     - +0.050
   * - 1.0, new corner set-up on sign-off's SPEF
     - +0.183
     - +0.182
     - +0.050
     - +0.050
   * - run 9, routed repair stage
     - +0.28
     - +0.283
     - +0.07
     - +0.075

On the 1.0 layout, 801 of its 1,157 hold buffers were not needed: a copy
without them passed sign-off's slack check (setup +0.181, hold +0.021 ns)
and returned 7,136 um2 and 0.18 mW at the router's default activity. Most
came from hold repair at global route, which the flow no longer does. Run
9 has 1,933 hold buffers: 504 from the tree stage and 1,426 from the
routed repair, each against a miss of the 0.055 ns margin on timing that
equals sign-off's, so the margin, not the timer, sets their number.

Test ports and antennas
-----------------------

``scan_en`` and ``scan_mode`` now get port buffers at their pins, and the
repairs free them from case analysis; the routed report lists neither net
over a limit. Every input pin with a load (90) has an antenna diode beside
its port buffer, so the chip's wire to it has the kit's diode limit. The
largest block-side ratios at inputs in the abstract are 223 on Metal3 at
``scan_in[2]`` and 89 at ``s_axis_tvalid``, 44 or less elsewhere, and
``scan_en`` 22 (was 242).

Extra DRC rules
---------------

The kit's extra rules ran on the 1.0 layout rebuilt (DEF ``04c4c44c8be4``)
in 3,755 s: 862 rules, 0 markers. On this layout (DEF ``45e6e729893b``)
``signoff run --only drc`` with ``[decks] extra_rules = true`` in a copy of
the configuration ran the same 862 rules in 3,610 s, with 0 markers::

    PASS  drc          3 of 3 items passed, 3610 s
    ran 862 KLayout rules; markers in .../extra-drc1/drc

Not done
--------

- The timed netlist runs with their classified reset windows and the fast
  ``move`` case are not finished. The committed runs (slow corner, four
  cases) were not run on this layout apart from the fault's ``workload``
  case in CI.
- No ``--record`` run, so ``runs/signoff.csv`` still holds run 7's
  figures, and no release run.
- The hand-off models' late clock-to-output at fast is 39 ps short of the
  flat netlist (the grade's clock derate, which the models lack).
- The trunk check takes a net with an antenna diode among its loads for a
  leaf; only the two clock port nets have one.
