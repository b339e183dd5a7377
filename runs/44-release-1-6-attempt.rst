Run 44: the first Release 1.6 attempt, stopped by the host's memory
===================================================================

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
afdf207, with ``build/`` linked to an empty folder and an empty ``HOME``,
eight threads, from 15:16 UTC. It built the mended RTL to the filled GDS
and its hand-off views, which passed their read-back, and the same layout
as the working build of run 43: DEF ``bf1503f488a4``, routed netlist
``1da383c43c83``, and the GDS equal to it in every record but the dates.

Beside it ran the density rules (run 45) and, from 15:40, the kit's extra
DRC rules on the working build's GDS. About 17 minutes into the sign-off,
with 22 checks passed and none failed, the host ran out of memory and
killed the sign-off's own process::

    PASS  gatesim      24 of 24 items passed, 1020 s
    Killed
    FAIL the sign-off verdict is not SIGNOFF PASS

The run and the extra DRC were stopped by hand at 16:22 and nothing of
them is kept. Nothing in the design caused the failure. The second
attempt ran alone but for the extra DRC, which was started again with the
host's out-of-memory priority set so that it would be stopped first
(runs 46 and 47).
