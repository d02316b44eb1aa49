ECO layout: method and first run
================================

The ECO revision is laid out as a patch on the routed base database. No tool computes the
functional patch, so ``scripts/eco_patch.py`` finds it and ``flow/eco.tcl`` applies it with plain
OpenROAD commands and odb calls. The first run was made on a base layout routed from the RTL of
commit ``f7fcb65`` with the ECO patch applied on top of it.

Method
------

- Both netlists are simulated bit-parallel over 4,096 random patterns, with leaves keyed by name
  (ports, register and macro outputs, clock gate outputs). Some pattern segments are biased
  towards 0 or 1, so that wide compares and decodes are exercised.
- A register, macro or output port whose inputs differ in value between the routed base netlist
  and the ECO netlist is changed. Registers that only the ECO netlist has are new.
- Each changed cone is copied from the ECO netlist, back to the first net whose value some base
  net already carries (or its complement, through a new inverter). Gates whose outputs nothing
  reads are dropped. New registers become scan flops of the same function.
- A pin that needs a clock, reset or scan enable takes the existing tree net that already reaches
  such a pin nearest to the new cell, so the clock tree gains a load but no buffer.
- The old cones lose their last loads and are swept back to the registers.
- The new cells are legalized with every other cell LOCKED, and set PLACED again afterwards.
- Each new scan flop enters its clock's chain before the nearest rising-edge flop of that chain,
  so that chain ends and falling-edge leaders stay where they are. The chain report is copied
  with the new positions.
- Wires of the nets whose pins changed are destroyed, and an incremental global route is followed
  by detailed route. Antenna repair runs only if the routed wires break a rule, then fill and
  ``global_connect``.

The first trial repaired antennas on the global routes, as the base flow does. That found 452
nets over the ratio across the whole block and inserted 74 diodes where the routed base needs
none, which brought the count of added cells to 141. Repair now follows the detailed route.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``eco-layout``
     - ECO netlist, patch, ECO database, DEF, netlist, chain report and GDS in ``build/eco/layout``
   * - ``eco-count``
     - cells added, removed, resized and moved between the two DEF files, fill left out; fails
       above 200 added and moved
   * - ``eco-equiv``
     - the ECO netlist against the patched RTL
   * - ``eco-scan``
     - scan flush of the ECO netlist through its own chain report

``ECO_BASE`` names the base layout folder and ``ECO_NETLIST`` the ECO netlist, so a rerouted base
takes the same targets.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - registers with changed inputs
     -
     - 9 (``cell_bytes[31:24]``, ``rdata[4]``)
   * - new registers
     -
     - 14
   * - cells added, removed, moved
     -
     - 67, 13, 0
   * - routed violations (router)
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
   * - setup WNS, func slow, placement parasitics
     - 0.395 ns
     - 0.395 ns
   * - hold WNS, func fast, placement parasitics
     - 0.113 ns
     - 0.029 ns
   * - channel count, every half
     - as in the base
     - unchanged

The 67 added cells are 52 gates, 14 scan flops and one diode that the router added. The 14 new
registers are ``in_noise``, ``pos_noise``, ``cls_noise``, ``hold_noise`` and ``sb_noise`` in the
cell mapper, ``cell_noise`` and ``noise_count[6:0]`` in the slice buffer, and ``status_noise`` in
the register bank. The base synthesis removed the noise pipeline as unused, which is why the ECO
needs five registers in the cell mapper. Every new flop is on a ``clknet_leaf_*_clk_core`` net.
Five joined chains 0 to 2 beside the parser, and nine joined chain 3 beside the slice buffer,
each 3 to 10 um from the flop that it precedes.

The legalizer reported::

    [WARNING DPL-9537] On the routed layout 7 cell(s) moved over 12 rows,
    u_slice_buffer.noise_count\[0\]$_DFFE_PP0P_ by 79.2 um, since no place was free nearer.

The rows beside the slice buffer are full, so seven new cells are up to 79 um from their
neighbours. Setup did not change. The worst hold path is new, from ``eq_noise`` straight into
``u_cell_mapper.in_noise``, and is below the flow's 0.1 ns hold margin.

Checks
------

- Scan flush of the ECO netlist with its chain report: 8 chains, 9,067 flops, no mismatch. With
  the base chain report it fails (``flops in no chain: 14``).
- ``eco-count`` failed on a copy of the ECO DEF with 140 more cells moved (207 above 200), and on
  a DEF cut short (``COMPONENTS section does not end``).
- Every register, macro and output input of the ECO netlist has the value of the ECO synthesis
  netlist, over the patterns of the patch and over a second seed.
- The bench on the ECO netlist fails. ``workload`` and ``slice_notch`` each read STATUS as 0x10
  at their last access where 0x00 is expected, so NOISE is set where the RTL leaves it clear. The
  same runs pass on the patched RTL and on the synthesized ECO netlist, and ``csi`` passes on the
  ECO netlist. The cause is not found.
- Equivalence against the patched RTL had not finished after 8 minutes and is open.
- The ECO vectors came from the reference model of a later revision, whose ``l1_change`` case
  differs from the base RTL's, so that run was not made. The other runs of the bench were not
  made on the ECO netlist.
