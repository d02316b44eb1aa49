r67: bench time
===============

The sign-off command asks that all bench runs together take under 40 s in its simulator. Inside
``make signoff`` the base revision's runs read 36 to 42 s and the ECO revision's 44 s (r52, r64),
while two sign-off runs, synthesis and layout jobs share the machine.

r67 ran the sign-off command's bench check alone (``--only bench``, then ``--only
bench,coverage,mutants``) on commit ``5b2ac2e``, with the bench unchanged:

.. list-table::
   :header-rows: 1

   * - revision
     - runs
     - simulation time, idle machine
     - with coverage beside it
   * - base
     - 12 of 12 pass
     - 31.6 s
     - 32.0 s
   * - ECO
     - 12 of 12 pass
     - 33.2 s
     - not run

Coverage stayed at 97.0% of lines and 94.5% of branches and the mutant score at 93.3% (95% in
control). One run took 2.8 to 4.95 s depending on what ran beside it, so the load alone explains
the 36 to 44 s.

A profile of the workload run (the simulator's own per-function profile and an instruction count
of its first 60,000 cycles) put about 34,000 instructions into each core cycle, 57% in the design's
logic, 18% in its temporaries, 17% in the triggers of its 60-odd gated clocks, about 10% in the
simulator's runtime, 5.3% in the SRAM model and 1.3% in the bench's own code. Every run is set by
its stimulus, which sends a cell in about 97% of the cycles at the interface's nine-cycle pace, so
there are no idle waits to cut. The bench was left as it is. The 40 s holds on an idle machine
with 7 s to spare, and it is listed as open for runs under load.
