r44 to r47: clock budgets on the routed design and room for the ECO
===================================================================

Release 1.0 (run r43) held no placement room at the slice write stage, and the plan's clock
budgets had been read only at the tree stage, on placement parasitics. Two checks and a report now
run on the routed database, each corner in its own session on its own extraction:

- ``check-clocks``: insertion at ss (latest register), skew at every corner, each macro's clk0
  against every flop that captures its read data, and the clock slew of the leaves in the ECO room
  at tt, without derates,
- ``read-paths``: each macro's inputs and its read capture, and the slice read path stage by stage
  to the tdi_out port, setup at ss and hold at ff and ss,
- ``check-eco-room``: density of the room against the block, clock leaves and scan chains in it.

Release 1.0 measured
--------------------

The clock check on the r43 layout::

    clock       sinks     min    mean     max    skew
    clk_core     9410   2.934   3.123   3.340   0.406
    FAIL  clk_core insertion 3.340 ns over the budget of 3.000 ns
    FAIL  clk_core skew 0.406 ns over the budget of 0.300 ns

Every macro's clk0 was within 0.123 ns of its capture flops at ss (1T the farthest). The earliest
registers are the preamble reader's channel registers in ch34 top, and the latest are the parser's
gated tables, behind an sdlclkp_1 and three more levels. The room check on the same layout read
77.4% in a 90 um square at the slice write stage against 63.4% for the block, and failed.

Trials at the tree stage
------------------------

Each trial reran only the tree stage on a saved repaired database. Latency and skew are the tree
builder's own figures, on placement parasitics at ss.

.. list-table::
   :header-rows: 1

   * - placement
     - tree options
     - latency (ns)
     - skew (ps)
     - clock buffers
   * - r43
     - skew 0.3 ns, slew 130 ps (release 1.0)
     - 3.15 to 3.36
     - 211
     - 1,448
   * - r43
     - skew 0.2 ns, slew 130 ps
     - 3.15 to 3.36
     - 211
     - 1,448
   * - r43
     - skew 0.3 ns, slew 150 ps
     - 2.97 to 3.17
     - 203
     - 1,112
   * - r43
     - skew 0.1 ns, slew 150 ps
     - 3.37 to 3.50
     - 125
     - 1,339
   * - r43
     - skew 0.3 ns, slew 140 ps
     - 3.40 to 3.53
     - 130
     - 1,239
   * - r43
     - skew 0.2 ns, slew 130 ps, clkbuf_16 for every buffer
     - 4.75 to 4.95
     - 200
     - 1,260
   * - r44
     - skew 0.3 ns, slew 130 ps
     - 3.66 to 3.86
     - 197
     - 1,428
   * - r44
     - slew 150 ps, 300 um between buffers
     - 3.28 to 3.54
     - 251
     - 1,486
   * - r44
     - slew 150 ps, clusters of 32
     - 3.16 to 3.46
     - 299 (209 ps slew)
     - 1,215
   * - r44
     - slew 150 ps, clkbuf_8 for the tree
     - 4.85 to 5.58
     - 734
     - 1,183

The same options gave 0.5 ns more latency on the r44 placement than on r43's, which differ only
around the ECO room. A trace of the latest register's clock path shows why the tree is deep: the
pin sits under gap23 at x = 907 um, but the trunk runs 450 um east to ch34, where the builder
finds rows for its buffers, climbs to the spine centre there and comes back west along the spine.
Gap23 has rows only in its port rows, 140 um deep at each end.

Full runs
---------

Each run took the layout from synthesis to the routed repair with the ECO room in placement, then
the three checks. Figures of the clock check at ss are without derates, and slack is the routed
repair's own figure at ss.

.. list-table::
   :header-rows: 1

   * - run
     - room
     - tree options
     - insertion min, mean, max (ns)
     - skew ss, tt, ff (ns)
     - setup, hold (ns)
   * - r43
     - none
     - skew 0.3, slew 130 ps
     - 2.934, 3.123, 3.340
     - 0.406, 0.220, 0.148
     - +0.428, +0.119 (sign-off)
   * - r44
     - 90 um
     - skew 0.3, slew 130 ps
     - 3.519, 3.630, 3.824
     - 0.305, 0.188, 0.137
     - +0.367, +0.118
   * - r45
     - 90 um
     - skew 0.3, slew 150 ps
     - 3.001, 3.151, 3.334
     - 0.333, 0.161, 0.104
     - +0.096, +0.103
   * - r46
     - 90 um
     - skew 0.1, slew 150 ps
     - 3.057, 3.171, 3.324
     - 0.267, 0.146, 0.101
     - +0.299, +0.112
   * - r47
     - 110 um, write walk included
     - skew 0.1, slew 150 ps
     - 3.190, 3.345, 3.475
     - 0.285, 0.180, 0.130
     - +0.389, +0.109

The flow keeps r47's tree options and room (r48 to r52 then mended slew and npc.2 on the same
settings, which moved the layout, see run record r48): skew within budget at every corner, the most setup slack of the
runs with a 150 ps aim, and the room sized for the write walk's registers, which the ECO's counter
sits beside (in r45 its patch moved five cells up to 67 um, to free sites outside a 90 um room).
The worst clock pin at tt reads 142 ps in r46 against sign-off's 150 ps, where release 1.0 read
115 ps. The insertion miss stands, after three attempts (slew aim, skew limit, and the cluster
size and buffer distance trials), with its best figure 3.324 ns in r46 and 3.475 ns in the flow's
settings.

r47 in detail
-------------

::

    ECO room: (857.3, 737.1) to (967.3, 847.1) um, placement cap 40%
    density in the room 35.6%, block average 63.4% (cells but fill over rows; 12100 um2 of rows in the room)
    free row area in the room 7797 um2
    PASS  room held for the ECO revision

    ECO room leaf                   sinks    slew
    clknet_leaf_106_clk_core           19   0.089
    ...                                        (nine leaves, 86 to 93 ps at tt)

    slice read 1: address to macro        6.699    8.129     63  ...bank_addr_5b[3] -> ...u_sram_5b.u_macro/addr0[3]
    slice read 2: macro to capture        3.674   10.339    224  ...u_sram_3b.u_macro/dout0[31] -> ...u_sram_3b.rdata[31]
    slice read 3: capture to merge        9.265    5.340    128  ...u_sram_2b.rdata[29] -> ...merged_1b2b[29]
    slice read 4: merge to port register    3.780   10.562     32  ...merged_1t2t[22] -> ...tdi_out_cell[22]
    slice read port: tdi_out_cell         2.166    7.994     32  ...tdi_out_cell[14] -> tdi_out_cell[14]

Setup at ss is shown. Each macro's read data arrives after the falling edge (10.3 ns against
6.08 ns), as the report requires, and the smallest hold slack of the read path at ff is 0.223 ns,
from the bank address into 3B. Every macro's clk0 lies within 0.068 ns of its capture flops at
every corner.

Checks of the checks
--------------------

- The clock check failed on the r43 layout (above), and ``CLOCK_BUDGETS`` can tighten any budget.
- The read path report failed with 13 misses when every group had to reach 4 ns of slack
  (``REQUIRED_SLACK=4.0``, r47 at ss).
- The room check failed on r43 (77.4% against 63.4%), on a DEF from before the tree (no clock
  leaf in the room), and on a missing room file.

The sign-off command's own clock slew was not run on r46. On r47's layout (run r48) its clocks
check passed.
