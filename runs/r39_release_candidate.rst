r39: make signoff from a clean checkout, first attempt
======================================================

r39 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ``4930d3a``: synthesis,
layout to the routed repair, GDS, the sign-off runs of both revisions side by side, then the
project's own checks. The layout took about four minutes from the floorplan to the routed repair,
which ended at +0.059 ns setup and +0.126 ns hold with no pin over a limit. The run was stopped
after the findings below, before DRC and the mutants had finished on the base revision, and its
folder was reused for r40.

Findings, base revision
-----------------------

Passed: lock, design, size, structure, equiv, rtl, crossings, grid, placement, coverage, bench,
gatesim, parasitics, corners, slack (45 of 45), routing, power, ir, exceptions, constrained, sdc,
macros, lvs. Failed::

    FAIL  antenna      0 of 1 items passed
          fail nets: 5 nets break an antenna rule: net28214 on met4 at u_slice_buffer.u_sram_3b.u_macro/din0[1]
          (ratio 4086.13, at most 400.00), u_preamble_reader.wr_3t4t_data[13] on met4 at ...
    FAIL  electrical   18 of 19 items passed
          fail port_buffers: 3 ports meet logic with no buffer or pad between: dmp_peer_up, fec_peer_up, tdi_peer_up
    FAIL  clocks       14 of 16 items passed
          fail slew/func/tt_025C_1v80: 157.45 ps (at most 150), u_l1_parser.g_slice[6].entry[27]$_DFF_PP0_/CLK;
          12 of 9565 pins over

Findings, ECO revision
----------------------

Every slack item passed. Failed: transition and load on the ECO's own nets (25 pins, worst 1.731 ns
on ``eco_28777_/Y``), the same three port buffers, clock slew at tt on the new flops' leaves (29
pins, worst 208 ps), and equivalence of ``u_reg_bank.status_noise`` with the synthesized netlist.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - finding
     - cause
     - fix (commit)
   * - antennas at SRAM inputs
     - the sign-off check gives a macro input no credit for its driver's diffusion, and five write
       data nets ran long on met4 to the pins; the router's own check gave that credit and saw none
     - a buffer at every SRAM input whose driver stands over 40 um away, and antenna rounds after
       the routed repair (``d7fcde3``)
   * - port buffers
     - the routed repair removed the buffers that the peer_up wires had, so the ports met their
       synchronizers directly
     - every switching port gets a buffer that later repairs keep (``d7fcde3``)
   * - clock slew at tt
     - the tree builder aimed at the libraries' own slew, about 163 ps at ss
     - aim at 0.13 ns (``bede5fd``)
   * - ECO transition and load
     - the copied gates kept their synthesized sizes and drive wires across the block
     - repair of the new cells' nets only (``d7fcde3``)
   * - ECO equivalence
     - the patch took the hold multiplexer in front of ``cfg_sel_slice[4]``, whose write enable
       almost never fires under random leaves, for the register's output
     - only nets whose whole cone switches stand for a value; the patched r39 netlist was then
       proved equal to the patched RTL (``1edfe6e``)
