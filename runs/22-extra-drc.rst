Run 22: the kit's extra DRC rules on the Release 1.3 layout
============================================================

``make extra-drc`` in the clone of run 20 (commit a8b0aaa), alone, from
05:55 to 06:54 UTC, after that run's ``make signoff`` and its
``power-mbist`` and ``equivalence`` runs had ended and before run 23
started. It read the filled GDS of run 20 (SHA-256 ``2bca85fb7546``, the
same before the run). The target writes the sign-off's configuration
with ``extra_rules = true`` beside the build and runs ``signoff run
--only drc`` on it::

    PASS  drc          3 of 3 items passed, 3539 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
              RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL dfe.extra (not signed off): 1 passed; not run: ...

The GDS held to the database, and the deck ran 862 rules, main and
extra, with no marker, on the layout with the self-test and its fill.

Run 23, the release, is the same layout: commit ce2d177 changes only the
sorting of the timed netlist runs' timing-check violations, and its DEF
and GDS are compared with run 20's in run 23's record.
