r29 and r30: one mouth crossing per net, data transition and narrow write data
===============================================================================

r29 runs the r27 netlist (``21af2ab6``) on the same outline with two changes to repair, and r30
adds the RTL that sends write data across the mouths a byte or a cell at a time (commit
``f7fcb65``, netlist of 34,414 cells, on the committed outline). Both stop at the trial global
route after the tree and repair.

Cause
-----

In r27 the channel mouths were at or below 70% after placement and rose to 141% (ch34 top) and
186% (ch34 bottom) after repair. Listing the nets across ch34 bottom in ``repair.def`` showed
that repair had placed one buffer in the ch34 bottom group to drive loads in both the ch34 and
the east bottom groups: its wire estimate runs straight through macros 4B and 5B, so the shared
write data of the 3B/4B and 5B pairs crossed the ch34 mouth twice. Repair also inserted 6,807
buffers, 9% of S, most of them for the design-wide 0.5 ns transition limit, which came from the
SRAM inputs.

Changes
-------

- ``flow/mouths.tcl``, called by the repair stage before ``repair_design``: each net's loads beyond
  a channel mouth get one buffer standing 8 um beyond the mouth line, above their mean x. A first
  version placed the buffer at the loads' centre and changed nothing (ch34 bottom 245 nets),
  because repair again joined the far groups of two channels through the macros.
- Data nets may reach 1.0 ns, clocks and SRAM inputs keep 0.5 ns (the plan's timing budgets).
- ``scripts/channels.py`` no longer counts a net from a channel to the short edge of a macro that
  borders it (port 1 pins at the die's edge) as crossing the mouth.
- r30: the write registers beside each macro pair (``wr_*``) join their channel groups.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r27
     - r29
     - r30
   * - repair buffers (before the tree)
     - 6,807
     - 3,225
     - 3,244
   * - cells after the tree and repair
     - 557,889 um2
     - 526,410 um2
     - 512,966 um2
   * - ch34 top, ch34 bottom after the tree
     - 141%, 186%
     - 61%, 82%
     - 46%, 51%
   * - worst mouth after the tree
     - 186%
     - 82% (ch34 bottom)
     - 51% (ch34 bottom)
   * - overflow in the channel halves (H + V)
     - 2,700
     - 43
     - 11
   * - overflow in the spine (H / V)
     - 19,785 / 1,988
     - 22,870 / 2,485
     - 10,633 / 816
   * - func WNS after the tree, placement parasitics
     - +0.377 ns
     - +0.392 ns
     - +0.392 ns

The spine still overflows. Its horizontal overflow by 100 um column in r30 sits under the decoder
(x = 1,400 to 2,100 um, about 8,200) and the parser (x = 400 to 700 um, about 2,100), where the
cuts of the spine carry the most nets (``scripts/net_traffic.py``). Those are the next changes.
Nothing was routed in detail in these runs.
