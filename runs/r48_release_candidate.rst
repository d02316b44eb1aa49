r48 to r52: the second release candidate and its fixes
=======================================================

Run r48 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ``942d953``, the
layout of r47 with the three new checks in ``make signoff``. Its base and ECO layouts were those of
r47. Runs r49 to r51 took the fixes through the layout, and r52 is ``make signoff`` again.

r48: what failed
----------------

The sign-off command failed both revisions on two classes, the same lines in each::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew55491/A 1.068 ns (at most 1)
    FAIL  drc          3 of 4 items passed
            fail rule/npc.2: 1 of 'npc.2 : min. npc spacing ...' at (1299.12, 915.41) in l1d

The project's own checks failed on the channel count (ch34 bottom 110 nets, 78.3% of its tracks on
the routed layout, against 65.5% after the tree), on the overflow (listed) and on the clock
insertion (3.475 ns, listed). The clock check stopped at ss, so its tt and ff parts, and with them
the ECO room's leaves, did not run inside ``make signoff``; each own check now runs all its parts.
Every other check passed.

Causes and fixes
----------------

- Slew. The pin is the end of a 600 um wire from a clkbuf_16 in the spine down ch34. The routed
  repair's own extraction read 0.955 ns there, under the 1.0 ns limit, so nothing was mended. The
  routed repair now holds data nets to 0.9 ns (r49: 93 slew and 9 load misses mended with 84
  buffers and 62 resized cells; ``signoff run --only slack,electrical`` then passed).
- npc.2. A buf_1 of the routed repair abutted an and2_0. A scan of the 229 masters of the layout,
  abutted in pairs and orientations, found 112 pairs that break npc.2, every one with an and2_0 or
  a conb_1. The and2_0 is now padded by a site on each side like the tie cell, in every
  legalization and in the ECO's. The routed repair places its cells without the padding, so any
  cell that touches a padded one afterwards is placed again and routed again (none in r50 to r52).
- Channel count. The routed repair buffers long nets that the global router takes from the spine
  down ch34 and along the bottom edge to the east channel, and some of its buffers stand in
  ch34 bottom's free rows or at its mouth. The count on the routed layout moved with each new
  placement: 71.2% in r50 and 83.3% in r51 (both ch34 bottom). The flow keeps r50's settings, and
  the cause stays open: no repair of the routed design knows the mouths.

r50 and r51
-----------

r50 is the flow of r48 with the two fixes. r51 also centred the ECO room on the slice write stage
alone (cell register, noise flag, write walk) at 120 um, which put the ECO's noise counter inside
it (one cell moved 33 um, against 116 um in r50), but ch34 bottom rose to 83.3%, so it was not
kept.

.. list-table::
   :header-rows: 1

   * - run
     - insertion min, mean, max at ss (ns)
     - skew ss, tt, ff (ns)
     - setup, hold (routed repair, ns)
     - ch34 bottom, routed
     - room density
     - ECO cells
   * - r50
     - 3.430, 3.548, 3.710
     - 0.280, 0.206, 0.156
     - +0.074, +0.128
     - 71.2%
     - 36.4% (block 62.3%)
     - 95
   * - r51
     - 3.168, 3.279, 3.413
     - 0.244, 0.140, 0.094
     - +0.182, +0.120
     - 83.3%
     - 35.3% (block 63.0%)
     - 92

r52
---

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ``20f812b``, 65 minutes. Its base
and ECO DEF files are identical to r50's. The sign-off command passed both revisions::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF PASS l1d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS l1d_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ss
     - tt
     - ff
   * - setup slack, func
     - +0.188 ns
     - +4.356 ns
     - +4.717 ns
   * - setup slack, shift
     - +0.328 ns
     - +3.769 ns
     - +5.219 ns
   * - hold slack, both modes
     - +0.515 ns
     - +0.241 ns
     - +0.107 ns

TNS is 0 in every mode and corner, and the ECO revision's slacks are within 2 ps of these. Static
IR drop is 1.217% (21.9 mV) in both. The sign-off command reads clk_core at 3.59 ns of latency
with 0.313 ns of skew, and the worst clock slew at tt at 112 ps (128 ps in the ECO revision).
42,048 cells are placed (541,441 um2 without fill and taps), with 2,456 mm of wire and 459,554
vias. The bench took 36 s for the base revision and 44 s for the ECO revision, whose sweep adds
five replays.

The project's own checks passed but two, the listed misses::

    check-overflow   spine 18,615 horizontal and 2,889 vertical; ch34 bottom 481 vertical, ch12 bottom
                     209, gap23 top 179, ch12 top 65 and five more halves under 25
    check-clocks     FAIL  clk_core insertion 3.710 ns over the budget of 3.000 ns (ss)

The clock check at tt and ff, the read path report (worst setup 2.199 ns at the tdi_out port, worst
hold 0.226 ns from the bank address into a macro), the room (36.4% against 62.3%, nine leaves at
87 to 95 ps, three chains), the channel count (worst ch34 bottom at 71.2% routed), the floorplan,
the scan flush of both routed netlists, the decoder bench at 16, 32 and 64 lanes, the four-state
check, the power feed points, the ECO count (91 added, 21 removed, 6 resized, 4 moved: 95) and the
ECO's equivalence with the patched RTL passed. The ECO's noise counter landed up to 116 um from
where its patch placed it, at the room's east edge, since the room is centred west of the write
walk.

The hand-off views of both revisions were built from r50's identical layouts with ``make views``,
and their check passed.
