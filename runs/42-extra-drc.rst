Run 42: the kit's extra DRC rules on the Release 1.5 layout
===========================================================

``make extra-drc`` in the clone of run 38 (commit 313e06a), on its filled
GDS, from 09:30 to 10:52 UTC, beside the release run (run 41), whose GDS
step, sign-off and timed netlist runs overlapped it. The target writes
the configuration with ``extra_rules = true`` beside the build and runs
``signoff run --only drc`` on it::

    PASS  drc          3 of 3 items passed, 4917 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
              RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
            note: density was not checked

The GDS held to the database, and the deck ran 862 rules, main and extra,
with no marker.

It ran on the candidate's GDS so that it ended within the session. The
release run rebuilt the same layout: its DEF and routed netlist equal run
38's byte for byte (DEF ``b2427d36ed5d``, netlist ``5d92228478d0``), and a
record-by-record comparison of the two GDS files that leaves out the
dates of the library and cell records gives the same SHA-256
(``b480218ea391``) over the same 17,732,442 records. The density rules of
run 39 ran on that GDS too.
