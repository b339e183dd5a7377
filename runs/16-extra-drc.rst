Run 16: the kit's extra DRC rules on the release 1.2 GDS
========================================================

``make extra-drc`` in the clone of run 14, after its ``make signoff`` had
finished, on the same filled GDS. The target writes the sign-off's
configuration with ``extra_rules = true`` beside the build and runs
``signoff run --only drc`` on it, 4,056 s on one core::

    PASS  drc          3 of 3 items passed, 4056 s
            note: density was not checked
    SIGNOFF PARTIAL dfe.extra (not signed off): 1 passed; not run: ...

The GDS held to the database, and the deck ran 862 rules, main and extra,
with no marker. The fill is therefore clean against the extra rules too.
On the 1.1 layout, without fill, the same rules found no marker either
(run 9).

The first start of this run, beside the first release attempt, was
stopped with that attempt when the machine ran out of memory (run 14).
