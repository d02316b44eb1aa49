r19 to r21: clock tree and repair after it
==========================================

Netlist 21af2ab60bbc70ee on the outline of r18. The flow now builds the clock trees after the
placement repair and repairs again on propagated clocks before the trial global route:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - does
   * - ``9_cts``
     - ``flow/cts.tcl``
     - clock gates to their registers, both trees, a leaf buffer on any clock net left without one
   * - ``10_cts_repair``
     - ``flow/cts_repair.tcl``
     - constraints read again with the tree built, repair of limits, setup at ss and hold at ff
   * - ``11_groute``
     - ``flow/groute.tcl``
     - trial global route, overflow by channel as before

``make cts`` runs the first two, ``make timing`` and ``make clocks`` report on ``10_cts_repair``.
Every figure below is at placement parasitics. From r19 on, the setup and hold columns of
``runs.csv`` are read with propagated clocks, so they do not compare directly with r18.

Tree
----

The tree builder takes both clocks from their ports with a skew limit of 0.3 ns, which the tool
layer passes. It balances the macros' ``clk0`` pins and the 59 gated branches against the free
registers without help. No clock net was left without a tree, so no leaf buffer was added by hand.
From ``logs/9_cts.log`` and ``timing/clocks_slow.rpt`` of r21::

    Leaf buffers added by hand: 0
    Cells added by the tree: 1011

    clock       sinks     min    mean     max    skew    slew
    clk_core     8881   4.260   4.306   4.409   0.149   0.201
    clk_ring      155   2.018   2.021   2.023   0.005   0.107

Placement had left each clock gate beside its enable logic. The decoder's lane gate, with 1,698
registers, sat 1.3 mm west of its lanes, and the preamble reader's gate 0.7 mm from its registers.
The stage now moves each gate to the centre of its registers first. In a trial on the r18 placement
with clkbuf_4, _8 and _16, that moved the builder's latency range from 4.97 to 5.43 ns to 4.84 to
5.27 ns.

The cells mattered more. With the gates moved, the builder's own choice (buffers and inverters of
every drive) gave a mean insertion of 4.04 ns at ss and 0.11 ns of skew, against 4.62 ns and
0.19 ns with clock buffers and clock inverters alone, and 5.40 ns and 0.24 ns with clkbuf_4, _8
and _16. The flow names no cells. sdlclkp_4 is now on the don't-use list, since the tree builder
had sized the preamble reader's gate up to it and the ``clock_gate`` wrapper holds sdlclkp_1 or _2.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - insertion min, mean, max
     - skew
     - clock pin slew
   * - clk_core
     - ss
     - 8,881
     - 4.260, 4.306, 4.409 ns
     - 0.149 ns
     - 0.201 ns
   * - clk_core
     - tt
     - 8,881
     - 2.424, 2.464, 2.536 ns
     - 0.112 ns
     - 0.129 ns
   * - clk_ring
     - ss
     - 155
     - 2.018, 2.021, 2.023 ns
     - 0.005 ns
     - 0.107 ns
   * - clk_ring
     - tt
     - 155
     - 1.156, 1.159, 1.163 ns
     - 0.007 ns
     - 0.073 ns

Insertion is the late rising arrival at the register clock pins, without clock gates and macros,
and skew is its spread. The 218 clk_core registers on port paths lie from 0.040 ns before to 0.094
ns after their mean at ss.

Each macro's ``clk0`` against the registers that take its read data, at ss:

.. list-table::
   :header-rows: 1

   * - macro
     - clk0
     - capture registers
     - mean
     - clk0 less mean
   * - u_sram_1t
     - 4.265
     - 32
     - 4.304
     - -0.039
   * - u_sram_2t
     - 4.259
     - 32
     - 4.306
     - -0.047
   * - u_sram_3t
     - 4.256
     - 30
     - 4.327
     - -0.071
   * - u_sram_4t
     - 4.259
     - 30
     - 4.329
     - -0.070
   * - u_sram_5t
     - 4.335
     - 30
     - 4.301
     - +0.034
   * - u_sram_1b
     - 4.299
     - 32
     - 4.326
     - -0.027
   * - u_sram_2b
     - 4.266
     - 32
     - 4.307
     - -0.041
   * - u_sram_3b
     - 4.236
     - 32
     - 4.344
     - -0.108
   * - u_sram_4b
     - 4.223
     - 32
     - 4.345
     - -0.122
   * - u_sram_5b
     - 4.282
     - 32
     - 4.301
     - -0.019

Every macro is within the 0.15 ns of the plan, so its clock pin stays on the builder's tree.

Insertion against the plan
--------------------------

The plan aims at 3.0 ns at ss with the trunk rising from the pin under gap23 to the spine. We get
4.31 ns. Two things set it:

- gap23 has no rows, so the first buffer cannot sit on the way up. The builder puts the root in
  the bottom rows of ch12, 450 um west of the pin, the next level in the bottom rows of ch34, and
  climbs ch34 to the spine. A trial with the root buffer in the spine above gap23 balanced the
  tree at 3.95 ns, but the port then drives 690 um of wire (0.13 pF) and its slew is 0.61 ns
  against the constraints' limit of 0.5 ns. The plan's trunk needs a clock driver of drive 8 at
  the port (the constraints give clkbuf_4) or a few rows in gap23.
- The decoder's 1,698 lane registers hang behind one gate. That branch reaches its registers
  3.9 ns after the port (the gate's output at 2.9 ns, then three levels), and the free registers
  are padded to match. A trial that built the free registers' tree alone from a spine root reached
  them at 3.0 ns, but left the gated branches up to 1.5 ns late and the skew at 2.4 ns.

Constraints after the tree
--------------------------

``flow/cts_repair.tcl`` reads the flow constraints with ``::clock_tree_built`` set, after a first
estimate of the wires, so that each port budget takes its reference pin from the propagated
clocks, and estimates again for the port loads. The timing reports read each mode's constraints
in the same order.

In the flow constraints, scan_en and test_mode are free. With the tree built their input delay
counts from the mean clk_core arrival (4.76 ns with the derate), and their paths into the ring
registers' scan enables and into the reset pins missed by up to 1.74 ns. From r19::

    4.860    9.622 ^ input external delay
    0.001   13.579 ^ u_ring_node.hold_wdata[0]$_DFFE_PP_/SCE (sky130_fd_sc_hd__sedfxtp_1)
   12.150   12.150   max_delay
           -1.743   slack (VIOLATED)

The set_max_delay between the clocks ignores clock latency, but the reference pin's latency stays
in the input's arrival. About 280 endpoints failed this way, all from the two ports. Both ports
are held in every sign-off mode, so no such path is timed there. Setup repair stopped at them in
r19 and r20, and the 0.2 ns margin of r20 changed nothing. From r21 the stage leaves the two
ports out of setup repair with a false path of its own, and keeps their hold checks. The
constraints were not edited.

Timing and area
---------------

.. list-table::
   :header-rows: 1

   * -
     - r18 (ideal clocks)
     - r19
     - r21
   * - func setup WNS at ss
     - 0.338 ns
     - 0.048 ns
     - 0.339 ns (``u_cell_mapper.hold_carrier``)
   * - func TNS
     - 0.000
     - 0.000
     - 0.000
   * - shift setup WNS at ss
     - 1.398 ns
     - 1.019 ns
     - 1.159 ns
   * - hold WNS at ff, func and shift
     - 0.033 ns
     - 0.111 ns
     - 0.112 ns (``tdi_in_cell`` to ``u_header_tracker.in_cell``)
   * - cells added by the tree
     -
     - 1,011
     - 1,011
   * - buffers of repair after the tree (limits, hold)
     -
     - 294, 22
     - 297, 22
   * - cell area after the tree and repair
     - 542,395 um2 (before the tree)
     - 555,147 um2
     - 555,303 um2

Setup repair after the tree only resized cells (52 in r21). Hold repair used a margin of 0.1 ns in
a session with the slow and fast corners. Cell area grew 11.6% over S with the tree and both
repairs, against the 10% that the region sizes allow for.

Route
-----

.. list-table::
   :header-rows: 1

   * - area
     - r18 H
     - r18 V
     - r21 H
     - r21 V
   * - spine
     - 18,539
     - 1,262
     - 23,343
     - 2,132
   * - ch34 top
     - 7
     - 2,373
     - 9
     - 2,450
   * - ch34 bottom
     - 11
     - 2,654
     - 67
     - 2,811
   * - ch12 bottom
     - 7
     - 421
     - 9
     - 203
   * - ch12 top
     - 4
     - 234
     - 7
     - 75
   * - others
     - 6
     - 19
     - 4
     - 10
   * - total
     - 18,574
     - 6,963
     - 23,439
     - 7,681

The tree adds 138,000 um of clock wire, most of it along the spine, where horizontal overflow rose
by a quarter. The global router dropped the non-default rule of the five top clock nets to relieve
congestion.

Channels
--------

``check-channels`` and ``check-floorplan`` pass on r21, unchanged from r18, since placement did not
change. ``check-channels`` counts ``place.def``, before any repair. The same count on ``cts.def``
fails in ch12, ch34 and east top (ch34 bottom 304 nets, 208%), and so does the count on r18's
``repair.def`` (ch34 bottom 288 nets, 197%). The tree adds about three nets a mouth. In r19's
``repair.def``, 240 of the nets across ch34 bottom pass through ``load_slew`` buffers of the
placement repair. Among them are the south ports (ring_in_data, scan_in), whose buffers found no
rows in gap23 and went to the bottom rows of ch34, from where the nets return to the spine. This is
likely the vertical overflow of ch34 that r18 left untraced.

Equivalence
-----------

The netlist after the tree and repair (``cts.v`` of r21) passes the equivalence check against the
RTL, run by hand through ``tools/equiv.sh``. As that job is set up, scan_en is held at 0 and
glitches on clocks are not looked for. ``make equiv`` still checks ``place.v`` only.

Not checked
-----------

The trial route is a global route only, with no DRC count. Timing, insertion and skew are from
placement parasitics, and the reserve of about 0.3 ns that the tree builder keeps for routing is
not yet tested. Slew violations remain on the ports under gap23 and gap45 and on their first buffers
(0.67 ns on test_mode), as after r18's repair. The flow's fanout limit of 20 also flags the tree's
leaf buffers, which drive up to 64 registers. No picture was made, since the cells did not move
visibly.
