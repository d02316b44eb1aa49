r82: make signoff after the fifth overflow attempt
==================================================

Run r82 is ``make signoff SIGNOFF_ARGS=--record TOOL_THREADS=4`` in a clean checkout of commit
``ca9e955``, which adds the placement's tiling code with no unit named (run record r75), then
``make views`` and ``make views-eco`` in the same checkout. It took 67 minutes to the end of the
own checks, and the views 3 minutes more.

Outcome
-------

- Both revisions' final DEFs are byte for byte those of r72 and r74 (sha256 ``0353f3d8`` for the
  base, ``1da2e5dd`` for the ECO revision). The GDS files differ from r74's only in the time
  stamps of their library and structure headers: with those zeroed, each revision's GDS equals
  r74's byte for byte (read with a short script that is not part of the project).
- The sign-off command's figures and verdicts equal r74's, and the record that it wrote equals the
  committed ``runs/signoff.csv``.
- The own checks end as in r72: ``check-overflow`` fails with the spine at 10,144 horizontal and
  1,303 vertical tracks and six channel halves at 1 to 10, and ``check-clocks`` fails at ss with the
  insertion at 3.541 ns against 3.000 ns. Every other own check passes, for both revisions.
- ``make views`` and ``make views-eco`` pass their checks. clk_core's mean register arrival is 3.19,
  1.76 and 1.18 ns at ss, tt and ff in both revisions, as in r72.

The base revision's sign-off report::

    PASS  slack        45 of 45 items passed, 375 s
    PASS  routing      6 of 6 items passed, 741 s
    PASS  bench        16 of 16 items passed, 763 s
    PASS  lvs          10 of 10 items passed, 970 s
    PASS  ir           2 of 2 items passed, 1156 s
    PASS  drc          3 of 3 items passed, 2119 s
    SIGNOFF PASS l1d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_header_cycles=1038 synth_cells=34798 ... setup_slack_ns=0.501 hold_slack_ns=0.11277

and the ECO revision's::

    SIGNOFF PASS l1d_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    figures: ... synth_cells=35231 ... setup_slack_ns=0.50099 hold_slack_ns=0.112686 ... eco_cells_changed=138

Bench time
----------

The sign-off command's bench check reads the simulation time of all twelve runs together
(``rtl_simulation_s`` in its report), with the two revisions' sign-off runs side by side:

.. list-table::
   :header-rows: 1

   * - run
     - base
     - ECO revision
   * - r74
     - 36.1 s
     - 43.8 s
   * - r82
     - 29.8 s
     - 35.5 s

The same bench took 31.6 s and 33.2 s on an idle machine (run record r67). The figure under load
moves with what runs beside it, so the 40 s stays listed as open for runs under load.
