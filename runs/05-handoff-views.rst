Run 5: hand-off views and their read-back
=========================================

``make handoff`` and ``make check-handoff`` on a copy of the routed
database whose DEF has SHA-256 ``04c4c44c8be4``, with the SPEF of the
flow's own extraction, four threads. The views are those of the
integration notes (Views). The flow platform's extraction rules for the
kit hold a single RC model, so the slow and the fast SPEF of this run
carry the same parasitics, and the two corners differ only in their
Liberty. (Since run 9 the two files scale the capacitance by 1.12 and
0.88, as the sign-off does.)

.. list-table::
   :header-rows: 1

   * - step
     - sessions
     - time
   * - abstract and both netlists
     - 1
     - 1.5 s
   * - constraints of each mode, both corners loaded
     - 2
     - 8 s each
   * - timing model of each mode and corner, one corner loaded
     - 4
     - 8 to 12 s each, 0.85 GB
   * - ``make handoff`` in all
     - 7
     - 35 s
   * - ``make check-handoff``
     - 12
     - 20 s

Abstract
--------

``write_abstract_lef`` with its default bloat wrote 0.97 MB of shapes with
gaps between them on every layer, through which a chip could route. With
``-bloat_occupied_layers`` it closes each layer that the block uses over
the whole outline, Metal1 to TopMetal1, and leaves TopMetal2 and TopVia2
free, since the block has no shape there. Supply pins come out as the 38
``VDD`` and 36 ``VSS`` TopMetal1 straps. No post-step was needed. The
obstructions cover the signal pins too, so we routed a top port to each
of them: all 170 routed with the kit's technology LEF, without a
violation, and a wiring check found no open end.

Timing models
-------------

The model writer keeps the session's derates: written again after
``unset_timing_derate``, the hold figure of ``s_axis_tdata[0]`` fell from
0.589 to 0.370 ns, while every clock-to-output table stayed the same. In
a top with the model, the clock-to-output time of ``m_axis_tvalid`` was
2.289 ns without derates and 2.547 ns with the grade, which is 1.113
times as much. So the check arcs carry the block's derates, and the delay
arcs take the chip's. The stock OpenSTA writer sets all derates aside
while it works, so the models depend on the router's own writer.

We wrote a shift model beside the functional one. Both modes' constraints
hold ``scan_en`` and ``scan_mode`` constant, and a Liberty cell cannot do
that inside the block, so no single model is right in both modes:

.. list-table::
   :header-rows: 1

   * - arc, slow corner
     - func less shift (ns, largest over the table)
   * - ``s_axil_wready``, ``s_axil_awready``, ``s_axil_arready`` clock to
       output
     - 0.75, 0.58, 0.59
   * - ``rst_n`` setup to ``clk``
     - 0.26
   * - ``aclk`` minimum period
     - 0.31
   * - ``scan_in``, ``scan_out``, data ports
     - equal

A third model with both pins free would give ``scan_en`` arcs, but it
would time the functional mode through the scan paths and the shift mode
through the functional ones, so we left it out.

Comparison
----------

Each model sits in the small top beside the kit's Liberty, the flat
netlist reads its SPEF, and both take the delivered constraints of the
mode with every port budget at zero and no uncertainty. A port's worst
slack then gives its setup, hold and clock-to-output time. Largest
difference, model less flat, over all compared ports:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - early
     - late
   * - func, slow
     - +0.3 ps
     - +0.1 ps
     - -1.6 ps
     - +4.5 ps
   * - func, fast
     - +0.2 ps
     - +0.1 ps
     - -0.1 ps
     - -29.1 ps
   * - shift, slow
     - +0.3 ps
     - +0.1 ps
     - -1.6 ps
     - +4.7 ps
   * - shift, fast
     - +0.2 ps
     - +0.1 ps
     - +0.1 ps
     - -29.1 ps

At the slow corner the grade derates every cell by 1.113, and the chip's
derate on the model's arcs matches the flat timing but for the wires,
which the flat run derates by 1.05 only. At the fast corner the grade
adds its hold aging to the clock cells alone (1.092 against 1.05), and
the model's clock-to-output arc is a data arc at the chip, so its clock
part (0.74 ns) loses 4%. The early times, which hold at the chip uses,
agree. The check allows 35 ps on late times for this and 2 to 5 ps on
the rest.

``rst_n`` and ``aresetn`` are left out: the block bounds them with
``set_max_delay 8.0 -ignore_clock_latency``, while the model's arcs count
the latency, so the model's setup reads 1.55 to 1.61 ns lower at slow and
0.66 to 0.69 ns at fast. OpenSTA 3.1 read the functional slow model as
well and gave the same figures at every other port. OpenROAD ran both
read-back scripts at the slow corner: the top, its routing and the
model's figures came out the same, and the flat netlist's figures within
12 ps, in 41 s against 2 s. Both were one-off runs.

Netlist and SPEF
----------------

.. list-table::
   :header-rows: 1

   * - func mode (ns)
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - routed netlist, SPEF, delivered constraints
     - +0.203
     - +0.158
     - +2.845
     - +0.057
   * - routed netlist, SPEF, the models' constraints
     - +0.203
     - +0.158
     - +2.858
     - +0.056
   * - routed database, SPEF, the models' constraints
     - +0.203
     - +0.158
     - +2.858
     - +0.056
   * - the flow after routing, both corners in one session
     - +0.23
     -
     -
     - -0.52

The first fast setup figure differs by 13 ps because the delivered
constraints keep the input driver on ``clk``, which adds 17 ps to the
tree. The flow's hold figure of -0.52 ns comes from a session holding
both corners. With one corner loaded, hold is met at both, as the
sign-off found in run 4.

Along the way
-------------

The first flat comparison used the sign-off run's SPEF against a database
that had been routed again in the meantime. It found 3,998 unannotated
drivers and a setup slack of -1.18 ns. We then took the database and the
SPEF from one build. The port probe first asked for one path per
endpoint and lost the second clock's check at a model pin that both
clocks capture. It now asks for eight.

Not checked: hold between the chip's own clock tree and the block's, DRC
of the read-back top, the timing of ``scan_en`` and ``scan_mode``, and the
``scan_en`` pin's cumulative antenna ratio of 242 on Metal5 in the
abstract, which the chip's antenna check will see.
