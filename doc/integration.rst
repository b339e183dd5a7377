Integration notes
=================

``dfe`` is delivered as a hard block with its GDS, abstract LEF, netlist,
constraints and the grade script. These notes say what the chip must
provide around it, and how the views were built and read back.

Clocks
------

``clk`` (125 MHz) and ``aclk`` (62.5 MHz) must come from one source, with
``aclk`` divided by two and rising with every other rising edge of
``clk``. Paths between the two are timed as synchronous inside the block,
and the two trees in the block are balanced to each other, so the chip must
deliver both edges to the block's pins with the same insertion delay. In
scan shift both pins take the 25 MHz shift clock.

Resets
------

``rst_n`` and ``aresetn`` are asynchronous, active low, and each must stay
low for at least 64 ns (four ``aclk`` periods). Either may be pulsed alone.
``aresetn`` alone resets only the AXI4-Lite channel logic and leaves the
symbol stream and the settings untouched, so the chip may reset its
interconnect without disturbing the equalizer.

Streams
-------

Neither stream has back-pressure. Timing recovery must not offer samples
closer than 11 ``clk`` cycles; such samples are dropped and counted. The
trellis decoder must take a symbol in every cycle in which
``m_axis_tvalid`` is high, 22 cycles after the sample that completed it,
and it can align to the sync flags on ``m_axis_tuser``, which mark the
symbol that they came in with.

Pins and power
--------------

Samples and ``scan_in`` enter on the west edge, symbols and ``scan_out``
leave on the east edge, AXI4-Lite, the clocks and the resets sit on the
north edge, and ``scan_en`` and ``scan_mode`` on the south edge. Signals
use Metal1 to Metal5. The block's supply pins are TopMetal1 straps; the
chip's TopMetal2 straps cross them and feed the block there. TopMetal2
over the block belongs to the chip. The static IR drop of 2% per rail is
shared between the block and the chip's grid above it.

Test
----

``scan_mode`` high holds the block's synchronized resets released and
``scan_en`` high shifts the ten chains. Both must be low in functional
mode, and the SRAMs' BIST ports are tied off inside the block.

Views
-----

``make handoff`` builds the views from the routed database into
``build/dfe/handoff/``, and ``make check-handoff`` reads them back. They
are build products and are never committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``dfe.gds``
     - the merged layout that the sign-off checks, top cell ``dfe``
   * - ``dfe.lef``
     - abstract: outline, signal pins, supply pins, obstructions
   * - ``dfe_func_slow.lib``, ``dfe_func_fast.lib``
     - timing models of the functional mode
   * - ``dfe_shift_slow.lib``, ``dfe_shift_fast.lib``
     - timing models of scan shift
   * - ``dfe.v``
     - routed netlist without fill and antenna cells, for timing and
       simulation
   * - ``dfe_physical.v``
     - routed netlist with them and with supply ports, for LVS
   * - ``dfe_slow.spef``, ``dfe_fast.spef``
     - extracted parasitics of ``dfe.v``
   * - ``dfe_func.sdc``, ``dfe_shift.sdc``
     - the block's constraints of each mode, for timing ``dfe.v`` with its
       SPEF
   * - ``grade.tcl``
     - the long-life grade, which both constraint files source from beside
       them

The abstract has the 170 signal pins on Metal3 (west and east edges) and
Metal4 (north and south edges) at the outline, and ``VDD`` and ``VSS`` as
the TopMetal1 straps of the block's grid. Metal1 to TopMetal1 are
obstructed over the whole outline, so the chip routes nothing across the
block, and TopMetal2 carries nothing of the block. The pins carry the
block's antenna figures.

In the constraint files the port budgets count from one register clock
pin of each tree, the one nearest the mean clock arrival at both corners,
where the block's own constraints find that register anew on every
layout. The clocks are always propagated.

Timing models
-------------

There is one model for each mode and corner, each written with that
corner alone loaded, from the routed database and its SPEF under the
mode's constraints with the grade applied and without the input drivers.
The chip takes the model of the mode that it times: a Liberty cell cannot
follow the block's own case analysis, in which ``scan_mode`` holds the
reset synchronizers released and ``scan_en`` opens the clock gates. The
two models differ by up to 0.75 ns on the AXI4-Lite ready outputs and by
0.26 ns on ``rst_n`` at the slow corner.

The setup and hold arcs contain the block's clock tree and its derates.
The clock-to-output arcs carry no derate, so the chip must apply the
on-chip variation of the block's constraints and ``grade.tcl`` to the
``dfe`` instance as to any cell. The late clock-to-output time then reads
up to 29 ps short at the fast corner, because the grade's hold aging
derate there applies to the block's clock cells alone. The early times are
exact, so hold at the chip is not affected.

``rst_n`` and ``aresetn`` have setup arcs against both clocks that count
the clock's insertion delay, where the block's constraints bound these
paths to 8 ns without it. They reach only synchronizers, so the chip
should bound them as the block does. ``scan_en`` and ``scan_mode`` have
no arcs in either model, because both modes hold them constant, and the
block does not time them either, so they are static signals to the
chip's timing. The ten unread inputs (``s_axis_tdata[15:10]`` and the
two low address bits of each AXI4-Lite address) have no arcs.

Read-back
---------

A small top reads the kit's technology, cell and SRAM LEFs with
``dfe.lef``, places ``dfe`` 150 um inside its die, joins the block's
TopMetal1 pins from TopMetal2 straps (1,013 ``VDD`` and 1,044 ``VSS``
vias) and routes a top port to each of the 170 signal pins, with no
router violation. The same top reads each model beside the kit's Liberty
at its corner, and every model pin matches an abstract pin.

``dfe.v`` with its SPEF and ``dfe_func.sdc`` gives the same worst slack
as the routed database:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ns)
     - hold (ns)
   * - slow
     - +0.203
     - +0.158
   * - fast
     - +2.845
     - +0.057

Each model was compared with the flat netlist under the same constraints
with every port budget at zero, so that a port's slack gives its own
setup, hold or clock-to-output time. Over all ports, modes and corners,
setup and hold agree to 0.3 ps and the early clock-to-output time to
1.6 ps. The late clock-to-output time agrees to 4.7 ps at the slow corner
and is 27 to 29 ps short at the fast one, as said above. Some ports in the
functional mode:

.. list-table::
   :header-rows: 1

   * - port
     - figure
     - slow, flat
     - slow, model
     - fast, flat
     - fast, model
   * - ``s_axis_tdata[0]``
     - setup / hold
     - -0.416 / 1.000
     - -0.416 / 1.000
     - -0.232 / 0.441
     - -0.232 / 0.441
   * - ``s_axis_tvalid``
     - setup / hold
     - 1.850 / 0.600
     - 1.850 / 0.600
     - 0.710 / 0.259
     - 0.710 / 0.259
   * - ``s_axil_wdata[0]``
     - setup / hold
     - -0.799 / 1.297
     - -0.799 / 1.297
     - -0.366 / 0.545
     - -0.366 / 0.545
   * - ``m_axis_tdata[0]``
     - clock to output, late / early
     - 2.844 / 2.367
     - 2.848 / 2.367
     - 1.165 / 0.996
     - 1.137 / 0.996
   * - ``m_axis_tvalid``
     - clock to output, late / early
     - 2.543 / 2.124
     - 2.547 / 2.124
     - 1.053 / 0.901
     - 1.025 / 0.901
   * - ``s_axil_rdata[0]``
     - clock to output, late / early
     - 2.545 / 2.125
     - 2.546 / 2.125
     - 1.041 / 0.893
     - 1.012 / 0.893

Times are in ns from the clock edge at the block's pin, with the grade and
the block's on-chip variation applied and a 20 fF load on each output.

