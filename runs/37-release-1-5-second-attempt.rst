Run 37: the second attempt at Release 1.5
=========================================

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
517ed87, with ``build/`` linked to an empty folder and an empty ``HOME``,
eight threads, from 04:24 UTC. It rebuilt the layout with run 34's DEF
(``2cd375645696``), the hand-off read-back passed, and the whole sign-off
ran::

    SIGNOFF FAIL dfe (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, levels
    ERROR faults       22 of 23 items passed, 554 s
            error bvalid_without_reset: the command fails without the fault: ERROR: tests/reset/reset_sim_tb.sv:125: unknown control output at falling edge: awready 0 wready 0 arready 0 bvalid 0 rvalid 0 tvalid 0 scan_out 00xxxxxx00 mbist_done 0 mbist_fail 0

Every other check passed, with setup +0.303 ns and hold +0.089 ns and
the record within its bounds. The fault ``bvalid_without_reset`` plants
its fault in the slave and expects ``make reset-sim`` to fail on it, but
``make reset-sim`` already failed without the fault, and so did the own
check of the same name: on the routed netlist ``scan_out[2]`` to
``scan_out[7]`` stayed unknown after reset (1,424 of 26,680 edges).

A chain's last flip-flop drives its ``scan_out`` in functional mode, so
the stitch ends each chain on a flip-flop that a reset clears. It traces
the reset pin back through buffers and inverters to its source, and
stopped after 32 of them. In this layout the repair after global
placement had buffered the tie net of the flip-flops without a reset
through 33 buffers and inverters::

    depth 31 net net942 driver rebuffer942 sg13g2_inv_2
    depth 32 net net373 driver rebuffer373 sg13g2_inv_4
    depth 33 net _073489_ driver _146350_ sg13g2_tiehi

so the stitch took six window registers of the feedback clusters, which
have no reset, for flip-flops with one, and chains 2 to 7 ended on them.
Earlier layouts had shallower trees on that net. Commit 313e06a lets the
search go 1,000 deep and lets a flip-flop whose source it cannot find end
no chain. The fix changes the layout from the scan stitch on, so the
release run (run 38) builds it anew. The own checks that ran after the
failure on this layout passed (the floorplan, routed-design, clock,
feed-point, electromigration, crosstalk, fill and grid checks and
equivalence). Of the timed netlist runs, eight passed, ``mbist_abort`` at
slow failed on 640 violations that the classifier could not assign to a
pin (run 38 describes the same failure), and ``placement`` was stopped
after 4,713 s to free the cores for run 38.
