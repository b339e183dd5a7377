Run 26: the PN511 fault, shown on the Release 1.3 RTL
=====================================================

The estimator of Releases 1.0 to 1.3 correlates with the standard's PN511
reversed in time (``doc/specification.rst``, Erratum: the PN511 of
Releases 1.0 to 1.3). No test saw it, because the RTL, the model, the case
generator and the model check took the sequence from one definition. This
run records the two checks that now see it, each once on the old
generator. Both ran on commit 8c34784, in the patched copy that ``make
ECO=1`` writes to ``build/dfe_eco1/src``, the echo case once as that
commit's patch writes it and once as the next commit's (with
``MOVE_MIN``, below).

The model check
---------------

``model/check_model.py`` of the patched copy compares the model's first 32
values with the standard's, typed in with the citation. With the model's
generator put back to the old one (``tests/faults/pn511_old_model.py``,
after which ``model/dfe_model.py`` equals Release 1.3's), it fails::

    FAIL PN511 begins with the standard's 32 values
    FAIL PN511 matches the shift register of the specification
    2 check(s) failed

The sign-off's faults check plants the same change as
``pn511_old_generator`` of ``signoff/dfe_eco1.toml`` and needs that first
line.

The echo case on the Release 1.3 RTL
------------------------------------

The ``echo`` case carries the standard's sequence in its field syncs, with
a pre-echo at lag -700 and post-echoes at 2,600 and 2,630. The bench was
built by the sign-off from the committed ``rtl/`` (Release 1.3) with the
patched bench and the regenerated cases, through a copy of the ECO's
design description whose RTL files point at ``rtl/`` and whose only run is
``+case=echo`` (``signoff run ... --only bench``; the copy was written
beside the build and is not kept). With the case of commit 8c34784::

    offsets: feedback 0 at 2439, feedback 1 at 3545, feedback 2 at 176, pre-echo 0 at -48, pre-echo 1 at -32
    echo lag -700: no cluster
    echo lag 2600: no cluster
    echo lag 2630: no cluster
    FIGURE echo_lags_matched 0
    BENCH FAIL: cycle 384742: 0 of 3 echo lags lie under a cluster

The placement moved clusters to lags where the old sequence's correlation
happens to peak, and to none of the echoes. These offsets are the ones
that the model predicts when its estimate uses the old generator. With
the next commit's case, which writes ``MOVE_MIN`` = 452 first, no
estimate of the 1.3 RTL reaches it and no cluster moves::

    offsets: feedback 0 at 48, feedback 1 at 112, feedback 2 at 176, pre-echo 0 at -48, pre-echo 1 at -32
    echo lag -700: no cluster
    echo lag 2600: no cluster
    echo lag 2630: no cluster
    FIGURE echo_lags_matched 0
    BENCH FAIL: cycle 384742: 0 of 3 echo lags lie under a cluster

On the patched RTL both forms of the case pass, the second chained after
``placement`` as the sign-off's bench runs it::

    offsets: feedback 0 at 2592, feedback 1 at 112, feedback 2 at 176, pre-echo 0 at -48, pre-echo 1 at -704
    echo lag -700: pre-echo cluster 1 from lag -704
    echo lag 2600: feedback cluster 0 from lag 2592
    echo lag 2630: feedback cluster 0 from lag 2592
    FIGURE echo_lags_matched 3
    BENCH PASS

In the sign-off of the ECO, ``pn511_old_generator_in_rtl`` puts the old
generator back into the patched copy's RTL and the bench must fail. It
fails first in ``move``, whose regenerated case also carries the
standard's sequence (run 27).

A better test for one mutant
----------------------------

The mutants check on the patched copy (run 27) first left mutant 96
alive, which cuts the load enable of one of the six slots of the
estimator's capture buffer, so that one captured sample in six is stale.
The estimate then reads 20 to 25% low at the same lags and the placement
still picks the same echoes. In Release 1.3 the old cases caught it. The
``echo`` case now writes ``MOVE_MIN`` just below the weaker of the two
echoes that it must find, as the model computes them (529 at lag 2,600
in the first estimate and 453 at -700 in the second, so 452). The
patched RTL still moves onto all three lags, and the slot-4 mutant,
written by hand into a copy of the RTL, fails with ``FIGURE
echo_lags_matched 0``, alone and chained after ``placement`` as the
sign-off runs it. The case stays 384,671 cycles long.
