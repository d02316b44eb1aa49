r23 to r27: port rows at the ends of the feedthroughs
=====================================================

Netlist 21af2ab60bbc70ee. The ports under gap23 (clocks, resets, scan, ring) and above gap23 and
gap45 (fec, dmp) had no rows near their pins. In r21 the buffers that repair put on their wires
went to the nearest channel rows, 420 um away, and 120 cells on port nets stood in ch12 and ch34.
Their nets came back to the spine across the mouth, and ``check-channels`` counted only
``place.def``, so it passed while the same count on ``cts.def`` failed (ch34 bottom 304 nets,
208%).

Changes
-------

- ``check-channels`` counts ``cts.def`` after ``place.def`` and fails if either fails.
- Each feedthrough keeps 140 um of rows at an end with pins (``port_row_depth``), gap23 at both
  ends and gap45 at the north end. The floorplan check allows rows there and nowhere else in the
  feedthroughs.
- A strap of each supply net runs the length of a feedthrough half with port rows, from the rows to
  the spine, where it joins the grid. gap23 is narrower than a strap pitch and missed a VPWR
  strap, so the grid adds one at x 909.00 um. Without these straps the rails of the port rows
  floated, and straps only in the port rows formed islands.
- The channel count from the netlist charges such a half with the two straps (5.0 um) and the
  clock, reset and scan enable of its input registers. ``flow/channels.tcl`` was regenerated
  (gap23 29.89 um, gap45 32.17 um, sum 237.72 um), so the floorplan moved the columns: ch12
  62.32, gap23 31.50, ch34 64.16, gap45 33.80, east 59.56 um.
- The first register of every input of these groups is placed in the port rows (25 registers).
  Output registers stay in the spine with their hold gates, in a box 60 um deep at the gap's end
  of the spine (74 registers). With the output registers in the port rows too, the hold loop
  crossed the mouth twice and gap23 top rose to 85 nets (148%).
- Both kinds of region are removed after global placement, as the spine region is.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - r23
     - port rows with the input registers
     - placement mouths pass, port buffers still in the channels (regions keep them out of the
       port rows), func WNS -0.349 ns
   * - r24
     - r23 and empty regions over the free channel rows, for the legalizer
     - 8,559 buffers and 17,018 cells resized by repair, cell area 625,161 um2 after the tree, not
       kept. A hard blockage stopped detailed placement on the taps under it.
   * - r25
     - r23 and every repair buffer whose loads lie in one group joined to it
     - 447 buffers joined, ch34 bottom still 279 nets after repair, func WNS -0.90 ns after repair,
       stopped at the tree, not kept
   * - r26
     - r23 and the output register boxes
     - the boxes held the tree's buffers out too, clk_core skew 3.65 ns, not kept
   * - r27
     - r26 with the port and output regions removed after global placement
     - kept

From ``logs/5_global.log`` and ``logs/3_grid.log`` of r27::

    Region port_gap23_north     14 cells,      444 um2 on   3446 um2 of rows
    Region outputs_gap23_north     23 cells,      719 um2 on   1679 um2 of rows
    Region port_gap45_north      2 cells,       63 um2 on   3765 um2 of rows
    Region outputs_gap45_north     42 cells,     1314 um2 on   3066 um2 of rows
    Region port_gap23_south      9 cells,      282 um2 on   3446 um2 of rows
    Region outputs_gap23_south      9 cells,      282 um2 on   1645 um2 of rows
    Port row strap VPWR at x 909.00 um

Cells on port nets after the tree, by area (``cts.def``):

.. list-table::
   :header-rows: 1

   * - pin group
     - r21
     - r27
   * - north gap23
     - ch12 top 23, ch34 top 14
     - gap23 top 37
   * - north gap45
     - ch34 top 31, east top 13
     - gap45 top 44
   * - south gap23
     - ch12 bottom 25, ch34 bottom 15
     - gap23 bottom 29, spine 12, ch34 bottom 1

Mouths
------

.. list-table::
   :header-rows: 1

   * - mouth
     - r21 placement
     - r27 placement
     - r21 after the tree
     - r27 after the tree
   * - ch12 top
     - 65.1%
     - 70.4%
     - 152 nets, 113.8%
     - 104 nets, 82.2%
   * - ch12 bottom
     - 63.9%
     - 66.1%
     - 172 nets, 122.2%
     - 115 nets, 84.4%
   * - gap23 top
     - 61.6%
     - 60.3%
     - 43 nets, 69.7%
     - 43 nets, 61.7%
   * - gap23 bottom
     - 64.8%
     - 63.1%
     - 46 nets, 74.6%
     - 47 nets, 67.4%
   * - ch34 top
     - 50.9%
     - 54.0%
     - 287 nets, 205.9%
     - 185 nets, 140.7%
   * - ch34 bottom
     - 63.7%
     - 64.8%
     - 304 nets, 208.4%
     - 261 nets, 185.8%
   * - gap45 top
     - 66.0%
     - 66.4%
     - 50 nets, 73.4%
     - 50 nets, 67.8%
   * - east top
     - 49.6%
     - 52.5%
     - 103 nets, 79.8%
     - 68 nets, 55.8%
   * - east bottom
     - 63.6%
     - 67.1%
     - 99 nets, 72.3%
     - 99 nets, 76.3%

Every mouth passes after placement. After the tree, ch12, ch34 and east bottom still fail, so
``check-channels`` fails on r27. Of the 261 nets across ch34 bottom, most are driven by
``load_slew`` buffers of repair on nets between the spine and the group (select and data nets
of the read merge and the bank registers), which repair splits load by load. r25 showed that
moving those buffers into the group does not reduce the count.

Timing, tree and route
----------------------

.. list-table::
   :header-rows: 1

   * -
     - r21
     - r23
     - r27
   * - spine with tree and repair
     - 72.3%, 79.6%
     - 72.6%, 79.8%
     - 72.4%, 79.6%
   * - func setup WNS at ss
     - 0.339 ns
     - -0.349 ns
     - 0.377 ns (``u_cell_mapper``)
   * - shift setup WNS at ss
     - 1.159 ns
     - -0.426 ns
     - 1.659 ns
   * - hold WNS at ff, func and shift
     - 0.112 ns
     - 0.104 ns
     - 0.103 ns (``u_header_tracker``)
   * - clk_core insertion at ss, min, mean, max
     - 4.260, 4.306, 4.409 ns
     - 4.145, 4.251, 4.408 ns
     - 3.281, 3.369, 3.497 ns
   * - clk_core skew at ss
     - 0.149 ns
     - 0.262 ns
     - 0.216 ns
   * - worst clk0 against its capture flops
     - -0.122 ns (4B)
     - -0.134 ns (1B)
     - -0.110 ns (1T), +0.108 ns (3T)
   * - cells added by the tree
     - 1,011
     - 1,133
     - 962
   * - cell area after the tree and repair
     - 555,303 um2
     - 559,005 um2
     - 557,889 um2
   * - overflow H, V
     - 23,439, 7,681
     - 24,359, 3,447
     - 19,785, 2,008

With rows below gap23 the tree builder puts its root beside the clk_core pin, as the plan's trunk
intends, and the mean insertion falls by 0.94 ns. Overflow by area from
``11_groute_channels.txt``:

.. list-table::
   :header-rows: 1

   * - area
     - r21 H
     - r21 V
     - r27 H
     - r27 V
   * - spine
     - 23,343
     - 2,132
     - 19,785
     - 1,988
   * - ch34 bottom
     - 67
     - 2,811
     - 3
     - 2,304
   * - ch34 top
     - 9
     - 2,450
     - 0
     - 241
   * - ch12 bottom
     - 9
     - 203
     - 3
     - 113
   * - ch12 top
     - 7
     - 75
     - 4
     - 1
   * - others
     - 4
     - 10
     - 10
     - 11

Not checked
-----------

The trial route is a global route only, with no DRC count, and all timing is at placement
parasitics. The spine stays at 79.6% with the allowance, as in r21 (see r22). r23 lost setup in
``u_rm_decoder`` through a clock skew of 0.41 ns between two of its registers, and r27 recovered
it, but the cause was not traced and the figure may move with the next tree.
