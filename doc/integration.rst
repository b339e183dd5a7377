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
so the chip must bring every rising edge of ``aclk`` to the block's pin
within 0.1 ns of the matching rising edge of ``clk`` at its pin, at every
corner. In scan shift both pins take the 25 MHz shift clock, within the
same 0.1 ns.

Both constraint files add this tolerance to the uncertainty of every path
between the two clocks, which is then 0.34 ns for setup and 0.15 ns for
hold against 0.24 ns and 0.05 ns within one clock. The flow repairs hold
against it, and on the layout of Release 1.6 (run 49) no crossing is among
the ten worst hold paths at the fast corner, which are all AXI4-Lite
inputs (from 0.085 ns). Every crossing meets setup at the slow
corner by more than 2.6 ns. A wider tolerance would need more hold repair
inside the block.

The insertion delays below run from each clock pin to the register and
SRAM clock pins of the routed and extracted block, for an ideal rising
edge at the pin and without derates. The minimum and maximum are the
earliest and the latest of those clock pins, and they are exactly the
``min_clock_tree_path`` and ``max_clock_tree_path`` of the timing models,
whose tables also give them for slower edges at the pin. The mean is taken
over the flip-flops, from which the port budgets count. The figures come
from the sessions that wrote the models (``make handoff``, Release 1.6,
run 49), and are the same in both modes.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - minimum (ns)
     - mean (ns)
     - maximum (ns)
   * - ``clk``
     - slow
     - 1.403
     - 1.724
     - 1.822
   * - ``clk``
     - fast
     - 0.658
     - 0.776
     - 0.836
   * - ``aclk``
     - slow
     - 1.773
     - 1.780
     - 1.806
   * - ``aclk``
     - fast
     - 0.760
     - 0.764
     - 0.776

The chip balances its tree to the mean of ``clk`` and brings ``aclk`` to
its pin within the tolerance of ``clk``, so it must give its tree builder
that mean for the block's clock pins in place of the maximum, which a tree
builder may take from the models. The block's ``aclk`` tree is
delayed at its root to meet the mean of ``clk`` when the trees are built,
and on the routed block its mean arrives 0.056 ns later at the slow
corner and 0.012 ns earlier at the fast one. The chip derates these figures as it
derates its own tree. The block's constraints take 0.95 of every delay on
early paths and 1.05 on late ones, and the grade raises late cell delays to
1.113 at the slow corner and late clock cell delays to 1.092 at the fast
one.

The port budgets of the constraint files count from the register clock
pin nearest the mean arrival of each tree, so the chip's input and output
delays at the block's pins are those of the table below.

Resets
------

``rst_n`` and ``aresetn`` are asynchronous, active low, and each must stay
low for at least 64 ns (four ``aclk`` periods). They may be asserted in
any order, at the same time or alone, and released in any order, because
each is released inside the block through two synchronizer stages on
each clock. ``aresetn`` alone resets only the AXI4-Lite channel logic and
leaves the symbol stream and the settings untouched, so the chip may
reset its interconnect without disturbing the equalizer.

Pins
----

Every signal pin lies at the outline, on Metal3 on the west and east
edges and on Metal4 on the north and south edges. Positions are the pin
centres along the edge in um from the lower left corner of the
2,760.96 x 1,735.02 um outline. Budgets are the input and output delays
that the block's constraints leave to the chip at the block's pin, after
the edge of the clock named.

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - layer
     - position (um)
     - budget (ns)
     - clock
   * - ``s_axis_tdata[15:0]``, ``s_axis_tuser[1:0]``, ``s_axis_tvalid``
     - west
     - Metal3
     - 856.0 to 901.3
     - input delay 3.2
     - ``clk``
   * - ``m_axis_tdata[15:0]``, ``m_axis_tuser[1:0]``, ``m_axis_tvalid``
     - east
     - Metal3
     - 843.8 to 888.7
     - output delay 3.6
     - ``clk``
   * - ``s_axil_*`` inputs
     - north
     - Metal4
     - 1,885.4 to 2,137.4
     - input delay 7.2
     - ``aclk``
   * - ``s_axil_*`` outputs
     - north
     - Metal4
     - 1,914.2 to 2,125.4
     - output delay 8.0
     - ``aclk``
   * - ``clk``, ``aclk``
     - north
     - Metal4
     - 2,149.9, 2,154.7
     - 
     - 
   * - ``rst_n``, ``aresetn``
     - north
     - Metal4
     - 2,159.5, 2,164.3
     - asynchronous
     - 
   * - ``scan_in[9:0]``
     - west
     - Metal3
     - 831.2 to 853.4
     - input delay 10.0 in shift
     - both
   * - ``scan_out[9:0]``
     - east
     - Metal3
     - 97.0 to 1,638.0
     - output delay 10.0 in shift
     - both
   * - ``scan_en``
     - south
     - Metal4
     - 2,699.0
     - input delay 10.0 in shift, low in func
     - ``clk``
   * - ``scan_mode``
     - south
     - Metal4
     - 2,703.8
     - static in each mode
     - 
   * - ``mbist_start``
     - south
     - Metal4
     - 2,708.6
     - input delay 4.0 in func, 10.0 in shift
     - ``clk``
   * - ``mbist_done``, ``mbist_fail``
     - east
     - Metal3
     - 1,643.0, 1,645.6
     - output delay 4.0 in func, 10.0 in shift
     - ``clk``

The block's own inputs are driven in its constraints by ``sg13g2_buf_4``
and its outputs load 20 fF, so the chip should drive and load the pins no
worse than that.

Power
-----

The block's supply pins are its TopMetal1 straps. They run north to
south, 5 um wide, with a ``VDD`` strap every 75.6 um from x = 28.31 um and
a ``VSS`` strap every 75.6 um from x = 66.11 um, so the two nets alternate
every 37.8 um. TopMetal2 over the block belongs to the chip, and the chip
feeds the block only through TopVia2 where its TopMetal2 straps cross
these straps.

We assume that the chip runs horizontal TopMetal2 straps 10 um wide, with
one strap of each net every 150 um and ``VDD`` and ``VSS`` alternating
every 75 um, the first ``VDD`` strap centred 37.5 um above the block's
lower edge. Each crossing then holds a 2 x 5 array of TopVia2 cuts, and
every TopMetal1 strap is fed about every 150 um (447 crossings on ``VDD``
and 396 on ``VSS``, written by ``make sources`` into the sign-off's feed
points). We chose 10 um because TopMetal2 is the kit's thickest metal: at
that width a chip strap carries about 7 mA of the block's current and
drops about 3.5 mV across the 2.75 mm block when fed at both ends, against
about 17 mV at the 2 um minimum (hand estimates). We chose 150 um, twice
the block's own strap pitch, because it leaves most of TopMetal2 to the
chip's routing and fill and needs no alignment to the block. With these
crossings as ideal sources, the static drop inside the block at the
sustained workload (104.1 mW at 1.2 V) is 0.56 mV (0.047%) on ``VDD`` and
0.50 mV (0.041%) on ``VSS`` (Release 1.6, run 49). Nearly all of the 2%
per rail is therefore left to the chip's grid and package. The chip grid
may be finer or at any offset, but it should give every TopMetal1 strap a
crossing of its own net at least every 300 um.

``make power-em`` solves the same grid in the layout tool at the slow and
fast corners, with each corner's cell power at the sign-off's workload and
the same 447 ``VDD`` and 396 ``VSS`` crossings as 5 um sources. Up to
Release 1.2 its solver took each layer's resistance from the layout's
wire estimates, which are the kit's fits for signal wires. They put
Metal1 at 1.37 ohm a square against the technology LEF's 0.135, and
Metal2 and Metal3 at 0.51 and 0.31 against 0.103. Nearly all of the drop
lies on the Metal1 rails between their via stacks, so the flow read 5 to
8 times the sign-off's drop. The flow now gives the solver the LEF's
sheet and cut resistances, which the sign-off's solver reads too. On the
Release 1.2 layout the two then agreed pin by pin within the difference
of their currents: the cells drew 61 mA at slow and 73 mA at fast
against 85 mA in the sign-off, and the flow's pins saw 0.62 to 0.98 of
the sign-off's drop (10th to 90th percentile). The drops:

.. list-table::
   :header-rows: 1

   * - solver
     - supply
     - ``VDD``
     - ``VSS``
   * - sign-off (Release 1.6, run 49)
     - 1.2 V, 104.1 mW
     - 0.56 mV (0.047%)
     - 0.50 mV (0.041%)
   * - layout tool, slow (run 49)
     - 1.08 V, 66.6 mW
     - 0.64 mV (0.059%)
     - 0.59 mV (0.055%)
   * - layout tool, fast (run 49)
     - 1.32 V, 98.1 mW
     - 0.75 mV (0.057%)
     - 0.69 mV (0.052%)
   * - layout tool with the fitted values, slow (Release 1.2, run 14)
     - 1.08 V, 65.8 mW
     - 3.25 mV (0.301%)
     - 4.27 mV (0.395%)

The chip should plan with 0.06% on each rail, the layout tool's largest
figure (``VDD`` at slow), because the sign-off's figure holds at the
nominal supply alone. That is under 1 mV at either supply, so nearly all of the 2% is
still the chip's.

The memory self-test runs all ten macros in every cycle, and the block
then draws more than at the sustained workload. ``make power-mbist``
takes the sign-off's power and static drop with the activity of the
bench's fault-free test (``+case=mbist``, from its start to
``mbist_done``) and solves the grid at both corners with it. On the
layout of Release 1.6 (run 49):

.. list-table::
   :header-rows: 1

   * - workload
     - power at 1.2 V
     - drop ``VDD``, ``VSS`` (sign-off)
     - drop ``VDD``, ``VSS`` (layout tool, fast)
     - grid electromigration, worst ratio
   * - sustained workload
     - 104.1 mW
     - 0.047%, 0.041%
     - 0.057%, 0.052%
     - 0.20 (Metal1 rail, fast)
   * - self-test
     - 147.6 mW
     - 0.077%, 0.062%
     - 0.078%, 0.087%
     - 0.35 (Metal1 rail, fast)

The chip's grid must carry the self-test's 148 mW for 0.44 ms at a time,
about 42% more than the sustained workload, and should plan the block's
drop at 0.09% on each rail, the worst figure above.

Keep-outs
---------

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the
chip places and routes nothing over the block below TopMetal2. The
outline includes the block's own ring between its core and its edge, so
the chip's cells may abut it. The kit's SRAMs inside the block are black
boxes to the sign-off decks, as they are at the chip.

Fill and density
----------------

The block fills every layer it owns, in its top cell, on each layer's
fill datatype (22). Metal1 to Metal5 and TopMetal1 are filled by the
layout tool with squares of 1 to 5 um (5 and 10 um on TopMetal1), with
spacings taken from the kit's rules at build time. Activ and GatPoly are
filled by the kit's own filler. The fill keeps its distance from every
wire, pin and SRAM outline and from the block's edge (1.0 um on Metal1,
0.5 on Metal2 and Metal3, 1.1 on Metal4, 1.0 on Metal5, 7 um on
TopMetal1). TopMetal2 carries nothing of the block.

The chip must lay none of its own fill inside the block's outline on
Activ, GatPoly and Metal1 to TopMetal1, for example by giving the
outline to its filler as a keep-out on those layers, and must keep its
fill next to the outline at the kit's fill spacing to metal, since the
block's own wires and fill may come within that spacing of the edge.
TopMetal2 over the block is the chip's. The block's GDS alone fails the
kit's global TopMetal2 minimum (rule ``TM2.c``) because it has no
TopMetal2, and the chip's straps and fill must bring the chip's
TopMetal2 density over the block within that rule like everywhere else.
The density rules of every other layer pass on the block's GDS alone
(Release 1.6, run 45):

.. list-table::
   :header-rows: 1

   * - layer
     - global density
   * - Activ
     - 35.58%
   * - GatPoly
     - 21.93%
   * - Metal1
     - 37.07%
   * - Metal2
     - 36.45%
   * - Metal3
     - 37.23%
   * - Metal4
     - 38.89%
   * - Metal5
     - 38.20%
   * - TopMetal1
     - 34.42%

The delivered SPEF holds no fill, as the sign-off's extraction does not.
The fill is floating, so its capacitance lies between none and that of
the same shapes grounded. With the fill grounded, the ``clk`` insertion at slow
is 1.718 to 2.171 ns (skew 0.454 ns), up to 0.127 ns later than without
fill, and at fast 0.783 to 0.973 ns (skew 0.190 ns), up to 0.057 ns later
(Release 1.6, run 49). A chip that balances its clock to the block's insertion should
take these as the upper end of the range.

Crosstalk and electromigration
------------------------------

The timing models and the sign-off take no account of a switching
neighbour. Inside the block, the flow bounds it with late arrivals that
count every coupling twice and early ones that count none, on three sets
of parasitics. Setup is at slow in the functional mode, which binds it,
and hold at fast in both modes, on the layout of Release 1.6 (run 49):

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup
     - hold, functional
     - hold, scan shift
   * - delivered SPEF, nominal
     - +0.254 ns
     - +0.085 ns
     - +0.062 ns
   * - delivered SPEF, at the bound
     - +0.200 ns
     - +0.076 ns
     - +0.060 ns
   * - fill grounded on both sides, at the bound
     - +0.078 ns
     - +0.080 ns
     - +0.064 ns
   * - late side with the fill grounded, early side without, at the bound
     - +0.035 ns
     - +0.052 ns
     - +0.036 ns

The last row is the bound of the delivered layout. The clock trunks are
routed at double width and spacing on Metal4 and Metal5, so they couple
0.00015 fF/um to their neighbours, against 0.044 fF/um on
signal nets (slow corner, Release 1.6, run 49). Paths through the
block's ports are bounded only up to the port with the constraints'
budgets, so the chip bounds the wire beyond the pin with its own
neighbours.

Every wire and via of the block carries its switching or supply current
within the kit's limits graded to 15 years at 125 C (derivation in the
block's specification, section Electromigration). The worst signal or
clock wire is at 0.44 of its limit (a clock trunk's Metal1 pin wire,
``clknet_0__000573_``, Release 1.6, run 49; 0.46 in Release 1.2). On the
supply grid the worst is a Metal1 rail at 0.20 of its limit on either net
and the worst via at 0.13, both at fast (``make power-em``, run 49), and
0.35 on a Metal1 rail with the self-test's activity (Power). The TopVia2
arrays and the TopMetal2 straps over the block are the chip's to size.

Test
----

Scan shift runs with ``scan_mode`` and ``scan_en`` high and both clock
pins on the shift clock (25 MHz). ``scan_mode`` high holds the block's
resets released whatever ``rst_n`` and ``aresetn`` do, so that shift and
capture are never cut by a reset. Both must be low in functional mode,
and the SRAMs' BIST ports are tied off inside the block.

``scan_mode`` stays high through a whole test, but ``scan_en`` falls for
the capture cycle of every pattern. It reaches every scan flip-flop and
the test enable of every clock gate, so the shift constraints time it as
an input of ``clk``, with the budget of the scan inputs.

The ten chains run from ``scan_in[n]`` to ``scan_out[n]``:

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - lockup latches
   * - 0 to 6
     - 1,627
     - none
   * - 7 and 8
     - 1,626
     - none
   * - 9
     - 1,626
     - one (``scan_lockup_9_108``), where the chain passes from the
       ``aclk`` flops to the ``clk`` flops

The lockup latch is open while the ``aclk`` pin is low. ``make scan-sim``
shifts a pattern through all ten chains of the routed netlist in 3,318
cycles (Release 1.6, run 49). The self-test's 300 flip-flops are in the
chains. No ATPG patterns are delivered.

Memory self-test
~~~~~~~~~~~~~~~~

Scan does not reach the ten SRAMs, which the memory self-test covers
instead (specification, Memory self-test). The chip's production test
runs it after scan, in functional mode:

1. ``scan_mode`` and ``scan_en`` low, both clocks at their functional
   rates (``clk`` 125 MHz), ``mbist_start`` low;
2. ``rst_n`` pulsed for at least 64 ns, since scan leaves the block's
   registers in any state;
3. ``mbist_start`` raised for at least one ``clk`` cycle;
4. ``mbist_done`` rises 55,300 ``clk`` edges after the first edge that
   samples ``mbist_start`` high (0.442 ms), and ``mbist_fail`` is then
   valid: low when all ten memories pass.

``mbist_start`` is sampled on ``clk`` with an input budget of 4.0 ns, and
``mbist_done`` and ``mbist_fail`` come from flip-flops with an output
budget of 4.0 ns. A tester that cannot time the start pin to ``clk`` can
drive it from a chip flip-flop on the same clock. Both outputs hold until
the next start or ``rst_n``, so a slower tester can sample them any time
after the 55,300 edges. The memory, port, word, March element and
background of the first failure are in ``MBIST_FAILURE`` and the
per-memory ``MBIST_ADDRESS[m]``, for diagnosis over AXI4-Lite.

In the field, software writes 1 to ``MBIST_CONTROL[0]``, polls
``MBIST_STATUS`` until done is set (about 0.45 ms) and reads the fail
flags in ``MBIST_STATUS[25:16]``. The datapath stops while the test runs
and restarts as after ``rst_n``, with the register settings kept, so the
trellis decoder sees a gap in the symbol stream and the equalizer
converges again. The test's power is under Power.

Not checked
-----------

- The clock trunk rule of the grade is not met everywhere: three of the
  625 trunk nets keep 0.3 um of wire in three pieces off the rule, each
  about 0.1 um, the longest a Metal4 taper (Release 1.6, run 49, listed in
  ``signoff/pending``; one net and 0.1 um in Release 1.2).
- The drop in the chip's TopMetal2 and the TopVia2 arrays is not in the
  IR figure, which feeds the block at ideal crossings.
- The timed netlist runs take seven cases at the slow corner and three
  (``move``, ``mbist`` and ``echo``) at the fast corner's minimum delays;
  no typical corner is simulated, and hold elsewhere rests on static
  timing (runs 46 and 48).
- The kit's extra DRC rules found no marker on the filled GDS of the
  Release 1.6 layout (run 47); the release run itself does not run them.
- Crosstalk is bounded with the fill grounded, which is not a bound for
  coupling through floating fill to a switching neighbour.
- The electromigration limits are graded with an activation energy and
  current exponent that the process specification does not give
  (Ea = 0.9 eV, n = 2), and RMS and peak currents are not checked.
- Antenna ratios at the pins count only the block's own wire; the
  abstract carries them for the chip's antenna check. Every input pin
  that drives a gate (90 of 100) has an antenna diode beside its port
  buffer, so the kit's limit on the whole net is a ratio of over 3,000,
  not 200. The largest block-side ratios at inputs (run 9) are 223 on
  Metal3 at ``scan_in[2]``, whose pin lies beyond the ``C0`` macro, 89 at
  ``s_axis_tvalid`` and 44 or less at every other input (``scan_en`` 22,
  ``scan_mode`` 14). The ten unread inputs drive no gate.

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
     - extracted parasitics of ``dfe.v``, at max and min RC
   * - ``dfe_func.sdc``, ``dfe_shift.sdc``
     - the block's constraints of each mode, for timing ``dfe.v`` with its
       SPEF
   * - ``grade.tcl``
     - the long-life grade, which both constraint files source from beside
       them

Both SPEF files come from one OpenRCX extraction with the flow platform's
rules for the kit, which hold a single nominal RC model. The files hold the
same values and differ only in their capacitance unit: the slow file
scales every capacitance by 1.12 and the fast one by 0.88, the max and
min RC that the sign-off times with. A chip that times the block at an RC
corner of its own should extract the block's GDS with its own rules.

The abstract has the 173 signal pins on Metal3 (west and east edges) and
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
two models differ at the slow corner by up to 0.61 ns on the AXI4-Lite
ready outputs (Release 1.5, run 41) and by 0.29 ns on ``rst_n`` (Release
1.6, run 49).

The setup and hold arcs contain the block's clock tree and its derates.
The clock-to-output arcs are written without derates, so the chip must
apply the on-chip variation of the block's constraints and ``grade.tcl``
to the ``dfe`` instance as to any cell. That derate is a data cell's,
0.95 early at both corners, and 1.05 late at fast and 1.113 at slow. At
the fast corner the grade ages the block's clock cells alone, by 1.092,
which no derate of the instance can follow, so the late clock-to-output
arcs there carry the difference themselves. It is 22 to 36 ps, more for
a slower clock edge at the pin (Release 1.6, run 49).

Every arc is then made to bound the delivered netlist. ``make handoff``
times ``dfe.v`` with its SPEF under the mode's constraints at every entry
of the model's tables, that is at each clock edge rate for the
clock-to-output arcs and at each pair of clock and data edge rates for
setup and hold. Late clock-to-output, setup and hold entries are raised
and early ones lowered until each covers the netlist's own figure, with
1 ps to spare. Setup and hold entries also take the error that a timer
could make by interpolating between them, from the curvature of the
netlist's figures, which is up to 12 ps at slow edges. At the slow corner
the late arcs read up to 22 ps long (``m_axis_tdata[7]``, whose register drives
the east pin from the middle of the block), because the chip's 1.113 also
falls on the block's wires, which the block derates by 1.05.

``rst_n`` and ``aresetn`` have setup arcs against both clocks. The
block's constraints bound these paths to 8 ns without the clock's
insertion delay, so their arcs leave it out too and read up to 0.90 ns
(fast) and 1.98 ns (slow) later than the writer gave them.
They reach only synchronizers. A chip that bounds them from its reset
source to the pin with the clock's latency left out keeps the block's
8 ns, and one that times them against the clock is pessimistic by the
insertion delay. ``scan_mode`` has no arcs in either
model, because both modes hold it constant, so it is a static signal to
the chip's timing. ``scan_en`` has none in the functional models, which
hold it low, and setup and hold arcs against both clocks in the shift
models, whose tables give its setup and hold times against each clock pin.
The ten unread inputs
(``s_axis_tdata[15:10]`` and the two low address bits of each AXI4-Lite
address) have no arcs.

Read-back
---------

A small top reads the kit's technology, cell and SRAM LEFs with
``dfe.lef``, places ``dfe`` 150 um inside its die, joins the block's
TopMetal1 pins from TopMetal2 straps (1,041 ``VDD`` and 1,044 ``VSS``
vias) and routes a top port to each of the 173 signal pins, with no
router violation. The same top reads each model beside the kit's Liberty
at its corner, and every model pin matches an abstract pin.

``dfe.v`` with its SPEF and ``dfe_func.sdc`` gives these worst slacks
(Release 1.6, run 49). Under the constraints that the models were
written with, which leave out the input drivers, it gives the routed
database's within 1 ps: +0.253 and +0.250 ns at slow, +2.845 and
+0.080 ns at fast.

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ns)
     - hold (ns)
   * - slow
     - +0.254
     - +0.266
   * - fast
     - +2.868
     - +0.084

Each model was compared with the flat netlist under the same constraints
with every port budget at zero, so that a port's slack gives its own
setup, hold or clock-to-output time. The two are compared at ideal edges
with the constraints' 20 fF loads, and again at 0.3 ns edges on every
input with 50 fF loads, between the entries of the model's tables.
``make check-handoff`` fails where an arc of either mode does not bound
the netlist, or exceeds it by more than 20 ps (setup), 35 ps (hold),
5 ps (early) or 30 ps (late). On the layout of Release 1.6 (run 49) the
margins by which the models bound the netlist were, over both modes and
both points:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
     - clock to output, early (ps)
     - clock to output, late (ps)
   * - slow
     - 1.0 to 12.6
     - 1.0 to 11.9
     - 0.7 to 4.3
     - 3.7 to 21.5
   * - fast
     - 1.0 to 7.7
     - 1.0 to 7.3
     - 0.7 to 2.2
     - 1.0 to 2.6

Some ports in the functional mode at ideal edges, on the same layout:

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
     - -0.600 / 1.098
     - -0.599 / 1.099
     - -0.347 / 0.521
     - -0.346 / 0.522
   * - ``s_axis_tvalid``
     - setup / hold
     - 1.485 / 0.645
     - 1.486 / 0.646
     - 0.386 / 0.374
     - 0.387 / 0.375
   * - ``s_axil_wdata[0]``
     - setup / hold
     - -0.883 / 1.382
     - -0.882 / 1.383
     - -0.418 / 0.590
     - -0.417 / 0.591
   * - ``rst_n``
     - setup to ``clk``
     - 1.082
     - 1.083
     - 0.407
     - 0.408
   * - ``m_axis_tdata[0]``
     - clock to output, late / early
     - 4.532 / 3.789
     - 4.550 / 3.786
     - 1.739 / 1.522
     - 1.741 / 1.520
   * - ``m_axis_tvalid``
     - clock to output, late / early
     - 2.781 / 2.369
     - 2.796 / 2.368
     - 1.166 / 1.027
     - 1.167 / 1.026
   * - ``s_axil_rdata[0]``
     - clock to output, late / early
     - 2.716 / 2.298
     - 2.721 / 2.297
     - 1.107 / 0.965
     - 1.109 / 0.964

Times are in ns from the clock edge at the block's pin, with the grade and
the block's on-chip variation applied and a 20 fF load on each output.

Release 1.4
-----------

Release 1.4 corrects the impulse estimator's PN511, which in Releases 1.0
to 1.3 is the broadcast sequence reversed in time (specification, Erratum:
the PN511 of Releases 1.0 to 1.3). The correction is a functional ECO on
the routed layout of Release 1.3. In the RTL it changes only the preload
constant and the feedback taps of the estimator's PN register, and the
ECO places and routes the new logic inside the Release 1.3 database.

Nothing changes at the pins. The ports, the pin shapes, their order along
each edge and the outline are those of Release 1.3, so the chip's
floorplan and its routes to the block need no change.

Every view in the table under Views comes from the ECO's routed database,
so the chip must take all of them from Release 1.4 and mix none with those
of Release 1.3. The GDS, both netlists, the SPEF and the timing models
differ from Release 1.3 inside the estimator. The cells and nets of the
new logic have names that Release 1.3 does not have, so a chip script,
waiver or back-annotation that names instances or nets inside the block
must be checked against the new netlist. The other figures in these notes
are those of the Release 1.3 layout (run 23) unless they name a later run.

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.3 (run 23)
     - Release 1.4 (run 31)
   * - cells added and removed by the ECO
     - 
     - 12 added, 12 removed, none resized or moved, 41 nets routed again
   * - setup at slow, sign-off
     - +0.235 ns
     - +0.235 ns
   * - hold at fast, sign-off
     - +0.077 ns
     - +0.077 ns
   * - ``dfe.v`` with its SPEF, setup at slow and hold at fast
     - +0.236 ns, +0.080 ns
     - +0.236 ns, +0.080 ns
   * - scan chains
     - 10 chains of 1,622 to 1,623 flip-flops
     - the same chains (the ECO touched no scan connection)
   * - clock insertion at the pins, ``clk`` at slow
     - 1.481 to 1.831 ns, mean 1.744 ns
     - the same

The new cells sit among the nine flip-flops of the PN register in the
estimator (``doc/img/eco.png``). No clock cell, port register or pin
moved, and the insertion at the pins and the read-back of the abstract in
a small top (173 of 173 nets routed to its pins, 1,041 and 1,044 vias to
the TopMetal2 straps) came out as in Release 1.3.

Software sees the same register map, reset values and order of requests
(interface). ``ID`` reads as before, so software cannot tell Release 1.4
from 1.3 by the block's registers and must learn the release from the
chip. What changes is the estimate. The estimate memories now hold the
magnitudes of the received channel's correlation with the broadcast
PN511, so the automatic placement (``CONTROL[2]``, set after reset) moves
a cluster onto the strongest echo that no cluster covers, as the
specification describes. In Releases 1.0 to 1.3 they held noise, and the
automatic placement followed no echo. Software sees the difference in the
offsets that ``FB_OFFSET`` and ``PRE_OFFSET`` read back after a commit,
and in ``MOVES``. Software that cleared ``CONTROL[2]`` and placed the
clusters itself works unchanged and may now leave the automatic placement
on. A ``MOVE_MIN`` chosen from the estimates of Releases 1.0 to 1.3 was
chosen against noise and should be chosen again.

A sample that the block drops for coming too soon (interface, Sample
stream) shifts the estimate of the field if the drop falls inside its
PN511 (specification, Impulse estimator). The chip avoids this by keeping
the samples at least 11 ``clk`` cycles apart.

Release 1.5
-----------

Release 1.5 is commit ef720ef (run 41). It passes the whole sign-off
under the release bars and every own check (README). Release 1.4's
figures are in these notes as of commit 59b1719. Release 1.5 mends six faults at the block's ports and
registers (design review, P1 to P6) and carries the PN511 correction of Release 1.4 in its
RTL. It has a layout of its own, built from the mended sources by the
scripts of Release 1.3, so every view must be taken from Release 1.5 and
mixed with none of an earlier release. The outline is drawn at 62.6%
utilization, since the new registers add 0.004 mm2 of cells, and is
2,760.96 x 1,735.02 um, 0.48 um narrower than before. The ports and
their order along each edge are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.4 (run 31)
     - Release 1.5 (run 41)
   * - setup at slow, sign-off
     - +0.235 ns
     - +0.330 ns
   * - hold at fast, sign-off
     - +0.077 ns
     - +0.083 ns
   * - ``dfe.v`` with its SPEF, setup at slow and hold at fast
     - +0.236 ns, +0.080 ns
     - +0.330 ns, +0.083 ns
   * - scan chains
     - 10 chains of 1,622 to 1,623 flip-flops, three lockup latches
     - 10 chains of 1,626 to 1,627 flip-flops, one lockup latch
   * - clock insertion at the pins, ``clk`` at slow
     - 1.481 to 1.831 ns, mean 1.744 ns
     - 1.520 to 1.877 ns, mean 1.798 ns

What the chip and software see:

- When ``rst_n`` falls, ``awready``, ``arready`` and the ``wready`` of a
  write without its address fall at once and stay low until the release
  has passed the synchronizers. When ``aresetn`` falls, every ready and
  valid output falls at once. These outputs can therefore change between
  ``aclk`` edges while a reset is asserted, and nothing times them from
  the reset pins.
- A register access takes up to three ``aclk`` cycles longer than in
  Release 1.4. A read of ``COEF_DATA`` completes within one sample period
  plus 15 ``aclk`` cycles while samples arrive and within 19 while the
  stream is idle.
- A read and a write that both wait are served in turn, so a polling loop
  of reads no longer holds off a write.
- A clear-on-read register is cleared of what a read returned only when
  the master takes the response. A read that ``aresetn`` cuts clears
  nothing.
- An offset write that reaches the block in the cycle in which its
  cluster's move is fixed waits for the next commit point, and the
  request it replaced commits.
- ``MU_FB`` resets to ``48 / CLUSTERS``, which is 16 at the delivered
  size of three clusters, as before.

``ID`` reads as in Release 1.4.

Release 1.6
-----------

Release 1.6 is commit 729562e (run 49). It passes the whole sign-off
under the release bars and every own check, and the views of these notes
are its own. Release 1.5's figures are in these notes as of commit
37261c6. Release 1.6 mends two faults in the handling of a reset that
meets an AXI4-Lite transfer (design review, P7 and P8). The mended RTL
has a layout of its own, built by Release 1.5's scripts, so every view
must be taken from Release 1.6 and mixed with none of an earlier release.
The outline, the ports and their places are those of Release 1.5.

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.5 (run 41)
     - Release 1.6 (run 49)
   * - setup at slow, sign-off
     - +0.330 ns
     - +0.255 ns
   * - hold at fast, sign-off
     - +0.083 ns
     - +0.085 ns
   * - ``dfe.v`` with its SPEF, setup at slow and hold at fast
     - +0.330 ns, +0.083 ns
     - +0.254 ns, +0.084 ns
   * - scan chains
     - 10 chains of 1,626 to 1,627 flip-flops, one lockup latch
     - the same lengths, one lockup latch
   * - clock insertion at the pins, ``clk`` at slow
     - 1.520 to 1.877 ns, mean 1.798 ns
     - 1.403 to 1.822 ns, mean 1.724 ns

What the chip and software see:

- A write whose channels the master presents as ``rst_n`` falls, with
  neither accepted before the fall, is taken after the release, answered
  ``OKAY`` and takes effect. Release 1.5 could answer it ``SLVERR`` and
  drop it when both channels were presented during the reset.
- A read of ``DROPPED``, ``SYNC_IGNORED``, ``MOVES`` or ``STATUS`` whose
  response the master has taken clears what it returned even when
  ``aresetn`` falls at once after the handshake. In Release 1.5 a fall
  within about 8 ns of it left the count to be returned again.

The register map, reset values, access times and ``ID`` are those of
Release 1.5. The timing views differ. For example, the late
clock-to-output of ``m_axis_tdata[0]`` at slow is 4.55 ns in the model
against 3.30 ns in Release 1.5, because its register is placed farther
from the pin. The sign-off times it under the block's constraints with
positive slack (run 49).
