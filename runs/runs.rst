Runs
====

Every run that decided something, newest last. Slack is at the slow
corner with the grade applied; before the clock tree it is measured with
ideal clocks and wires estimated from placement. Hold is judged only once
a tree exists. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - CLUSTERS
     - cells
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
   * - :doc:`1 <01-cluster-count>`
     - c02743e
     - detailed placement
     - 8
     - 152,732 synthesized, 178,058 placed
     - +0.02
     - 0.00
     - 
     - 
     - 
     - 3.25
   * - :doc:`2 <02-first-placement>`
     - 4dd2755
     - detailed placement
     - 3
     - 98,718
     - +0.12
     - 0.00
     - 
     - 
     - 
     - 1.77
   * - :doc:`3 <03-first-signoff>`
     - 98f24e5
     - GDS, whole sign-off
     - 3
     - 105,886
     - +0.29 (flow); sign-off slack passes
     - 0.00
     - sign-off hold passes
     - 6 tracks, none short
     - 0
     - 1.84
   * - :doc:`4 <04-signoff-drc-clean>`
     - f45f4bc
     - GDS, whole sign-off, recorded
     - 3
     - 105,900
     - +0.123 (sign-off)
     - 0.00
     - +0.041 (sign-off, fast)
     - none short of tracks
     - 0 (DRC clean)
     - 1.84
   * - :doc:`5 <05-handoff-views>`
     - 000238b
     - hand-off views and their read-back
     - 3
     - 103,743 (routed, without fill)
     - +0.203 (netlist with SPEF)
     - 0.00
     - +0.057 (netlist with SPEF, fast)
     - 
     - 
     - 1.83
   * - :doc:`6 <06-mutant-survivors>`
     - 4cef899
     - bench, coverage, mutants
     - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`7 <07-reset-tree-signoff-pass>`
     - 000238b, recorded at a4cb419
     - GDS, whole sign-off, SIGNOFF PASS, recorded
     - 3
     - 103,743 (routed, without fill)
     - +0.182 (sign-off)
     - 0.00
     - +0.050 (sign-off, fast)
     - none short of tracks
     - 0 (DRC clean)
     - 1.83
   * - :doc:`8 <08-release>`
     - 3716397
     - fresh clone, ``make signoff`` under ``--release``, SIGNOFF PASS
     - 3
     - 103,743 (routed, without fill)
     - +0.182 (sign-off)
     - 0.00
     - +0.050 (sign-off, fast)
     - none short of tracks
     - 0 (DRC clean)
     - 1.83
   * - :doc:`9 <09-grid-trunks-flow-timing>`
     - 2c6ec0e (layout), b46d58b (sign-off)
     - GDS, whole sign-off (crossings, faults and record failed; the
       first two since mended, ``--only crossings`` passes), extra DRC
       rules
     - 3
     - 105,969 (placed, without fill)
     - +0.283 (sign-off)
     - 0.00
     - +0.075 (sign-off, fast)
     - none short of tracks
     - 0 (DRC clean, extra rules too)
     - 1.84
   * - :doc:`10 <10-record>`
     - 4fbac0f
     - whole sign-off ``--record`` on a clean clone, SIGNOFF PASS
     - 3
     - 105,969 (placed, without fill)
     - +0.283 (sign-off)
     - 0.00
     - +0.075 (sign-off, fast)
     - none short of tracks
     - 0 (DRC clean)
     - 1.84
   * - :doc:`11 <11-timed-netlist-checks>`
     - b625feb, on run 9's layout
     - timed netlist runs: four cases at slow, ``move`` at fast; timing
       checks sorted by reset window
     - 3
     - 102,929 (netlist with the SDF)
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`12 <12-release-1-1>`
     - b625feb
     - fresh clone, ``make signoff`` under ``--release``, SIGNOFF PASS;
       five timed netlist runs
     - 3
     - 105,969 (placed, without fill)
     - +0.283 (sign-off)
     - 0.00
     - +0.075 (sign-off, fast)
     - none short of tracks
     - 0 (DRC clean)
     - 1.84
   * - :doc:`13 <13-fill-em-crosstalk>`
     - 22ff275
     - repair at the crosstalk bound, metal and front-end fill, density,
       electromigration and crosstalk checks; no whole sign-off
     - 3
     - 
     - +0.283 (flow), +0.187 with fill
     - 0.00
     - +0.078 (flow, fast)
     - 
     - TM2.c only (density deck)
     - 
   * - :doc:`14 <14-release-1-2>`
     - 84e5ce6
     - fresh clone, ``make signoff`` under ``--release``, filled GDS,
       SIGNOFF PASS; crosstalk-bound repair stage; five timed netlist runs
     - 3
     - 106,180 (placed, without fill)
     - +0.283 (sign-off), +0.163 at the crosstalk bound with fill
     - 0.00
     - +0.076 (sign-off, fast)
     - none short of tracks
     - 0 (DRC clean)
     - 1.84
   * - :doc:`15 <15-density>`
     - b602736
     - the kit's density rules on the filled GDS
     - 3
     - 
     - 
     - 
     - 
     - 
     - TM2.c only (TopMetal2, the chip's)
     - 
   * - :doc:`16 <16-extra-drc>`
     - 84e5ce6
     - the kit's extra DRC rules on the release 1.2 GDS
     - 3
     - 
     - 
     - 
     - 
     - 
     - 0 (862 rules)
     - 
   * - :doc:`17 <17-memory-self-test-layout>`
     - a05ba4b
     - the memory self-test synthesized and laid out to the filled GDS;
       figures recorded with ``--record``
     - 3
     - 89,111 synthesized, 111,064 routed (without fill)
     - +0.213 (sign-off, recorded)
     - 0.00
     - +0.065 (sign-off, fast, recorded)
     - none short of tracks
     - 0 router violations
     - 1.90
   * - :doc:`18 <18-self-test-release-bars>`
     - 59af19b
     - fresh clone, ``make signoff`` under ``--release``; SIGNOFF FAIL on
       faults, ``reset-sim`` and ``netlist-sim`` failed; no release
     - 3
     - 111,074 (routed, without fill)
     - +0.213 (sign-off)
     - 0.00
     - +0.076 (sign-off, fast)
     - none short of tracks
     - 0 (DRC clean)
     - 1.91
   * - :doc:`19 <19-density>`
     - 748f0fc
     - the kit's density rules on run 18's GDS (Metal5 34.7%) and on the
       GDS with the new fill spaces (every block layer passes)
     - 3
     - 
     - 
     - 
     - 
     - 
     - TM2.c only (TopMetal2, the chip's)
     - 
   * - :doc:`20 <20-release-1-3-attempt>`
     - a8b0aaa
     - fresh clone, ``make signoff`` under ``--release``: SIGNOFF PASS,
       own checks passed but two timed netlist cases (sorting of the
       self-test's start); no release
     - 3
     - 111,263 (routed, without fill and diodes)
     - +0.235 (sign-off)
     - 0.00
     - +0.077 (sign-off, fast)
     - none short of tracks
     - 0 (DRC clean)
     - 1.91
   * - :doc:`21 <21-density>`
     - a8b0aaa
     - the kit's density rules beside run 20 on its GDS: every block
       layer passes
     - 3
     - 
     - 
     - 
     - 
     - 
     - TM2.c only (TopMetal2, the chip's)
     - 
   * - :doc:`22 <22-extra-drc>`
     - a8b0aaa
     - the kit's extra DRC rules on run 20's GDS, alone after it
     - 3
     - 
     - 
     - 
     - 
     - 
     - 0 (862 rules)
     - 
   * - :doc:`23 <23-release-1-3>`
     - ce2d177
     - fresh clone, ``make signoff`` under ``--release``: SIGNOFF PASS
       and every own check, eight timed netlist runs; Release 1.3
     - 3
     - 111,263 (routed, without fill and diodes)
     - +0.235 (sign-off)
     - 0.00
     - +0.077 (sign-off, fast)
     - none short of tracks
     - 0 (DRC clean)
     - 1.91
   * - :doc:`24 <24-density>`
     - ce2d177
     - the kit's density rules beside run 23 on its GDS: every block
       layer passes
     - 3
     - 
     - 
     - 
     - 
     - 
     - TM2.c only (TopMetal2, the chip's)
     - 
   * - :doc:`25 <25-hold-buffers-and-self-test-area>`
     - 446af70
     - analysis of run 23's layout against run 14's: hold buffers by
       endpoint class, self-test area by part; no change
     - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`26 <26-pn511-fault>`
     - 8c34784
     - the echo case on the Release 1.3 RTL fails (no cluster on any of
       the three echoes), the model check fails on the old generator;
       mutant 96 caught by ``MOVE_MIN`` in the echo case
     - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`27 <27-eco-trial>`
     - 8c34784
     - the PN511 ECO on the rebuilt 1.3 layout, and the ``dfe-eco1``
       sign-off in parts with ``--record``: 12 cells added, 12 swept,
       none moved, 41 nets rerouted
     - 3
     - 111,263 (routed, without fill and diodes)
     - +0.235 (sign-off)
     - 0.00
     - +0.077 (sign-off, fast)
     - none short of tracks
     - 0 (router)
     - 1.91
   * - :doc:`28 <28-release-1-4-attempt>`
     - 8c45046
     - fresh clone, ``make signoff`` under ``--release``: base DEF equal to
       run 23's, SIGNOFF PASS at ``dfe-eco1``, ten timed netlist runs
       passed; ``power-mbist`` named the wrong bench run; no release
     - 3
     - 111,263 (routed, without fill and diodes)
     - +0.235 (sign-off)
     - 0.00
     - +0.077 (sign-off, fast)
     - none short of tracks
     - 0 (DRC clean)
     - 1.91
   * - :doc:`29 <29-density>`
     - 8c45046
     - the kit's density rules beside run 28 on its GDS: every block
       layer passes
     - 3
     - 
     - 
     - 
     - 
     - 
     - TM2.c only (TopMetal2, the chip's)
     - 
   * - :doc:`30 <30-extra-drc>`
     - 8c45046
     - the kit's extra DRC rules on run 27's ECO GDS (the records of
       runs 28 and 31)
     - 3
     - 
     - 
     - 
     - 
     - 
     - 0 (862 rules)
     - 
   * - :doc:`31 <31-release-1-4>`
     - 45d7908
     - fresh clone, ``make signoff`` under ``--release``: base DEF equal to
       run 23's, SIGNOFF PASS at ``dfe-eco1`` and every own check on the
       ECO's layout, ten timed netlist runs; Release 1.4
     - 3
     - 111,263 (routed, without fill and diodes)
     - +0.235 (sign-off)
     - 0.00
     - +0.077 (sign-off, fast)
     - none short of tracks
     - 0 (DRC clean)
     - 1.91
   * - :doc:`32 <32-density>`
     - 45d7908
     - the kit's density rules beside run 31 on its GDS: every block
       layer passes
     - 3
     - 
     - 
     - 
     - 
     - 
     - TM2.c only (TopMetal2, the chip's)
     - 
   * - :doc:`33 <33-port-and-register-faults>`
     - 90d062e, 9457744
     - bench: six port and register faults, each test failing on the
       Release 1.4 RTL and passing on the mended RTL; the model's step
       sizes per size and the estimate's noise floor
     - 3, 8, 10
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`34 <34-mended-layout>`
     - 9457744, e5740d9
     - the mended RTL to GDS in the working build, sign-off in parts: the
       die over 4.8 mm2 at 62.5%, then all recorded checks pass at 62.6%
     - 3
     - 111,990 (routed, without fill and diodes)
     - +0.303 (sign-off)
     - 0.00
     - +0.089 (sign-off, fast)
     - none short of tracks
     - 
     - 1.91
   * - :doc:`35 <35-release-1-5-attempt>`
     - 50992f3
     - fresh clone, ``make signoff`` under ``--release``: the layout to
       GDS with run 34's DEF, stopped in the read-back of the hand-off
       views on the hold pessimism of ``s_axil_bready``
     - 3
     - 111,990 (routed, without fill and diodes)
     - +0.303 (flow)
     - 0.00
     - +0.088 (flow, fast)
     - none short of tracks
     - 
     - 1.91
   * - :doc:`36 <36-density>`
     - 50992f3
     - the kit's density rules on run 35's GDS: every block layer
       passes
     - 3
     - 
     - 
     - 
     - 
     - 
     - TM2.c only (TopMetal2, the chip's)
     - 
   * - :doc:`37 <37-release-1-5-second-attempt>`
     - 517ed87
     - fresh clone, ``make signoff`` under ``--release``: SIGNOFF FAIL
       on faults only, because the reset run of the routed netlist found
       six scan outputs unknown; chains ended on window registers
     - 3
     - 111,990 (routed, without fill and diodes)
     - +0.303 (sign-off)
     - 0.00
     - +0.089 (sign-off, fast)
     - none short of tracks
     - 0 (DRC clean)
     - 1.91
   * - :doc:`38 <38-release-1-5>`
     - 313e06a
     - fresh clone, ``make signoff`` under ``--release``: SIGNOFF PASS
       and every own check but the timed netlist run of ``mbist_abort``,
       whose violations were not all sorted; the Release 1.5 candidate
     - 3
     - 110,218 (routed, without fill and diodes)
     - +0.330 (sign-off)
     - 0.00
     - +0.083 (sign-off, fast)
     - none short of tracks
     - 0 (DRC clean)
     - 1.90
   * - :doc:`39 <39-density>`
     - 313e06a
     - the kit's density rules beside run 38 on its GDS: every block
       layer passes
     - 3
     - 
     - 
     - 
     - 
     - 
     - TM2.c only (TopMetal2, the chip's)
     - 
   * - :doc:`40 <40-negative-limits>`
     - ef720ef
     - the timed netlist run of ``mbist_abort`` at slow again on run 38's
       netlist, with negative SDF limits matched as the 0 the simulator
       reports: all 923 violations inside the reset windows
     - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`41 <41-release-1-5>`
     - ef720ef
     - fresh clone, ``make signoff`` under ``--release``: SIGNOFF PASS
       and every own check, the ten timed netlist runs among them;
       Release 1.5, run 38's layout
     - 3
     - 110,218 (routed, without fill and diodes)
     - +0.330 (sign-off)
     - 0.00
     - +0.083 (sign-off, fast)
     - none short of tracks
     - 0 (DRC clean)
     - 1.90
   * - :doc:`42 <42-extra-drc>`
     - 313e06a
     - the kit's extra DRC rules on run 38's GDS, which equals run 41's
       but for its dates: no marker
     - 3
     - 
     - 
     - 
     - 
     - 
     - 0 (862 rules)
     - 
   * - :doc:`43 <43-reset-faults>`
     - 70963e7
     - the tests of P7 and P8 fail on the Release 1.5 RTL and pass on the
       mended RTL; the mended RTL laid out to the filled GDS in the
       working build
     - 3
     - 89,164 synthesized
     - +0.26 (flow, routed)
     - 0.00
     - 
     - 
     - 0 (router)
     - 
   * - :doc:`44 <44-release-1-6-attempt>`
     - afdf207
     - fresh clone, ``make signoff`` under ``--release``: layout and
       hand-off as run 43, sign-off killed by the host's memory after 22
       checks passed
     - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`45 <45-density>`
     - afdf207
     - the kit's density rules on run 43's GDS, which equals the release
       runs' but for its dates
     - 3
     - 
     - 
     - 
     - 
     - 
     - TM2.c only (TopMetal2, the chip's)
     - 
   * - :doc:`46 <46-release-1-6>`
     - afdf207
     - fresh clone, ``make signoff`` under ``--release``: SIGNOFF PASS
       and every own check but the timed run of ``mbist_abort`` at slow,
       whose classifier failed; the Release 1.6 candidate, run 43's layout
     - 3
     - 111,122 (routed, without fill and diodes)
     - +0.255 (sign-off)
     - 0.00
     - +0.085 (sign-off, fast)
     - none short of tracks
     - 0 (DRC clean)
     - 1.91
   * - :doc:`47 <47-extra-drc>`
     - afdf207
     - the kit's extra DRC rules on run 43's GDS, which equals the release
       runs' but for its dates: no marker
     - 3
     - 
     - 
     - 
     - 
     - 
     - 0 (862 rules)
     - 
   * - :doc:`48 <48-unfitted-limits>`
     - 78b3370
     - the timed netlist run of ``mbist_abort`` at slow again on run 46's
       netlist, with limits that fit no SDF limit put to a pin by the
       trace: all 6,680 violations inside the reset windows
     - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`49 <49-release-1-6>`
     - 729562e
     - fresh clone, ``make signoff`` under ``--release``: SIGNOFF PASS
       and every own check, the ten timed netlist runs among them;
       Release 1.6, run 43's layout
     - 3
     - 111,122 (routed, without fill and diodes)
     - +0.255 (sign-off)
     - 0.00
     - +0.085 (sign-off, fast)
     - none short of tracks
     - 0 (DRC clean)
     - 1.91
