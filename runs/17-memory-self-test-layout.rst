Run 17: the memory self-test, first synthesis and layout
========================================================

The self-test (``u_mbist``, three March sequencers, a collar at each of
the ten macros and a multiplexer in each wrapper) was synthesized and laid
out from commit a05ba4b with ``make route``, ``make gds spef`` and the
crosstalk and clock reports, at eight threads, in ``build/dfe``. Its
figures were recorded with ``signoff run signoff/dfe.toml --record --only
size,placement,routing,power,slack,constrained,exceptions,bench,goals,corners``
(10 checks passed). This is the layout that the Release 1.3 run rebuilds.

Size and outline
----------------

The self-test came out larger than the plan's budget of about 0.03 mm2
(1,600 cells). The floorplan counts the synthesized cells with scan twins:

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.2 (run 14)
     - self-test layout
   * - synthesized cells
     - 85,453
     - 89,111
   * - floorplan cell area, scan twins (um2)
     - 1,668,058
     - 1,719,360 (+51,302)
   * - placed cells without fill and diodes, routed
     - 106,180
     - 111,064
   * - hold buffers
     - 1,727
     - 3,031
   * - sign-off cell area (mm2)
     - 1.842
     - 1.903
   * - outline utilization, core, die
     - 62%, 2,726.88 x 1,704.78 um, 4.745 mm2
     - 62.5%, 2,741.28 x 1,712.34 um, 4.791 mm2
   * - placed utilization
     - 62.7%
     - 63.5%
   * - wire length (m)
     - 5.55
     - 6.35

The first synthesis gave 0.047 mm2 of new cell area with scan twins, and
the outline rule at 62% would then have drawn a die of 4.825 mm2, over
the locked 4.8 mm2. The self-test's own flip-flops are 300 of the 16,224
(0.019 mm2 as scan flip-flops), and the multiplexers, comparators and
their next-state logic the rest. Trimming the mask and port B data
multiplexers, which the test alone drives, changed the synthesized area
by less than synthesis varies from run to run. So the outline is drawn at
62.5%, within the 62.0 to 63.0% that the plan allows, and the die stays
at 4.791 mm2. The hold buffers grew by 1,304, at the crosstalk bound (below). The wire grew by 0.8 m, mostly the
test buses from the centre to the ten macros.

Collars and pins
----------------

Placement first drew every collar's flip-flops towards the register file
(C0's 1,417 um from its read data registers). The placed-design stage now
moves each collar, its flip-flops and the logic that only it uses, to the
centre of the registers that it reads before repair, and the floorplan
check holds every collar flip-flop within 60 um of its registers (a
planted fault, ``collar_off_its_registers``, moves H2's fail flag to the
middle of the die and fails the check). ``make check-floorplan``: 61
passed, all ten collars and the new pins (``mbist_start`` south,
``mbist_done`` and ``mbist_fail`` east) among them.

Moving the collars put the compare paths and the first-failure record
each over two long wires, -0.36 ns at placement. The collars now register
their first failure and the record takes it one cycle later, so each path
has one long wire (placement +0.12 ns, and busy one cycle longer).

SRAM input paths
----------------

``flow/sram_inputs.tcl`` at slow, on the routed and extracted layouts.
The datapath column leaves out the sequencers' paths, so it shows what
the wrapper multiplexers cost the functional paths:

.. list-table::
   :header-rows: 1

   * - pins
     - Release 1.2 (ns)
     - any start (ns)
     - from the datapath (ns)
   * - address
     - +2.486
     - +1.577
     - +1.708
   * - data
     - +5.229
     - +1.369
     - +4.149
   * - mask
     - untimed (tied)
     - +1.694
     - none
   * - enable
     - +2.675
     - +1.824
     - +2.160
   * - write enable
     - +2.710
     - +1.957
     - +2.263
   * - read enable
     - +2.930
     - +2.093
     - +2.472

The functional paths lose 0.5 to 1.1 ns through the multiplexers and the
longer wires, and the self-test's own paths from the centre set the worst
slack at every group but the read enables. All keep more than 1.3 ns.

Routing
-------

At the new outline one Metal5 strap ended on a TopMetal1 strap above a
rail of its net, and the rail stack's TopVia1 array overlapped the
strap's with its cuts out of line: five cut shorts in every routing
stage. The power grid stage now removes an array that lies inside a
strap's array (one), and detailed routing ends with no violation. The
trunk stage leaves three of 605 trunk nets off the rule, 3.1 um (Release
1.2: one net, 0.09 um); ``signoff/pending`` has the row. From
``make check-route``::

    listed as clock_trunk_layers: 3 trunk nets with 7 pieces (3.1 um of wire) off Metal4 and Metal5
      or under the rule's width, farther than 2.0 um from a pin (2 nets and 0.9 um beyond 5.0 um)

The first complete layout then failed ``make check-crosstalk`` twice.
On the delivered parasitics, hold at fast missed the bound by 0.0098 ns
at ``u_delay.u_d1.u_macro/A_DIN[30]``, and with the fill on the late side
by up to 0.04 ns, because the fill delays the capturing clock and route
repair pads hold on wires without fill. The ECO stage now repairs hold
at the bound with the fill (margin 0.01 ns, 393 hold buffers) before its
setup rounds. Setup at that bound then missed by 0.0104 ns from
``u_mbist.u_delay.count[1]`` to D1's ``A_DIN[19]``: the setup rounds had
stopped at +0.04 ns in the ECO's own session, and the last routing took
0.05 ns of that. The rounds now go on to a margin of 0.06 ns (five
stronger drivers). ``make check-crosstalk`` on the final layout, slack in
ns at the bound:

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup, slow
     - hold, fast (func)
     - hold, fast (shift)
   * - delivered, couplings twice late and none early
     - +0.1968
     - +0.0686
     - +0.0561
   * - fill grounded on both sides
     - +0.1282
     - +0.0729
     - +0.0669
   * - fill late, none early
     - +0.0632
     - +0.0540
     - +0.0213

The hold buffers of the route stages are 3,031 (2,638 and 393), against
1,727 in Release 1.2, and the routed cells 111,064. ``make check-em`` passes with the
worst ratio 0.885 on a clock trunk's Metal1 pin wire
(``clknet_1_0__f_clk``), against 0.46 in Release 1.2.

Recorded figures
----------------

They were recorded on the layout before the last change of the ECO stage
(393 hold buffers and five stronger drivers later), so the record check
of the release run compares its figures with these.

::

    figures: synth_cells=89111 die_area_um2=4.7912e+06 core_area_um2=4.694e+06 cell_area_um2=1.9027e+06
      wire_length_um=6.3514e+06 power_mw=104.44 setup_slack_ns=0.21327 hold_slack_ns=0.065076
      timed_endpoints=91958 exceptions=7 excepted_endpoints=46 latency_spread_cycles=0
      bench_mbist_cycles=55300
    N/A   record       19 figures were written to runs/signoff.csv, not compared

Not checked here: DRC, LVS and the rest of the sign-off, which the release
run makes.
