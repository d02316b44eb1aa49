r07, r08: smaller parser, floorplan fit
=======================================

Netlist f3fee0214c4bb899, synthesized from the RTL with the smaller parser: 35,979 cells, 8,913
registers (was 36,327 and 10,826).

Measure
-------

r07 placed the new netlist on the previous outline and measured S = 496,251 um2 (was 548,317),
which ``flow/area.tcl`` now holds. The netlist count of ``channels.py`` gave the least widths in
``flow/channels.tcl``.

Fit
---

At 48% the smaller S gives a smaller core, and the channels no longer fit between the columns.
From ``logs/1_floorplan.log`` of r08::

    Floorplan fit: core 2333.58 x 1661.92 um, needs 2346.29 x 1566.20 um
    Floorplan fit failed: the outline from S = 496250.9 um2 cannot hold the macros, channels and spine

.. list-table::
   :header-rows: 1

   * - channel
     - least width
     - nets at the busiest mouth
   * - ch12
     - 75.99 um
     - 122 (bottom: read data of 1B and 2B 54, slice write data 32)
   * - gap23
     - 23.75 um
     - 40 (ring, scan, clock and reset ports)
   * - ch34
     - 79.68 um
     - 128 (top: preamble write data 30, read data of 5T, fec_llr)
   * - gap45
     - 26.03 um
     - 44 (dmp ports)
   * - east
     - 58.14 um
     - 93 (top: preamble write data 30, read data of 5T 30)

The five columns take 2,082.70 um and the channels 263.59 um, while the core is 2,333.58 um wide,
so 12.71 um are missing. The placed counts of r10 (116 to 126 nets) give 256.74 um, still 5.86
um too much. The flow stops here from a clean build until one of these changes:

- The read data is merged per facing pair in the channel, as the plan intends. Today one AND-OR
  stage merges all seven slice banks and synthesis pairs banks of different channels, so in r13
  61 read nets leave ch12 bottom (1B, 2B) and 79 leave ch34 bottom (3B, 4B and merge gates). Only
  1T and 2T came out paired. The preamble store does the same with 3T, 4T and 5T. With 32 read
  nets per pair the busiest mouths of ch12 and ch34 would carry about 90 and 75 nets, which frees
  more than the missing width.
- The die aspect becomes 1.42 instead of 1.40, which keeps 48% and gives the 12.71 um, with a
  spine of about 287 um instead of 318 um.

Timing on the previous outline
------------------------------

r07 and the later diagnostic runs keep the outline of S = 548,317 um2 (43.4% for this netlist),
only to time and route the new netlist. Func WNS is 0.323 ns, shift 1.479 ns, hold at ff 0.173
ns. The densest spine window is 66.0%, 72.6% with tree and repair.
