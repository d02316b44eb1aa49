r15, r16: merged slice read on the netlist's own outline
========================================================

Netlist 018e0bb1b379cfd5: 35,537 cells, 9,009 registers (was f3fee0214c4bb899, 35,979 and
8,913). Each facing pair of slice macros now loads its own read merge register at edge 3
(``merged_1t2t``, ``merged_1b2b``, ``merged_3b4b``, ``merged_5b``), and ``tdi_out_cell`` ORs the
four at edge 4.

Channel groups
--------------

The merge registers are flops, so the connectivity rule of the channel groups leaves them out.
They now join their pair's group by name (``group_registers`` in the placement settings), after
the gates have joined, so that they pull in nothing more. ``channels.py --netlist`` counts them
the same way. All 128 were placed inside their groups, at y 356 to 449 um in the bottom halves
and 1,232 to 1,303 um in ch12 top, beside the capture flops.

Fit
---

With 32 read nets per pair the netlist count gives these least widths:

.. list-table::
   :header-rows: 1

   * - channel
     - r08 (old netlist)
     - r15, r16
   * - ch12
     - 75.99 um
     - 59.37 um
   * - gap23
     - 23.75 um
     - 23.75 um
   * - ch34
     - 79.68 um
     - 80.91 um
   * - gap45
     - 26.03 um
     - 26.03 um
   * - east
     - 58.14 um
     - 59.37 um
   * - sum
     - 263.59 um
     - 249.43 um

r15 placed the new netlist on the 48% outline of r07's S (496,251 um2), where it now fits with
1.45 um to spare, and measured S = 495,939 um2 for ``flow/area.tcl``. r16 ran from a clean layout
directory on the outline of that S. From ``logs/1_floorplan.log`` of r16::

    Floorplan fit: core 2333.12 x 1661.92 um, needs 2332.13 x 1566.20 um
    Die 2342.32 x 1672.80 um, aspect 1.400
    Spine 293.38 um high

``check-floorplan`` passes on r16 with a utilization of 48.05%. A clean ``make place`` takes
35 s after synthesis, repair and the trial route another 45 s.

Mouths
------

.. list-table::
   :header-rows: 1

   * - mouth
     - r13 (old outline)
     - r15
     - r16
   * - ch12 top
     - 54.1%
     - 72.6%
     - 72.6%
   * - ch12 bottom
     - 65.8%
     - 70.1%
     - 70.1%
   * - gap23 bottom
     - 67.2%
     - 74.2%
     - 74.2%
   * - ch34 top
     - 72.0%
     - 73.2%
     - 73.8%
   * - ch34 bottom
     - 63.8%
     - 50.2%
     - 50.2%
   * - gap45 top
     - 69.8%
     - 74.8%
     - 74.8%
   * - east top
     - 68.6%
     - 74.1%
     - 75.04%
   * - east bottom
     - 61.7%
     - 64.4%
     - 65.2%

The read merge did what it was meant to. ch12 bottom carries 91 nets (was 116) and ch34 bottom
89 (was 120), so ch12 is 22 um narrower.

East top fails ``check-channels`` in r16 by one net: 92 nets on 122.6 usable tracks. r15 had the
same 92 nets at 74.1% because its east channel was one site wider (60.48 against 60.02 um). The
east channel takes what the rounding of the columns leaves, and the smaller S took that site.
From ``net_traffic.py`` on r16::

    east top: 88 nets cross
      buses: (unnamed) 32, u_preamble_reader.write_data 30, u_preamble_reader.u_sram_5t.rdata 22, ...
    ch34 top: 122 nets cross
      buses: (unnamed) 65, u_preamble_reader.write_data 30, u_preamble_reader.u_sram_3t.rdata 10,
             u_preamble_reader.u_sram_4t.rdata 8, ...

Most unnamed nets are inputs and outputs of the preamble reader's select gates. The reader still
picks the macro word and the 10-bit lane in one stage behind all three macros, as the slice buffer
did before its merge, so about 50 of the east top nets and about 80 of the ch34 top nets are 5T's
and 3T/4T's read data. The fix is in the RTL of the preamble reader: a register per channel that
holds the selected 10-bit cell (3T and 4T in ch34 top, 5T in east top), ORed at the next edge.
About 13 read and select nets would then cross each of these mouths, which puts east top near
45% and ch34 top near 35%, and the least width of ch34 would follow ch34 bottom (about 58 um).
No setting was changed to pass the check.

Regions and spine
-----------------

From ``logs/5_global.log`` of r16::

    Placed cell area S 495939 um2, utilization 48.05 % of the core less the macros
    Region ch12_top       density  53.4 %,  58.8 % with tree and repair
    Region ch34_top       density  53.7 %,  59.0 % with tree and repair
    Region east_top       density  53.8 %,  59.2 % with tree and repair
    Spine densest window  72.3 %,  79.5 % with tree and repair, above the limit

The other three groups are at 53.4 to 53.7%. The spine is full along its whole length, between
71.1% and 72.5% in every window:

.. list-table::
   :header-rows: 1

   * - spine x
     - density
     - largest units (share of the window's rows)
   * - 5 to 885 um
     - 71.4 to 72.3%
     - ``u_l1_parser`` 48 to 58%, ``u_cell_mapper`` 6 to 22%
   * - 885 to 1,471 um
     - 71.1 to 71.6%
     - ``u_slice_buffer`` 19 to 24%, ``u_cell_mapper``, ``u_preamble_writer``, ``u_preamble_reader``
   * - 1,471 to 2,338 um
     - 71.8 to 72.5%
     - ``u_rm_decoder`` 59 to 69%

Listed miss: the spine is 72.3% after placement and 79.5% with the tree and repair, against
65%. The spine region holds every cell that no channel group takes, 467,100 um2 on 649,800 um2
of rows. ``u_rm_decoder`` takes 169,000 um2 of it and ``u_l1_parser`` 137,400 um2. At 48% and
1.4:1 the spine is 293 um high (318 um on the old outline), so 83,000 um2 of cells would have to
leave it to reach 65% with the allowance. A smaller netlist does not help much, because the
outline shrinks with S. LANES 16 would take about 57,000 um2 off S, but the spine would lose
26 um of height and stay near 69.5%, and the decoder would exceed 2,048 cycles per header. The
channels hold about 200,000 um2 of free rows beyond the groups, and using them (for the parser's
tables beside ch12 and the decoder's lanes beside east) is a change to the plan. r05 opened the
channels to every unit and the mouths rose to 196%, so each unit would need its own channel
halves.

Timing and route
----------------

.. list-table::
   :header-rows: 1

   * -
     - r13 (old outline)
     - r16
   * - func setup WNS at ss
     - 0.328 ns
     - 0.265 ns (``u_rm_decoder``)
   * - func TNS
     - 0.000
     - 0.000
   * - shift setup WNS at ss
     - 1.826 ns
     - 1.207 ns
   * - hold WNS at ff
     - 0.121 ns
     - 0.009 ns (``tdi_in_cell`` to ``u_header_tracker.in_cell``)
   * - cell area after repair
     - 543,762 um2
     - 542,644 um2
   * - overflow H, V
     - 19,043, 5,661
     - 22,133, 8,162

Each figure comes from its own session with ideal clocks and placement parasitics. Overflow by
area, from ``9_groute_channels.txt``:

.. list-table::
   :header-rows: 1

   * - area
     - r13 H
     - r13 V
     - r16 H
     - r16 V
   * - spine
     - 19,004
     - 1,260
     - 22,088
     - 1,365
   * - ch34 top
     - 16
     - 2,288
     - 20
     - 3,707
   * - ch34 bottom
     - 3
     - 1,328
     - 3
     - 2,650
   * - ch12 bottom
     - 3
     - 689
     - 3
     - 258
   * - ch12 top
     - 11
     - 11
     - 5
     - 61
   * - east top
     - 0
     - 85
     - 4
     - 110
   * - others
     - 6
     - 0
     - 10
     - 11

The vertical overflow of ch34 lies between the group and the mouth (y 450 to 690 um and 950 to
1,250 um), as in r13. The channel is 4.6 um narrower and the spine 25 um lower, so both rise.

Not checked
-----------

The trial route is a global route only, so there is no DRC count. Hold was not repaired, and the
input registers of ``tdi_in_cell`` keep 9 ps before the clock tree is built.
