Run 47: the kit's extra DRC rules on the Release 1.6 layout
===========================================================

``make extra-drc`` in the working build on the filled GDS of run 43, from
16:22 to 17:36 UTC, beside the release run (run 46), whose layout,
hand-off and sign-off overlapped it. It ran with the host's
out-of-memory priority raised to the highest, so that the host would stop
it and not the release run if memory ran short; it did not. The first
start, at 15:40, was stopped with run 44. The target writes the
configuration with ``extra_rules = true`` beside the build and runs
``signoff run --only drc`` on it::

    PASS  drc          3 of 3 items passed, 4385 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
              RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
            note: density was not checked

The deck ran 862 rules, main and extra, in nine result databases, with no
marker in any. The release runs rebuilt the same layout: their DEF and
routed netlist equal run 43's byte for byte (DEF ``bf1503f488a4``,
netlist ``1da383c43c83``), and the GDS files are equal record for record
when the dates of the library and cell records are left out (SHA-256
``6dbf96d4eee3`` over 17,741,682 records).
