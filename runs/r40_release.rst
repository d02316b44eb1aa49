r40 to r42: make signoff from a clean checkout
==============================================

Each of these runs is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone: synthesis, the
layout to the routed repair and the GDS, the ECO patched into the routed base, the sign-off command
on both revisions side by side, then the project's own checks. The base layout is the same in all
three (its ``final.def`` is identical in r40 and r41), since the flow and the RTL did not change
for it and every stage runs with a pinned thread count.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - base revision
     - ECO revision
     - own checks
   * - r40
     - ``1edfe6e``
     - ``SIGNOFF PASS``, 29 checks passed
     - ``SIGNOFF FAIL``: electrical (14 pins at 1.15 ns against 1.0 ns at ss on the ECO's own
       nets), record (no figures to compare)
     - all pass but ``check-overflow``
   * - r41
     - ``d469e95``
     - as r40 (stopped before DRC)
     - clocks: 15 pins at 151 ps against 150 ps at tt, on the one leaf net that took all eight new
       flops; electrical passes
     - not run, superseded
   * - r42
     - ``231c22f``
     - stopped during the layout, superseded
     -
     -
   * - r43
     - ``fdf5458`` (release 1.0)
     - ``SIGNOFF PASS``, 29 checks passed
     - ``SIGNOFF PASS``, 29 checks passed, frozen pins, pin order, outline and clock tree included
     - all pass but ``check-overflow``

In r40 a process of the stopped r39 run wrote into the ECO revision's sign-off folder of the new
clone as it was killed, and the ECO sign-off refused the folder. Its ECO run was repeated by hand
(``make eco-signoff`` in the same clone) with the folder emptied; the verdict above is that run's.

Base revision, r40 and r43
--------------------------

::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS l1d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ss
     - tt
     - ff
   * - setup slack, func
     - +0.428 ns
     - +4.358 ns
     - +4.850 ns
   * - setup slack, shift
     - +1.751 ns
     - +4.499 ns
     - +5.670 ns
   * - hold slack, both modes
     - +0.463 ns
     - +0.210 ns
     - +0.119 ns

TNS is 0 in every mode and corner. clk_core arrives at 3.14 ns at ss with 0.375 ns of skew, and its
slew is 107 ps at tt. Static IR drop is 1.22% (21.9 mV), fed at the chip's met5 straps, against the
block's 1.5%. 41,797 cells are placed (550,841 um2, fill and taps left out), with 2,439 mm of wire
and 446,528 vias; the router's checker and the DRC deck find nothing.

The project's own checks in r40: the scan flush through all eight chains of the routed netlist, the
decoder's bench at 16, 32 and 64 lanes, the four-state check, the floorplan check (48.11%), the
channel count on the placed, repaired, tree and routed layouts (worst 74.0%, ch34 bottom, routed),
the power feed points, the ECO cell count (89 added or moved), the ECO's equivalence with the
patched RTL and the flush of its restitched chains all pass. ``check-overflow`` fails::

    spine                 19169         2458       7990         11
    ch12 bottom               5          109         53          5
    ch34 bottom               1           96         52          4

The buffers that r40 puts at the ports (243) and at SRAM inputs with a far driver (367) raised the
trial route's overflow from 13,187 (r38) to 19,169 in the spine and brought some to ch12 and ch34
bottom, where there was almost none. They mend two sign-off failures of r39, so they stay, and the
overflow stays listed (run record r34).

The hand-off views of both revisions build from the r40 layouts (``make views``): 247 LEF pins,
245 ports in each timing model, 43,112 nets in each SPEF of the base and 43,178 of the ECO.

ECO revision, r43
-----------------

::

    PASS  frozen       6 of 6 items passed
          note: clock_tree: frozen.except allows 8 changes
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS l1d_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The ECO copied 85 cells of the changed cones (8 flops) into the routed base, removed 22 that they
replace, and repair added 6 buffers and sizes on the new nets; the router then moved 4 neighbours
and resized 4. The eight new flops sit on four clock leaf nets, two each, and joined chains 2 and 3.
Setup at ss is +0.428 ns in func and +1.750 ns in shift, hold +0.119 ns, clock slew 131 ps at tt.
``make eco-count`` counts 95 cells added or moved (limit 200), ``make eco-equiv`` proves the ECO
netlist equal to the patched RTL, and ``make eco-scan`` flushes the restitched chains.

The whole run took 60 minutes on 15 cores, the two sign-off runs side by side.
