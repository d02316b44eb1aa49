r09, r10: cells kept out of the channels
========================================

Netlist f3fee0214c4bb899 on the previous outline (S = 548,317 um2 outline, 43.4% for this
netlist, see r08).

Cause
-----

In r07 ch34 bottom carried 230 nets (122%). The read data of 1B (30), 2B (19) and 5B (31)
crossed it, because global placement had put the gates that merge them at the far end of the
channel, next to the south die edge, through the soft blockage::

    u_slice_buffer.u_sram_5b.rdata[7]  Q  (2318.17, 374.00)
    _33450_  a221o_1  B2                  (1370.34, 20.40)

Their wires ran along the 5.4 um strip between the macros and the die edge, and 47 cells stood
in the lowest 25 um of the channel.

Fix
---

A hard blockage beyond each group stopped the flow at detailed placement, which refuses the taps
under it. r09 capped the density there at 1% instead. The same gates still landed in the same
rows, and the mouth stayed at 118.6%, so the cap was dropped.

r10 puts every cell that no channel group takes into one region over the spine rows for global
placement, and removes the region afterwards so that repair can place its buffers anywhere. The
earlier regions per unit split the spine and overflowed more. This one only enforces what the
soft blockages meant.

.. list-table::
   :header-rows: 1

   * -
     - r07
     - r09
     - r10
   * - ch12 bottom mouth
     - 72.1%
     - 72.1%
     - 65.8%
   * - ch34 top mouth
     - 73.7%
     - 74.2%
     - 72.0%
   * - ch34 bottom mouth
     - 122.3%
     - 118.6%
     - 63.8%
   * - vertical overflow in ch34 bottom
     - 5,677
     - 5,015
     - 1,322
   * - overflow H, V
     - 16,018, 10,611
     - 17,599, 10,181
     - 19,088, 5,451
   * - func WNS
     - 0.323 ns
     - -0.662 ns
     - 0.310 ns

Every mouth is now at or below 75% (``check-channels`` passes on r10, r12 and r13). r13 ran the
final scripts of this iteration, which split the ties before the buffer trees are built: the
mouths are unchanged, func WNS is 0.328 ns and the overflow 19,043 and 5,661. The picture in
``doc/layout.png`` is drawn from r13.

What is left
------------

In r13 the spine is 66.3% after placement and 72.9% with tree and repair, against 65%, on an
outline whose room for cells is 11% larger than this netlist's own. Its horizontal overflow
(19,004) lies in two places:

.. list-table::
   :header-rows: 1

   * - spine x
     - overflow
     - units
   * - 1,500 to 2,100 um
     - 11,817
     - ``u_rm_decoder`` (13,000 cells between x 1,589 and 2,313 um): its FHT lanes, stores and
       the 288-bit ``combined`` bus, with ``u_header_tracker`` and ``u_cell_mapper`` writing into
       the stores at its west end (646 nets across x = 1,550 um)
   * - 300 to 900 um
     - 4,654
     - ``u_l1_parser`` tables
   * - elsewhere
     - 2,533
     -

Vertical overflow remains between the groups and the mouths of ch34 top (2,288) and ch34
bottom (1,328), where 120 to 126 nets share about 170 tracks with the group's repair buffers.

Not checked
-----------

The trial route is a global route only. No detailed route was run, so there is no DRC count.
The 48% outline of this netlist fails the floorplan fit (r08) and was not placed.
