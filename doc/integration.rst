l1d integration notes
=====================

``l1d`` is hardened once and placed between the equalizer (west) and the time de-interleaver
(east), below the shared LDPC/BCH decoder and the demapper (north), with the register ring on the
south side. This note lists what the chip must provide and what it gets. Port behaviour is
specified in ``doc/interface.rst``.

Hand-off views
--------------

``make views`` builds, for each revision, the GDS, the LEF abstract, Liberty timing views at the
ss, tt and ff corners, the routed netlist, SPEF and the constraints by mode. Each Liberty view is
written in a session with only its own corner loaded, because a session with several corners
gives the fast view the slow clock-to-output and hides hold misses at the chip level.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - need
   * - ``clk_core``
     - 12.15 ns in functional mode, 40 ns in scan shift, driven as from a clkbuf_4
   * - ``clk_ring``
     - 40 ns in both modes, asynchronous to clk_core
   * - ``rst_core_n``, ``rst_ring_n``
     - active low, may be asserted at any time, released at any time; each is synchronized
       inside the block
   * - ``scan_en``, ``test_mode``
     - both 0 in functional operation, both 1 in scan shift

Either reset can be applied alone. The link-up outputs tell the partners when the core is in
reset, and the ring answers core accesses with a refusal meanwhile.

Links
-----

All links with flow control use credits: the receiver grants one credit per cycle with its credit
signal high, and the sender spends one per transfer. The partner must

- grant its full credit once the link is up (its own peer-up output and our link-up both high),
  and again after any reset of either side,
- clear its credit state and drop a transfer in flight while the link is down,
- grant at most 255 credits,
- on the FEC link, send the BCH status with the first byte of a block, because the block has been
  decoded whole before any byte is returned, and abandon a codeword cut by a reset,
- on the tdi links, return the frame and set marks with the cell that carried them out.

Each ``*_peer_up`` input is synchronized inside the block and may change at any time.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - budget outside the block
   * - ``eq_*``
     - west, at the spine
     - clk_core
     - 4.9 ns in
   * - ``tdi_*``
     - east, at the spine
     - clk_core
     - 4.9 ns in and out
   * - ``fec_*``
     - north, above gap23
     - clk_core
     - 6.1 ns in and out, 20 fF load
   * - ``dmp_*``
     - north, above gap45
     - clk_core
     - 6.1 ns in and out, 20 fF load
   * - ``ring_*``
     - south, below gap23
     - clk_ring
     - 16 ns in and out
   * - ``scan_*``, ``test_mode``, clocks, resets
     - south, below gap23
     - clk_core in shift
     - 16 ns

Port budgets count from the mean clock arrival at the block's registers, so the chip's tree must
deliver clk_core to the block's clock pin with the latency given in the Liberty view.

Power
-----

The block's supply pins are its met4 straps (VPWR and VGND). Met5 belongs to the chip grid, whose
straps must run horizontally across the block and join every met4 strap they cross. We assume chip
met5 straps of each net every 180 um, and the static IR drop of the block is computed with feed
points only at those crossings. A chip grid with a wider pitch must be checked again. The block's
share of the drop is held to 3% per rail with each SRAM taken at 5 mW above its Liberty power.

Pin order
---------

The pin order is set by the layout flow (``flow/pins.tcl``) and is part of the hand-off. Each
interface keeps its bus bits together and in order along its edge. ``doc/pin_order.rst`` lists
every signal pin with its edge, position and layer, generated from the placed design by
``make pin-order``: 48 pins on the west edge, 81 on the north, 76 on the east and 40 on the south.
