l1d integration notes
=====================

``l1d`` is hardened once and placed between the equalizer (west) and the time de-interleaver
(east), below the shared LDPC/BCH decoder and the demapper (north), with the register ring on the
south side. The block routes on li1 to met4 and leaves met5 to the chip, whose supply straps join
the block's met4 straps from above. These notes give what the chip must provide and what it gets.
Port behaviour is specified in *l1d interface*.

Outline and pins
----------------

The die is 2,343.24 um wide and 1,672.80 um high, with its origin at the lower left corner. The
abstract blocks li1 to met4 over the whole outline, so the chip has only met5 over the block.

Every signal pin sits on the die edge, 0.14 um wide and 0.49 um deep on met2, and 0.30 um wide
and 0.80 um deep on met3. Each interface keeps its bus bits together and in order along its edge,
from bit 0 at the west or south end. The abstract carries each pin's antenna areas and ratios.

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - pins
     - layer
   * - west, at the spine
     - ``eq_*``
     - 48
     - met3
   * - north, above gap23 and gap45
     - ``fec_*``, ``dmp_*``
     - 81
     - met2
   * - east, at the spine
     - ``tdi_*``
     - 76
     - met3
   * - south, below gap23
     - ``ring_*``, ``scan_*``, ``test_mode``, clocks, resets
     - 40
     - met2

The position of every pin is listed in *Pin order*, which ``make pin-order`` generates from the
placed design. The order is part of the hand-off, so a change to it is a change of the interface.

Power
-----

The supply pins are the block's vertical met4 straps, VPWR and VGND, 1.6 um wide. The straps of
each net repeat every 27.2 um, with the two nets interleaved, over the spine and down the channels.
The chip's met5 straps must run horizontally across the block and join, by via4, every met4 strap
of their own net that they cross. Those crossings are the only feed points of the block's grid.

We size the grid for chip met5 straps of each net every 180 um. The static IR-drop check places
the VPWR straps 45 um and the VGND straps 135 um above the die's bottom edge, plus multiples of
180 um. A chip grid with a wider pitch or another offset must be checked again.

The logic is expected to draw 20 to 40 mW and the ten SRAMs about 70 mW, so each rail carries
about 60 mA at 1.8 V. The static IR-drop limit of 3% applies from the chip's supply to every cell
of the block. Because the two drops add, the limit is shared:

.. list-table::
   :header-rows: 1

   * - part
     - share
     - at 1.8 V
     - measured
   * - block, from the met5 crossings to its cells and SRAM pins
     - 1.5%
     - 27 mV
     - by the sign-off IR check, each SRAM taken at its Liberty power plus 5 mW
   * - chip, from its supply to every met5 crossing over the block
     - 1.5%
     - 27 mV
     - by the chip

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - requirement
   * - ``clk_core``
     - 12.15 ns in functional mode and 40 ns in scan shift, 50% duty cycle, driven as from a
       clkbuf_4
   * - ``clk_ring``
     - 40 ns in both modes, asynchronous to clk_core, driven as from a clkbuf_4
   * - ``rst_core_n``, ``rst_ring_n``
     - active low, asserted and released at any time, each on its own
   * - ``scan_en``, ``test_mode``
     - both 0 in functional operation

The block's constraints take 0.365 ns of setup and 0.05 ns of hold uncertainty on both clocks. The
SRAM read path starts at the falling edge of clk_core, so a duty-cycle error at the chip level
comes straight off that path's slack.

The clk_core tree inside the block starts at its pin under gap23, and each Liberty view gives its
latency to the registers as the pin's clock-tree path. In both revisions' layouts of run r112
(release 2.1) the mean register arrival is 3.56 ns at ss, 2.00 ns at tt and 1.35 ns at ff for
clk_core, and 1.96, 1.11 and 0.75 ns for clk_ring, as the sign-off command reads them. The ss
model gives the clk_core pin a clock-tree path of 3.29 to 4.27 ns (least to greatest, over its
range of input slew). This is more than the
specification's insertion aim of 3.0 ns at ss. The chip's tree must deliver each clock to the
block's pin earlier than to the partners' registers by that latency, since the port budgets below
count from the block's registers.

Both resets assert asynchronously and are released through a two-flop synchronizer in their own
domain. The pin may rise while the clock stands, and the domain leaves reset on the second edge
of its clock. The ring node also samples the core reset on clk_ring. While the core is
in reset, the link-up outputs are low and the ring answers core accesses with a refusal. In test
mode each reset goes from its pin straight to its registers.

Links
-----

The flow-controlled links use credits (*l1d interface*, section *Links and credits*). The partner
of each link must

- grant its full credit once the link is up (its own peer-up output and our link-up both high),
  and again after any reset of either side,
- clear its credit state and drop a transfer in flight while the link is down,
- grant at most 255 credits,
- on the FEC link, send the BCH status with the first byte of a block and abandon a codeword cut
  by a reset,
- on the tdi links, return the frame and set marks with the cell that carried them out,
- on tdi_out, grant credit fast enough that at most four finished symbols wait, and hold the
  set marks of at most four set changes at once.

Each ``*_peer_up`` input passes a two-flop synchronizer inside the block and may change at any
time. A partner holds its peer-up low for at least four clk_core cycles. The block sees a drop
two or three cycles late, a transfer that it makes in the third cycle reaches the partner in the
fourth, and a drop shorter than a cycle may be missed.

Port timing
-----------

Every input lands on a flop and every output leaves from one. Budgets count from the mean arrival
of the port's clock at the block's registers. An input budget is the latest arrival after the
clock edge, and an output budget is the time the outside needs before the next edge. Hold is
checked with nothing outside (a minimum of 0 ns), so the chip must keep a partner's clock from
leading the block's registers by more than the partner's clock-to-output and wire delay.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input
     - output
     - load
   * - ``eq_*``
     - clk_core
     - 4.9 ns
     -
     -
   * - ``tdi_*``
     - clk_core
     - 4.9 ns
     - 4.9 ns
     - 10 fF
   * - ``fec_*``, ``dmp_*``
     - clk_core
     - 6.1 ns
     - 6.1 ns
     - 20 fF
   * - ``ring_*``
     - clk_ring
     - 16 ns
     - 16 ns
     - 10 fF
   * - ``scan_in[0:6]``, ``scan_out[0:6]``, ``scan_en``, ``test_mode``
     - clk_core
     - 40% of the period
     - 40% of the period
     - 10 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - clk_ring
     - 16 ns
     - 16 ns
     - 10 fF

Every input is driven as from a buf_2. The ``*_peer_up`` inputs and both resets are asynchronous
and need no budget at the chip. Inside the block a peer-up input reaches its synchronizer within
6.0 ns and a reset reaches its registers within 8.0 ns, which bounds the reset tree in test mode.

Scan chains and test mode
-------------------------

The block has full scan with eight chains. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``
and shifts on the rising edge of its clock.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain, base
     - flops per chain, ECO
   * - 0 to 5
     - clk_core
     - 1,362
     - 1,362, but 1,363 in chain 2 and 1,369 in chain 3
   * - 6
     - clk_core
     - 1,358
     - 1,358
   * - 7
     - clk_ring
     - 155
     - 155

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - functional
     - 0
     - 0
     - 12.15 ns and 40 ns
   * - scan shift
     - 1
     - 1
     - 40 ns on both
   * - capture
     - 0
     - 1
     - 40 ns on both, as in shift

In shift every clock gate is open and every flop takes its scan input. In capture the resets come
from their pins, and the functional mode's timing at 12.15 ns covers every other path. A load
takes 1,362 shift cycles in the base revision and 1,369 in the ECO revision, about 54.5 and 54.8 us
at 40 ns (stitch reports of run r112).

Hand-off views
--------------

Each revision is handed off as the views below, built from the routed database of its layout
folder into ``build/views/REVISION`` (``base`` or ``eco``). They are build products and are not
kept in the repository.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``l1d.gds``
     - layout, with the pin shapes also drawn so that the chip's wires meet them
   * - ``l1d.lef``
     - abstract: signal pins, VPWR and VGND pins on the met4 straps, obstructions over li1 to met4
   * - ``l1d.v``
     - routed netlist without tap and fill cells
   * - ``l1d_ss_100C_1v60.lib``, ``l1d_tt_025C_1v80.lib``, ``l1d_ff_n40C_1v95.lib``
     - timing models at the three corners
   * - ``l1d_ss_100C_1v60.spef``, ``l1d_tt_025C_1v80.spef``, ``l1d_ff_n40C_1v95.spef``
     - parasitics, extracted with the PDK's maximum, nominal and minimum RC rules
   * - ``l1d_func.sdc``, ``l1d_shift.sdc``
     - the block's constraints in each mode

``make views`` builds them from ``build/layout``, running the layout stages that are out of date.
``make views-eco`` builds the ECO layout from the base layout first and then the same views from
it into ``build/views/eco``. Each target
ends with a check against the routed database. The abstract must have every port and both
supplies, each model every port, each SPEF every net of two pins or more and the netlist every
cell but taps and fill, and the GDS must span exactly the abstract's outline. The report, with the
size of each view, is ``work/check.txt``.

The SRAM has a single timing view, typical at 1.8 V and 25 C. The macro arcs of the ss and ff
models, and every ss or ff figure of a path through a macro, use that view with its delays derated
by 0.90 early and 1.10 late, so they are estimates.

Each timing model is written in a session with only its own corner loaded. With several corners
loaded, the fast model got the slow corner's clock-to-output, which hides hold misses at the chip
level. The check therefore also reads each model's clock-to-output at every output (the larger of
rise and fall at the least slew and load) and fails unless it falls from ss to tt to ff at each. The models see no driving cell on any port, because the writer counts a port's driver into
every arc from it. They are written with scan_en and test_mode free, so that they hold the arcs
of both modes. The SDC files are written from the routed block with its clock arrivals resolved,
and each is read back and must give the same slack as the block's own constraints.

Revisions
---------

The ECO revision changes the function behind ``eq_noise`` and nothing of the interface's shape.

.. list-table::
   :header-rows: 1

   * -
     - base
     - eco
   * - ``eq_noise``
     - ignored
     - a flagged cell's CSI is written to the slice buffer as zero
   * - STATUS bit 4
     - reserved, reads 0
     - NOISE, sticky, set when a symbol of the wanted slice has more than 64 flagged cells, cleared
       by writing 1
   * - pins, macros, power grid, clock tree
     - as placed
     - unchanged; eight new flops on existing clock leaf nets and scan chains
   * - VERSION
     - 0x01
     - 0x02

The chip takes the ECO revision's GDS, netlist, models and SPEF, since these change with the
logic. Its abstract matches the base revision's, so the chip's floorplan, routing to the pins and
supply grid stay as they are.
