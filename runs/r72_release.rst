r70 to r74: release 1.3
=======================

Run r70 rebuilt release 1.2 (commit ``d930e73``) with ``make signoff`` from a clean checkout on a
freshly started machine. Every figure equals run r66's: synthesis, layout and both sign-off runs
repeat exactly with the pinned thread counts.

Release 1.3 (commit ``5d99945``) changes no RTL of the base revision and no layout step. It adds

- the unit benches of the preamble writer and of the ECO revision's STATUS.NOISE (run record
  "Unit benches of the preamble writer and the ECO noise bit"),
- the bench on each revision's routed netlist with unit flop delays, ``make gate-sim`` and
  ``make eco-gate-sim`` (run record "Noise probe"), which join the project's own checks,
- VERSION 0x02 in the ECO revision, so that software can tell whether STATUS.NOISE exists,
- ``make views-eco``, which builds the ECO revision's views from the ECO layout without running
  the base layout stages again.

Run r72 is ``make signoff SIGNOFF_ARGS=--record`` on commit ``5d99945`` in a clean checkout::

    SIGNOFF PASS l1d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS l1d_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    FAIL  clk_core insertion 3.541 ns over the budget of 3.000 ns
    global-route overflow in ch12 bottom: 2 horizontal, 1 vertical; ch12 top: 0 horizontal, 1 vertical;
    ch34 bottom: 2 horizontal, 0 vertical; ch34 top: 1 horizontal, 0 vertical; gap45 bottom: 2 horizontal,
    8 vertical; gap45 top: 3 horizontal, 0 vertical; spine: 10144 horizontal, 1303 vertical

The base revision's layout and figures are those of r66. Every other own check passes, for both
revisions, the new ones included (``pw-bench``, ``gate-sim``, ``eco-unit``, ``eco-gate-sim``, 12
of 12 bench runs on each routed netlist).

ECO revision
------------

The version constant sits in the register bank's read multiplexer, so the patch now also copies
the cones behind read data bits 0 and 1.

.. list-table::
   :header-rows: 1

   * - figure
     - r66
     - r72
   * - cells added, removed, moved, resized
     - 93, 23, 1, 4
     - 133, 59, 5, 6
   * - added or moved (limit 200)
     - 94
     - 138
   * - synthesized cells
     - 35,113
     - 35,231
   * - worst setup, worst hold (ns)
     - +0.501, +0.113
     - +0.501, +0.113
   * - equivalence, scan flush
     - proved, passes
     - proved, passes

In r72 the ECO revision's setup slack is +0.501, +4.285 and +4.812 ns in func and +1.423, +4.358
and +5.365 ns in shift at ss, tt and ff, and its hold slack +0.510, +0.229 and +0.113 ns. The ECO
netlist was proved equal to the patched RTL with scan_en held at 0, and the flush passes through
the restitched chains.

Hand-off views
--------------

``make views`` and then ``make views-eco`` ran in the same checkout after r72. Both checks pass,
and the ECO call ran no base layout stage. The models' mean register arrival is the same in both
revisions: clk_core 3.19, 1.76 and 1.18 ns at ss, tt and ff, clk_ring 1.82, 1.02 and 0.68 ns. Each
mode's written constraints read back with the slack of the project's own (func +0.321 ns setup,
shift +1.405 ns in the base and +1.396 ns in the ECO revision, at ss on the model's extraction).

Record
------

The ECO checks that joined ``make signoff`` refresh the patched copy of the project, which held
the ECO revision's record, so r72 left only the base revision's rows in ``runs/signoff.csv``.
``make signoff`` now takes the ECO rows over before those checks run (commit ``06d675b``). The ECO
rows in ``runs/signoff.csv`` come from run r73, a second sign-off run of the ECO revision alone
(``make eco-signoff SIGNOFF_ARGS=--record``) on the layouts of r72.

Run r74 is ``make signoff SIGNOFF_ARGS=--record`` on commit ``8c91649`` in a clean checkout. Both
revisions give ``SIGNOFF PASS`` with 29 checks each, the own checks end as in r72, and the
record that it wrote, the ECO rows taken over by the new step, equals the committed
``runs/signoff.csv``.
