r83, r84 and r86: make signoff with a GDS free of time stamps, then one revision at a time
=============================================================================================

Run r83 is ``make signoff SIGNOFF_ARGS=--record TOOL_THREADS=4`` in a clean checkout of commit
``d97ffa5``, whose GDS merge writes no header time stamps, then ``make views`` and ``make
views-eco`` in the same checkout. It took 59 minutes to the end of the own checks, and the views
2 minutes more.

Outcome
-------

- Both revisions' final DEFs are byte for byte those of r72, r74 and r82 (sha256 ``0353f3d8``
  for the base, ``1da2e5dd`` for the ECO revision).
- The GDS files carry no time stamps: sha256 ``8180af70`` for the base and ``c4256660`` for the ECO
  revision. The base's final DEF, streamed a second time by the same merge command, gave the same
  bytes. A DEF that repeats now gives a GDS that repeats, so a later run can be compared by its
  GDS hash alone.
- Both revisions give ``SIGNOFF PASS`` with 29 checks passed, and the record that the run wrote
  equals the committed ``runs/signoff.csv``. The figures equal r82's.
- The own checks end as in r72 and r82: ``check-overflow`` fails with the spine at 10,144
  horizontal and 1,303 vertical tracks and six channel halves at 1 to 10, and ``check-clocks``
  fails at ss with the insertion at 3.541 ns against 3.000 ns. Every other own check passes, for
  both revisions. The channel count's worst mouth on the routed layout is gap45 top at 70.5%.
- ``make views`` and ``make views-eco`` pass their checks. clk_core's mean register arrival is 3.19,
  1.76 and 1.18 ns at ss, tt and ff in both revisions.
- The views check of commit ``3e4527e``, which adds the timing models' corner order, was run
  afterwards on this run's views: each of the 121 outputs' clock-to-output falls from ss (3.325
  to 7.494 ns) to tt (1.787 to 3.941) to ff (1.161 to 2.518) in both revisions. On a copy of the
  base views with the ss model in place of the ff model it failed at 121 of 121 outputs.

The base revision's sign-off report::

    PASS  slack        45 of 45 items passed, 871 s
    PASS  lvs          10 of 10 items passed, 1268 s
    PASS  bench        16 of 16 items passed, 1273 s
    PASS  ir           2 of 2 items passed, 1433 s
    PASS  drc          3 of 3 items passed, 1684 s
    PASS  mutants      2 of 2 items passed, 2133 s
    SIGNOFF PASS l1d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_header_cycles=1038 synth_cells=34798 ... setup_slack_ns=0.501 hold_slack_ns=0.11277

and the ECO revision's::

    SIGNOFF PASS l1d_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    figures: ... synth_cells=35231 ... setup_slack_ns=0.50099 hold_slack_ns=0.11269 ... eco_cells_changed=138

The bench's simulation time (``rtl_simulation_s``), with both revisions' sign-off runs side by
side, was 35.0 s for the base and 40.7 s for the ECO revision, which is over the 40 s that the
sign-off command asks for. Its bench check passed in both runs, so the time stays listed as open
for runs under load, as in run record r82.

r84: the two revisions' sign-off one after the other
----------------------------------------------------

Run r84 is the same sequence in a clean checkout of commit ``bb2c9a2``, where ``make signoff`` runs
the ECO revision's sign-off after the base revision's instead of beside it. The layout stages ran
first (11 minutes), then, once a CI run on the same machine had ended, ``make signoff`` (82
minutes to the end of the own checks, against 59 minutes for r83 with the layout included), then
the views (2 minutes).

- Both final DEFs and both GDS files are byte for byte those of r83 (sha256 ``0353f3d8``,
  ``1da2e5dd``, ``8180af70`` and ``c4256660``).
- Both revisions give ``SIGNOFF PASS`` with 29 checks passed and the same figures as r83, and the
  record that the run wrote equals the committed ``runs/signoff.csv``.
- The own checks end as in r83: ``check-overflow`` and ``check-clocks`` (insertion 3.541 ns) fail,
  and every other own check passes, for both revisions.
- The bench's simulation time was 32.8 s for the base and 35.2 s for the ECO revision, and the
  sign-off command's bench check gave no note. In r83, side by side, it was 35.0 s and 40.7 s.
- ``make views`` and ``make views-eco`` pass their checks, the timing models' corner order
  included, at all 121 outputs in both revisions.

r86: release 1.6
----------------

Run r86 is the same sequence in a clean checkout of commit ``bc49f68``, which adds the ECO
revision's unit bench of the slice buffer to ``make eco-unit`` (run record "Unit benches of the
preamble writer and the ECO noise bit"), the interface's text on what a bad symbol carries, and
run record r85. Nothing that the layout reads changed. The layout stages took 12 minutes beside a
CI run, ``make signoff`` 79 minutes after it, and the views 2 minutes.

- Both final DEFs and both GDS files are byte for byte those of r83 and r84 (sha256 ``0353f3d8``,
  ``1da2e5dd``, ``8180af70`` and ``c4256660``).
- Both revisions give ``SIGNOFF PASS`` with 29 checks passed and the same figures, and the record
  that the run wrote equals the committed ``runs/signoff.csv``.
- The own checks end as before: ``check-overflow`` and ``check-clocks`` (insertion 3.541 ns) fail,
  and every other own check passes for both revisions, ``eco-unit`` with both of its benches.
- The bench's simulation time was 32.1 s for the base and 28.2 s for the ECO revision.
- ``make views`` and ``make views-eco`` pass their checks.
- CI (``.ci/run`` in a clean clone of the same commit, with a bare environment) passed 10 of 10
  steps in 15 minutes, ``eco-unit`` now among them.

r92: release 1.7
----------------

Run r92 is the same sequence in a clean checkout of commit ``60c6b87``, which adds the timed gate
simulation (``make sdf``, ``make sdf-sim``, ``make eco-sdf-sim``, run record "Timing-annotated
simulation of the routed netlists"), the bench's input delays compiled only for those runs, and
run records r87 to r91. Nothing that the layout reads changed. The layout stages took 16 minutes
beside a CI run, and ``make signoff`` 106 minutes after it.

- Both final DEFs and both GDS files are byte for byte those of r86 (sha256 ``0353f3d8``,
  ``1da2e5dd``, ``8180af70`` and ``c4256660``).
- Both revisions give ``SIGNOFF PASS`` with 29 checks passed, and the record that the run wrote
  equals the committed ``runs/signoff.csv``.
- The own checks end as before: ``check-overflow`` and ``check-clocks`` (insertion 3.541 ns) fail,
  and every other own check passes for both revisions. The timed gate runs are not part of
  ``make signoff`` and did not run here.
- ``make views`` and ``make views-eco`` pass their checks.
- CI (``.ci/run`` in a clean clone of the same commit, with a bare environment) passed 10 of 10
  steps in 17 minutes.

r93: release 1.7 on a new build machine
---------------------------------------

Run r93 is the same sequence in a clean checkout of commit ``dfe0703`` (release 1.7 and its run
record) on a build machine with Debian 13, whose tools print the versions in ``tools/README.rst``.
Nothing that the layout reads changed since ``60c6b87``. The layout stages took 14 minutes beside
a CI run, and ``make signoff`` 92 minutes after it.

- Both final DEFs and both GDS files are byte for byte those of r86 and r92 (sha256 ``0353f3d8``,
  ``1da2e5dd``, ``8180af70`` and ``c4256660``).
- Both revisions give ``SIGNOFF PASS`` with 29 checks passed, and the record that the run wrote
  equals the committed ``runs/signoff.csv``.
- The own checks end as before: ``check-overflow`` and ``check-clocks`` (insertion 3.541 ns) fail,
  and every other own check passes for both revisions.
- ``make views`` and ``make views-eco`` pass their checks.
- CI (``.ci/run`` in a clean clone of the same commit, with a bare environment and an empty
  ``HOME``) passed 10 of 10 steps in 16 minutes.
