r04: SRAM address slew limit in the flow
========================================

Netlist 913463cf90084b95, outline 2374.98 x 1697.28 um, S = 548,317 um2.

Cause
-----

The SRAM's timing view limits the slew on ``addr0``, ``addr1`` and ``wmask0`` to 0.04 ns. No
cell of the kit meets it, so the design repair kept buffering those nets: in r02 the buffers in
ch34 bottom traced back to ``bank_addr_3b`` (five or six on each bit), ``cell_data`` and scan
enable. Sign-off holds these pins to the 0.5 ns of the constraints.

Fix
---

The flow reads a copy of the SRAM view made at build time without the three 0.04 ns limits
(``flow/stages.mk``). Delays are unchanged, only the limit that repair chases.

.. list-table::
   :header-rows: 1

   * -
     - r03
     - r04
   * - buffers from the design repair
     - 7,598
     - 7,386
   * - cells after repair
     - 602,668 um2
     - 599,157 um2
   * - func WNS, TNS
     - 0.246 ns, 0
     - -0.450 ns, -0.709 ns
   * - overflow H, V
     - 17,666, 9,687
     - 17,508, 9,806

The copy saved 212 buffers. The placement changed with it, and setup repair kept to failing
paths could not mend the store select path of the decoder (``fh_first`` to ``combined[106]``,
see r02), which missed by 0.45 ns. It stays within the -0.6 ns aim and is listed for the RTL.
