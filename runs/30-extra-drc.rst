Run 30: the kit's extra DRC rules on the Release 1.4 layout
============================================================

``make ECO=1 extra-drc`` in the working build, on the ECO's filled GDS of
run 27, from 11:47 to 12:54 UTC, beside the timed ``echo`` runs of run 27
and, from 12:13, the rebuild of run 28, whose sign-off command started at
12:57, after it had ended. The target writes the ECO's configuration with
``extra_rules = true`` beside the build and runs ``signoff run --only
drc`` on it::

    PASS  drc          3 of 3 items passed, 4207 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
              RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
            note: density was not checked

The GDS held to the database, and the deck ran 862 rules, main and extra,
with no marker.

It ran ahead of the release rather than after it, so that it ended
within the session. The GDS of both release attempts (runs 28 and 31) is
the same layout: their ECO DEF equals run 27's byte for byte
(``13be2ce4859a``), and a record-by-record comparison of the three GDS
files that leaves out the dates of the library and cell records gives
the same SHA-256 (``c96ed6b99682``) over the same 17,725,641 records.
