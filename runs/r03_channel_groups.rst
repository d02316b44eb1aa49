r03: channel groups from the pin edge
=====================================

Netlist 913463cf90084b95, outline 2374.98 x 1697.28 um, S = 548,317 um2.

Cause
-----

The placement script kept in each channel every cell that shares a net with any signal pin of
the macros facing it, and every cell that takes half its inputs from those. Two kinds of cell
were taken that belong to the spine:

- the bank address, chip select and write enable registers, whose pins (``addr0[8:2]``,
  ``csb0``, ``web0``) are on the short edge at the spine, so both their inputs and their outputs
  crossed the mouth;
- gates of the slice read merge that combine banks of different channels, and the fec_llr port
  registers, which the preamble read path drew into ch34 top although their pins are above gap23.

From ``net_traffic.py`` on r02, ch34 bottom carried 201 nets, among them ``bank_addr_3b`` (7),
``u_write_order.addr`` (9) and the read data of 1B, 2B and 5B (38) on their way to merge gates in
the channel.

Fix
---

A group now takes only the cells on nets of the pin-edge pins. A gate joins a group when at
least half its inputs come from that group and none from another, and flops, clock gates and
port drivers never join through their inputs. ``channels.py --netlist`` counts by the same rule.

.. list-table::
   :header-rows: 1

   * - mouth
     - r02
     - r03
   * - ch12 top
     - 63.0%
     - 49.6%
   * - ch12 bottom
     - 83.3%
     - 70.6%
   * - ch34 top
     - 104.2%
     - 87.2%
   * - ch34 bottom
     - 112.7%
     - 97.4%
   * - east top
     - 79.0%
     - 62.7%
   * - east bottom
     - 72.5%
     - 56.3%

The trial global route did not improve: horizontal overflow in the spine rose from 13,542 to
17,527, spread over the whole length rather than at the moved cells, and vertical overflow in
ch34 stayed near 4,000 in each half. Both mouths of ch34 remained above 75%, which r10 traced to
merge gates that the soft blockage let into the channel.
