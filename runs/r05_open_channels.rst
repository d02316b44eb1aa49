r05, r06: logic in the channels
===============================

Netlist 913463cf90084b95, outline 2374.98 x 1697.28 um, S = 548,317 um2.

Cause
-----

With the channels blocked, every cell outside the channel groups sits in the spine, 724,000 um2
of rows for 526,000 um2 of cells. The densest spine window is 73% after placement and 80% once
the tree and repair are added, against the 65% goal. The spine carries the horizontal overflow
of the trial route (17,374 of the 17,508 tracks in r04), mostly inside ``u_l1_parser`` and
``u_rm_decoder``, where the nets are short (22 to 30 um on average) but dense. No vertical cut
of the spine is above 68% of its horizontal tracks, so the overflow is local density, not wires
running along the spine.

Test
----

r05 opened the channels beyond a 60 um band at each mouth. r06 added routability-driven global
placement to r05, to let the placer trade spine density against the congestion at the mouths.

.. list-table::
   :header-rows: 1

   * -
     - r04 (closed)
     - r05 (open)
     - r06 (open, routability)
   * - spine window, with tree and repair
     - 80.4%
     - 65.0%
     - 64.6%
   * - overflow H, V
     - 17,508, 9,806
     - 3,085, 18,640
     - 2,257, 19,286
   * - worst mouth
     - ch34 bottom 96.9%
     - east top 196.3%
     - east top 208.1%
   * - func WNS
     - -0.450 ns
     - -0.857 ns
     - -1.320 ns

Opening the channels reaches the spine goal exactly but puts every mouth of a channel with rows
above 120%. The placer filled ch12 with the parser's tables, the east channel with decoder lanes
and ch34 bottom with the slice buffer's output path:

.. list-table::
   :header-rows: 1

   * - mouth (r05)
     - nets
     - mostly
   * - ch12 top
     - 200
     - ``u_l1_parser`` 114 (``record``, ``notches``, ``in_byte``), slice write data 32
   * - ch12 bottom
     - 243
     - ``u_l1_parser`` 132, read data of 1B and 2B 54
   * - ch34 bottom
     - 328
     - ``tdi_out_cell`` 31, read data of 1B, 2B and 5B 71, ring node 38
   * - east top
     - 261
     - ``u_rm_decoder`` 141 (``u_fht`` stage registers 68)
   * - east bottom
     - 216
     - ``u_rm_decoder`` 140 (``u_fht`` stage registers 54)

Routability-driven placement moved overflow from the spine into the channels rather than
lowering it, and cost 0.46 ns.

Decision
--------

The channels stay closed. No part of this netlist has an interface narrow enough for a mouth. A
channel half holds about 31,000 um2 at the goal density, and its mouth has room for at most 40
more nets beside the group's own (r10). The parser's PLP table, staging and visible (2,208 flops,
69,000 um2), has 1,403 nets to the rest of the logic. The spine goal needs about 100,000 um2
less logic in the spine, which only the RTL can give.
