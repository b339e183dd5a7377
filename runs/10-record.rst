Run 10: the figures of run 9's layout recorded
==============================================

One whole ``signoff run signoff/dfe.toml --record`` on a clean clone of
commit 4fbac0f, with ``build/`` linked to the folder in which ``make ci``
had just rebuilt the block from that clone (the same layout as run 9, DEF
``45e6e729893b``), an empty ``HOME``, eight threads, 27 minutes. The clone
has no lock folder beside it, so the lock check was not applicable there.
The figures are in ``runs/signoff.csv``.

::

    PASS  crossings    10 of 10 items passed
    PASS  slack        36 of 36 items passed
    PASS  faults       16 of 16 items passed
    N/A   record       16 figures were written to runs/signoff.csv
    figures: ... power_mw=102.29 period_ns=8 setup_slack_ns=0.28253
      hold_slack_ns=0.07465 timed_endpoints=88652 exceptions=7
      excepted_endpoints=46 ...
    SIGNOFF PASS dfe: 29 passed; not applicable: lock, frozen, rebuilt,
      levels, record

Every check that failed in run 9 passes here: the shift-mode synchronizer
entries, the retargeted trunk fault, and the netlist fault, whose clean run
now comes from the committed timed netlist runs. The recorded figures
change from run 7's where run 9 changed the design: 88,652 timed
endpoints (``scan_en`` is timed in shift mode), 46 endpoints under an
exception, setup +0.283 ns and hold +0.075 ns.

Not run here: the project's own checks beyond those of ``make ci``
(timed netlist runs, scan and reset runs on this netlist), the lock
comparison, and a release run.
