r17, r18: preamble read select in its channels
==============================================

Netlist 21af2ab60bbc70ee: 35,991 cells, 9,036 registers (was 018e0bb1b379cfd5, 35,537 and
9,009). The preamble reader now selects its 10-bit cell per channel into ``cell_3t4t`` (3T and
4T, ch34 top) and ``cell_5t`` (5T, east top) and ORs the two at the next edge, the change
that the r16 record proposes.

Channel groups
--------------

The two new registers join their groups by name, as the slice merge registers do. With that
alone the netlist count fell only from 130 to 119 nets in ch34 top and rose from 95 to 97 in east
top. The select is a tree of two or three gate levels (``a22oi_1`` into ``nand3_1`` or
``nand4_1``), and only its first level joined, because a gate joined only through the outputs of
the pin cells. The second level stayed in the spine, so the tree crossed the mouth twice (66 nets
in ch34 top, 46 in east top).

A gate that joins now passes its outputs on, both in the placement script and in
``channels.py --netlist``, so the whole tree stays with its group. The walk stops at registers,
which join only by name, and at gates with inputs from another group.

.. list-table::
   :header-rows: 1

   * - netlist count
     - r16
     - r17
   * - ch34 top
     - 130 nets, 80.91 um
     - 75 nets, 60.60 um (ch34 bottom now decides)
   * - east top
     - 95 nets, 59.37 um
     - 66 nets, 56.30 um (east bottom now decides)
   * - sum of least widths
     - 249.43 um
     - 225.44 um

r17 placed the new netlist on the outline of r15's S and measured S = 497,386 um2 for
``flow/area.tcl``. r18 ran from a clean layout directory on that outline::

    Floorplan fit: core 2334.04 x 1661.92 um, needs 2308.14 x 1566.20 um
    Die 2343.24 x 1672.80 um, aspect 1.401
    Placed cell area S 497386 um2, utilization 48.12 % of the core less the macros

All 20 select registers and the 128 slice merge registers lie inside their groups. The spare
25.90 um of width is shared among the channels in proportion to their least widths.

Mouths
------

.. list-table::
   :header-rows: 1

   * - mouth
     - r16
     - r18
   * - ch12 top
     - 72.6%
     - 65.1%
   * - ch12 bottom
     - 70.1%
     - 63.9%
   * - gap23 top
     - 68.8%
     - 61.6%
   * - gap23 bottom
     - 74.2%
     - 64.8%
   * - ch34 top
     - 73.8%
     - 50.2%
   * - ch34 bottom
     - 50.2%
     - 63.7%
   * - gap45 top
     - 74.8%
     - 66.0%
   * - east top
     - 75.04%
     - 49.6%
   * - east bottom
     - 65.2%
     - 64.3%

``check-channels`` and ``check-floorplan`` pass on r18. By ``net_traffic.py``, 65 nets cross
ch34 top, 30 of them the shared preamble write data and 10 ``cell_3t4t``. In east top 59 cross,
again with the 30 write data bits and 10 ``cell_5t``.

Regions and spine
-----------------

Every channel group is at 53.6 to 53.7%, 59.0 to 59.1% with the tree and repair. The spine is at
72.4%, 79.7% with the allowance, and between 71.5% and 72.5% in every window of its height.

.. list-table::
   :header-rows: 1

   * - spine x
     - density
     - largest units (share of the window's rows)
   * - 5 to 885 um
     - 71.7 to 72.4%
     - ``u_l1_parser`` 45 to 59%, ``u_cell_mapper`` 9 to 25%
   * - 885 to 1,471 um
     - 71.5 to 71.7%
     - ``u_slice_buffer`` 17 to 27%, ``u_cell_mapper`` 22%, ``u_preamble_reader`` 18%
   * - 1,471 to 2,339 um
     - 72.0 to 72.5%
     - ``u_rm_decoder`` 62 to 69%

Listed miss: the spine holds 467,900 um2 of cells on 650,000 um2 of rows. ``u_rm_decoder``
takes 173,100 um2 and ``u_l1_parser`` 132,000 um2. To reach 65% with the allowance, 83,800 um2
would have to leave the spine. The busiest cuts are in the decoder (593 nets, 72% of the
horizontal tracks, at x 1,675 um) and in the parser (497 nets at x 500 um). The remedy is the same
as in r16: room for the decoder and the parser in the free channel rows, which is a change of
the plan, since the outline and utilization are fixed.

Timing and route
----------------

.. list-table::
   :header-rows: 1

   * -
     - r16
     - r18
   * - func setup WNS at ss
     - 0.265 ns
     - 0.338 ns (``u_preamble_reader.n_punc``)
   * - func TNS
     - 0.000
     - 0.000
   * - shift setup WNS at ss
     - 1.207 ns
     - 1.398 ns
   * - hold WNS at ff
     - 0.009 ns
     - 0.033 ns (``tdi_in_cell`` to ``u_header_tracker.in_cell``)
   * - cell area after repair
     - 542,644 um2
     - 542,395 um2
   * - overflow H, V
     - 22,133, 8,162
     - 18,574, 6,963

.. list-table::
   :header-rows: 1

   * - area
     - r16 H
     - r16 V
     - r18 H
     - r18 V
   * - spine
     - 22,088
     - 1,365
     - 18,539
     - 1,262
   * - ch34 top
     - 20
     - 3,707
     - 7
     - 2,373
   * - ch34 bottom
     - 3
     - 2,650
     - 11
     - 2,654
   * - ch12 bottom
     - 3
     - 258
     - 7
     - 421
   * - ch12 top
     - 5
     - 61
     - 4
     - 234
   * - east top
     - 4
     - 110
     - 4
     - 9
   * - others
     - 10
     - 11
     - 2
     - 10

Not checked
-----------

ch34 keeps most of the vertical overflow, between each group and its mouth (y 400 to 690 um
and 900 to 1,250 um), although its mouths are at 50% and 64%. ch12, with a similar group and 90
nets at its bottom mouth, has a sixth of it. The cause was not traced. The trial route is a
global route only, with no DRC count, and hold was not repaired.
