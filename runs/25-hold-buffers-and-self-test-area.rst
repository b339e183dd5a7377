Run 25: hold buffers and self-test area of release 1.3
======================================================

This run changes nothing. It reads the Release 1.3 layout of run 23 (DEF
SHA-256 ``563f77da475e``): the stage databases from the clock tree to
the route ECO, their extracted parasitics, the synthesized netlist and
the routed netlist. Release 1.2's layout of run 14 (DEF ``967694a26cde``)
is still kept in that run's build folder, so the same scripts were run on
it and every figure below is given for both releases. Four threads.

Hold buffers
------------

The route stages of Release 1.3 added 3,336 hold buffers (2,646 in route
repair and 690 in the route ECO) against 1,727 in Release 1.2, whose ECO
repaired no hold. Counting the clock tree and global route stages too, the
routed block holds 3,596 hold buffers (28,321 um2) against 2,234 (19,704
um2). The increase lies almost entirely on the scan chains. Every hold
buffer was traced forward through further hold buffers and logic to the
pins it serves, and sorted by them: SRAM inputs, ``SCD`` or ``SCE`` of a
scan flip-flop (scan shift), a register of ``u_regs``, a register of
``u_mbist``, and the rest. The stage of a buffer is the first stage
database that holds it.

.. list-table:: Hold buffers by the endpoints they serve (buffers, um2)
   :header-rows: 1

   * - class
     - 1.2 tree and global route
     - 1.2 route repair
     - 1.3 tree and global route
     - 1.3 route repair
     - 1.3 route ECO
     - 1.2 all
     - 1.3 all
   * - SRAM inputs
     - 424
     - 275
     - 230
     - 203
     - 55
     - 699, 8,040
     - 488, 5,307
   * - scan shift
     - 7
     - 1,275
     - 0
     - 2,325
     - 565
     - 1,282, 9,373
     - 2,890, 21,230
   * - register file and AXI4-Lite slave
     - 75
     - 95
     - 30
     - 56
     - 28
     - 170, 1,680
     - 114, 1,029
   * - self-test registers
     - 0
     - 0
     - 0
     - 1
     - 2
     - 0
     - 3, 22
   * - datapath and ports
     - 1
     - 82
     - 0
     - 61
     - 40
     - 83, 612
     - 101, 733
   * - all
     - 507
     - 1,727
     - 260
     - 2,646
     - 690
     - 2,234, 19,704
     - 3,596, 28,321

A buffer that reaches endpoints of more than one class (22 in 1.3, 33 in
1.2) is counted in the first class of the table. Hold at the crosstalk
bound with the fill is not a class of its own: it is the route ECO column,
spread over the other classes.

Scan shift paths took 1,608 more buffers and 11,857 um2 more, and the
SRAM inputs 211 fewer. To see why, hold slack was timed before each route
stage as that stage reads it: route repair at the crosstalk bound on the
wires without fill, the ECO with the fill grounded on the late side. These
timings reproduce the stage logs. Before route repair the worst is
-0.0589 ns at ``u_estimator.u_e0.u_macro/A_DIN[39]`` with 258 endpoints
under the margin, where the log counts 257 (1.2: -0.0788 ns and 184).
Before the ECO it is +0.0125 ns at ``u_delay.u_d1.u_macro/A_DIN[28]``.

.. list-table:: Endpoints before each stage: under its margin, under 0.1 ns, and reached by its buffers
   :header-rows: 1

   * - class
     - 1.2 route repair (margin 0.055 ns)
     - 1.3 route repair (margin 0.055 ns)
     - 1.3 route ECO (margin 0.01 ns)
   * - SRAM inputs
     - 129, 255, 260
     - 170, 292, 631
     - 0, 140, 247
   * - scan shift
     - 20, 512, 1,080
     - 66, 1,202, 1,707
     - 0, 1,233, 563
   * - register file and AXI4-Lite slave
     - 28, 62, 80
     - 19, 53, 42
     - 0, 77, 50
   * - self-test registers
     - 0, 0, 0
     - 0, 0, 24
     - 0, 2, 2
   * - datapath and ports
     - 7, 46, 138
     - 3, 26, 96
     - 0, 61, 57
   * - all
     - 184, 875, 1,558
     - 258, 1,573, 2,500
     - 0, 1,513, 919

Two things set the count. First, route repair pads far beyond its
margin. It put buffers on 1,201 of the 1,202 scan hops under 0.1 ns and
on 506 above (1.2: 508 of 512, and 572), and left no hop under 0.0995 ns
(1.2: 0.1017 ns), while only 66 hops (1.2: 20) were under the 0.055 ns
margin. The ECO's log says that the repair pads endpoints which meet the
margin narrowly, as an allowance for coupling and variation. The route
repair log does not say so, but the slacks before and after show the
same. Second, far more scan hops sit under 0.1 ns in 1.3, 1,202 against
512. The worst slack of each class after route repair, at the bound
without fill (``hold_buffers.py`` on Release 1.3)::

    class | worst hold slack after route repair (ns) | endpoints under 0.1 ns
    SRAM inputs | 0.0431 | 63
    scan shift | 0.0995 | 1
    register file | 0.0710 | 33
    self-test | 0.1316 | 0
    datapath and ports | 0.1022 | 0

The ECO's hold repair, new in 1.3, found no endpoint under its 0.01 ns
margin and still added 690 buffers (5,008 um2), 565 of them on scan hops,
all of them padding.

A scan hop runs from a flip-flop's ``Q`` straight to the next one's
``SCD``, so its hold slack is the clock skew between the two and the
derate on their clock paths below the point where they part. The ``SCD``
hold check of the kit's scan flip-flop has no condition, so the
functional constraints time it too, although the hop only matters in
shift. The hop tables group the hops by where their flip-flops meet in
the tree:

::

    Release 1.3 (run 23)
    flip-flops of the hop | hops | under 0.1 ns before route repair | hold buffers | their area (um2)
    same leaf   | 7037 | 0    | 0    | 0.0
    same parent | 2426 | 0    | 0    | 0.0
    apart       | 6751 | 1199 | 2881 | 21165.0

    Release 1.2 (run 14)
    same leaf   | 6773 | 0    | 0    | 0.0
    same parent | 2260 | 0    | 4    | 61.7
    apart       | 6854 | 506  | 1275 | 9307.9

Every scan hold buffer of 1.3 sits on a hop whose flip-flops hang from
different branches of the tree. The 9,463 hops within one leaf or under
one parent buffer needed none, and in 1.2 such hops took four. The number
of hops between branches barely moved (6,751 against 6,854), but the skew
across them grew. At fast, 951 hops have their capture clock 0.02 ns or
more after the launch clock (early arrivals, before route repair),
against 545 in 1.2, and even at equal skew more hops fall under 0.1 ns. The chains are stitched before the tree
in both releases, with the same order rule (only the chain's last
flip-flop changed), and the tree settings are the same. The tree was
rebuilt for the new netlist and outline, and the cause inside it was not
separated further.

The SRAM inputs behind the self-test's multiplexers are not the cause.
Their hold buffers fell from 699 to 488. Of the 488, 425 sit between a
multiplexer and its pins (341 on ``A_DIN``), so they pad the functional
and the test paths alike, 53 pad pins that only the test drives
(``B_DIN``, ``A_BM``, ``B_BM``, and test-only address and enable legs),
and 10 pad a functional leg ahead of the multiplexer. Only three buffers
serve self-test registers.

For a later base release, each backed by the counts above:

- Order the scan chains by the clock tree, by stitching after the tree or
  reordering each chain by leaf. The 2,881 buffers on hops between
  branches (21,165 um2, three quarters of all hold-buffer area) would
  mostly go. A chain must still pass from leaf to leaf, but it can mostly
  do so under one parent, and hops within a leaf never needed a buffer
  while hops under one parent took four in the two releases.
- Choose the route repair's hold target on purpose. It repairs to about
  0.1 ns at the bound, not to its 0.055 ns margin, and 1,573 endpoints
  were under 0.1 ns against 258 under the margin. Either the margin is
  set to the wanted target or the repair is kept to it.
- Run the ECO's hold repair at the bound with the fill only when an
  endpoint misses its margin. On this layout none did, and the step added
  690 buffers. It was added after misses of up to 0.04 ns on run 17's
  layout, so it should stay as a conditional step. The delivered layout
  meets hold at that bound by +0.0531 ns (functional), with 690 scan hops
  still under 0.1 ns.
- Leave the multiplexers where they are as far as hold goes: the SRAM
  inputs took fewer buffers than in 1.2.

Self-test area
--------------

The 0.051 mm2 of run 17 is the floorplan's count: synthesized cells, with
every flip-flop counted as its scan twin and LEF areas. It is 1,719,360
um2 for Release 1.3 against 1,668,058 um2 for 1.2, and both figures are
reproduced exactly from the two synthesized netlists. Flip-flops keep
their RTL names after synthesis, but logic cells do not, so each logic
cell was sorted by the cone it sits in: the registers, SRAM pins and ports
it reaches, and those that reach it. Logic that feeds only one part's
flip-flops belongs to that part. Logic that only self-test registers
drive and that ends at SRAM pins is the test drive (the sequencers'
outputs and the wrappers' background and mask expansion). Logic where
self-test and functional startpoints meet ahead of SRAM pins is the
multiplexers. Logic that self-test registers drive into the register file
is its self-test decode and readback, and logic that carries ``busy``
into the datapath is the datapath's hold. The same sorting on Release 1.2
gives the functional logic at the SRAM pins and in the register file, so
the part that 1.3 adds there is the difference.

.. list-table:: Self-test area in the synthesized netlist, floorplan's count (um2)
   :header-rows: 1

   * - part
     - cells
     - area
     - of it storage cells
     - Release 1.2
     - added
   * - three March sequencers
     - 529
     - 14,707.5
     - 183, 11,621.2
     - 
     - 14,707.5
   * - ten collars
     - 1,306
     - 20,575.3
     - 118, 7,493.5
     - 
     - 20,575.3
   * - start, busy, flags, first-failure record and logic shared by the
       parts
     - 225
     - 3,490.9
     - 26, 1,651.1
     - 
     - 3,490.9
   * - test drive to the SRAM pins
     - 564
     - 4,962.4
     - 
     - 
     - 
   * - wrapper multiplexers
     - 837
     - 6,980.0
     - 
     - 
     - 
   * - functional logic at the SRAM pins
     - 639
     - 5,454.1
     - 
     - 6,167.1
     - 
   * - SRAM pins together
     - 2,040
     - 17,396.5
     - 
     - 6,167.1
     - 11,229.4
   * - register file, self-test decode and readback
     - 226
     - 2,295.2
     - 
     - 
     - 
   * - register file and slave, functional
     - 1,510
     - 29,335.2
     - 299, 18,987.7
     - 30,128.1
     - 
   * - register file together
     - 1,736
     - 31,630.4
     - 
     - 30,128.1
     - 1,502.3
   * - datapath hold
     - 89
     - 930.8
     - 
     - 
     - 
   * - rest of the block
     - 83,186
     - 1,630,628.5
     - 15,670, 992,885.0
     - 1,631,762.5
     - 
   * - datapath together
     - 83,275
     - 1,631,559.3
     - 
     - 1,631,762.5
     - -203.2
   * - all
     - 89,111
     - 1,719,359.9
     - 16,296, 1,032,638.5
     - 1,668,057.8
     - 51,302.1

So the 0.051 mm2 is 0.0388 mm2 in the self-test's own parts (collars
0.0206, sequencers 0.0147, control 0.0035), 0.0112 mm2 at the SRAM pins
and 0.0015 mm2 in the register file. The datapath outside its hold moved
by -0.0011 mm2 and with it by -0.0002 mm2, which is about what synthesis
varies. The register file gains no registers: the results at ``0x200`` to
``0x264`` are the collars' flags and addresses and the first-failure
record in ``u_mbist``. The scan flip-flops are counted in: the self-test's
327 flip-flops take 20,765.8 um2 as scan flip-flops, 4,746.5 um2 more
than as plain ones. Each sequencer's two-stage compare pipeline holds 34
to 36 of them (``stage`` in the flip-flops' names), 106 in all (6,731
um2). Synthesis shares the test drive and part of the multiplexers
between wrappers: every test-drive cell and 544 of the 837 multiplexer
cells reach two or more macros, so no figure is given per wrapper.

Hold buffers come later and are not in the 0.051 mm2. In the routed
netlist the same sorting puts 481 of them (5,240 um2) on self-test paths:
425 (4,739 um2) after the multiplexers, which serve the functional path
too, 53 (479 um2) in the test drive and 3 (22 um2) at sequencer
registers. In the routed block against Release 1.2's, the self-test's
own parts are 45,601 um2, the SRAM pins take 8,190 um2 more (34,895 to
43,085 um2, with 2,442 um2 fewer hold buffers there), the register file
3,288 um2 more, the scan chains 10,010 um2 more and the datapath 3,295 um2
less, 63,794 um2 in all (1,841,932 to 1,905,726 um2, the sign-off's cell
area). The routed datapath hold holds the reset trees below its gate,
which 1.2 had too, so it is counted with the datapath here.

If a later base release must come nearer the 0.03 mm2 budget, the collars
(20,575 um2, 13,082 um2 of it logic that compares 364 bits) and the
compare pipelines (6,731 um2) are the largest parts. Otherwise the plan's
budget would be restated from these figures. Neither change was tried
here.

How the figures were made
-------------------------

From the top of the repository, with ``SDC_FILE``, ``PDK_ROOT``,
``FLOW_HOME`` and ``THREADS=4`` as the Makefile exports them, and for
Release 1.2 its own functional constraints from 84e5ce6 (the flow's
timing setup is the same at both commits)::

    STAGE_INPUT=build/dfe/9_route_eco.odb STAGE_OUTPUT=holds_9_route_eco.txt $(LAYOUT) scripts/analysis/hold_instances.tcl
    STAGE_INPUT=build/dfe/9_detail_route.odb SPEF_STEM=build/dfe/9_detail_route BOUND=1 SLACK_MAX=0.4 \
      STAGE_OUTPUT=before_repair.txt $(LAYOUT) scripts/analysis/hold_slack.tcl
    STAGE_INPUT=build/dfe/9_route_repair.odb SPEF_STEM=build/dfe/9_route_eco SPEF_LATE=build/dfe/9_route_eco_fill \
      BOUND=1 SLACK_MAX=0.4 STAGE_OUTPUT=before_eco.txt $(LAYOUT) scripts/analysis/hold_slack.tcl
    STAGE_INPUT=build/dfe/9_detail_route.odb SPEF_STEM=build/dfe/9_detail_route STAGE_OUTPUT=arrivals.txt \
      $(LAYOUT) scripts/analysis/clock_arrival.tcl
    STAGE_INPUT=build/dfe/9_route_repair.odb SPEF_STEM=build/dfe/9_route_repair BOUND=1 SLACK_MAX=0.4 \
      STAGE_OUTPUT=after_repair.txt $(LAYOUT) scripts/analysis/hold_slack.tcl
    STAGE_INPUT=build/dfe/final.odb SPEF_STEM=build/dfe/spef/final SPEF_LATE=build/dfe/spef/final_fill BOUND=1 \
      SLACK_MAX=0.4 STAGE_OUTPUT=delivered.txt $(LAYOUT) scripts/analysis/hold_slack.tcl
    python3 scripts/analysis/hold_buffers.py build/dfe/final.v holds_ --slack 9_route_repair before_repair.txt \
      --slack 9_route_eco before_eco.txt --after 9_route_repair after_repair.txt --after 9_route_eco delivered.txt
    python3 scripts/analysis/scan_hops.py build/dfe/final.v before_repair.txt arrivals.txt
    python3 scripts/analysis/mbist_area.py build/dfe/synth.v
    python3 scripts/analysis/mbist_area.py build/dfe/final.v

``scripts/analysis/hold_instances.tcl`` ran on each stage database from the clock tree to
the ECO, and ``hold_buffers.py`` reads the lists by their stem. ``hold_slack.tcl`` reads the parasitics at the crosstalk bound as the
repair stages do (early arrivals without coupling, late ones with every
coupling twice, late from the fill extraction for the ECO and the
delivered layout) and writes each endpoint under ``SLACK_MAX`` with its
worst slack over both modes. The slacks given after the ECO are those of
the delivered layout, after the trunk and fill stages. Areas are the
LEF's, which the floorplan and the sign-off's cell area use. The Liberty
gives other areas for ``sg13g2_a22oi_1`` and ``sg13g2_sdfrbpq_2``, and
with its areas the synthesized difference is 51,439 um2. Each session took
about 10 s and each script under 10 s.

Not checked
-----------

No change was tried. The gains named for a scan order by the tree, a
repair kept to its margin and a conditional ECO hold step are read from
the counts, not from a layout run. The padding of route repair is seen in
its slacks before and after, and its log does not report it. Why the skew
between branches grew in 1.3 was not traced into the tree. Only the
functional constraints were timed, as the repairs time them, and shift
mode was not. Whether the tree stage's SRAM buffers could go was not tried.
The cone sorting is structural, so logic that synthesis merged across the
multiplexer lands where its cone says, and the split of the SRAM-pin
logic between sequencer outputs and wrappers is not given.
