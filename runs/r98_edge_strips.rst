r98 to r102: the edge strips closed, and release 1.9
====================================================

The routed channel count of release 1.8 read 76.0% at gap23 top (run record r94). The twelve nets
that the routed repair added there were buffers on long spine nets that the router had taken up
ch12 top, along the die's north edge and down gap23 top. This record traces that path to its
cause, closes it, and gives the release that followed. It is the second attempt at the routed
channel count, after the parser region of r96.

The edge strips
---------------

The top macros end at y = 1,665.02 um and the die at 1,672.80 um; the bottom macros start at
5.44 um. These strips, 7.8 and 5.4 um high, hold no rows, but every signal layer is open there, so
they join the far ends of all channels along the die's edge. A reading of r97's routes found
wires of 44 nets in the north strip, 51 in the south strip and 11 in the west strip (between the
die's west edge and 1T and 1B), outside the channels' spans:

- the tie nets of each macro's port-1 pins on its die-side edge (``addr1[2]`` to ``addr1[6]`` and
  ``csb1``, 68 to 97 um and 20.8 um from the macro's corners) and of ``addr1[0]``, ``addr1[1]``
  and ``clk1`` on 1T's and 1B's long edges that face the die's west edge, reached along the west
  strip;
- the clock tree's roots: ``clknet_0_clk_core`` from the root buffer at the pin under gap23 along
  the south strip to the tree's first buffer in ch34 bottom, and ``clknet_0_clk_ring`` to ch12
  bottom;
- branches of the tree behind the mouth buffers on gated clock nets, which the tree builder led
  from one channel to the next: ``mouth_gap23_top_net45950`` from ch12 top to fourteen parser
  registers in gap23 top's port rows, ``mouth_gap45_top_net45953`` from the east channel to two
  registers at gap45 top;
- spine nets: an ``eq_`` input from the west edge up the west strip, along the north strip and
  down ch12 top; mouth buffers' nets from ch12 top and ch12 bottom to loads in the spine under
  gap23 and ch34; and the twelve nets that the routed repair buffered in gap23 top.

A spine net routed this way enters a channel half that holds none of its cells and leaves through
another, so it takes tracks at two mouths and needs the repair's buffers for its length. The
spine is full (the trial global route overflows 16,811 horizontal tracks there), so the router
takes every track that it finds around it.

``flow/strips.tcl`` now closes the strip over each macro named in ``edge_strip_cuts`` on met1 to
met4, from the macro's edge to the die's edge, over the widest stretch of that edge free of pins,
10 um (``strip_pin_clearance``) clear of them. Each macro keeps its die-side pins reachable from the
channel beside them, and a channel's far end then serves only its own cells and those pins. The
trial global route and the route stage both close the strips, so that the overflow per region is
read on the same layout that is routed.

Runs
----

Every run started from r97's clock tree layout (``10_cts_repair``, commit ``8d95ce7``), since
nothing before the trial global route changed, except r99.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - run
     - change
     - result
   * - r98
     - the strips over all five top macros closed
     - trial global route: spine 16,419 H and 2,393 V (r97: 16,811 and 2,419), gap23 bottom from
       26 tracks to 0, channel halves 4 to 16 tracks in six halves. The route stage stopped after
       5 rounds with 592 violations, all in the spine beside gap45 (x = 1,786 to 1,831 um); the
       routed stage closed them. Routed channel count: gap23 top 58.8%, at most 74.6% (gap23
       bottom). Clock at ss: insertion 3.653 ns and skew 0.509 ns, both over. The two registers
       behind ``mouth_gap45_top_net45953`` (``u_header_tracker.in_dmp_credit``,
       ``u_dmp_peer_sync.stage1_reg``) came at 3.653 ns against at most 3.356 ns for every other:
       their branch runs from the mouth buffer in the spine 400 um east, up the east channel, and
       back 430 um west to gap45 top, and its last wire now went round through the spine.
   * - r99
     - r98, and the mouth repair leaves clock nets alone (from the repair stage on, not committed)
     - 319 mouth buffers against 330, 78 clock nets left to the tree builder. Clock at ss:
       insertion 4.239 ns, skew 0.733 ns, and three macros' clk0 out of budget (5T -0.708 ns, 1T
       +0.173, 2T +0.154); routed channel count 81.9% at ch34 bottom. The mouth buffers on gated
       clock nets give the tree builder roots that it balances well; without them it does worse.
       Not kept.
   * - r100
     - the strips over 1T to 4T closed; 5T's stays open for the branch of r98
     - trial global route as in r98 (the same figures to the track). Route stage: 478 violations
       after 5 rounds, closed by the routed stage. Routed channel count at most 71.7% (gap23
       bottom), gap23 top 58.8%. Clock at ss: skew 0.312 ns, over by 12 ps: the fourteen parser
       registers behind ``mouth_gap23_top45958`` came at 3.468 ns against at most 3.367 ns for
       every other, since their branch from ch12 top to gap23 top, which ran along the north
       strip in r97, now ran through the spine. Setup and hold in the routed repair +0.324 and
       +0.107 ns (r97: +0.097 and +0.123).
   * - r101
     - r100, and the routed stage sizes a mouth buffer whose branch lags (commit ``c59ba26``)
     - ``mouth_gap23_top45958`` buf_4 to buf_8: its registers at 3.419 ns. Clock at ss: insertion
       3.419 ns, skew 0.263 ns; tt 0.167 ns, ff 0.115 ns; every macro's clk0 within 0.131 ns. The
       routed channel count as in r100. Final DEF ``71ee54dd``.
   * - r102
     - ``make signoff`` from a clean checkout of ``c59ba26``
     - the same final DEF as r101 (``71ee54dd``); results below.

After release 1.9 one more run tried the bottom strips that carry no clock net:

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - run
     - change
     - result
   * - r103
     - r101, and the strips over 1B, 4B and 5B closed too (from the trial global route on, not
       committed)
     - trial global route: spine 16,394 H and 2,403 V, channel halves up to 17 tracks (ch12 top
       and ch12 bottom). Routed channel count at most 71.8% (gap45 top), gap23 bottom unchanged
       at 71.7%, since its nets come over the strips over 2B and 3B, which stay open. The wire
       report rose at ch12 top to 90.9% and at gap45 top to 89.4%. Clock at ss: insertion 3.380
       ns, skew 0.222 ns; setup in the routed repair +0.089 ns (r101: +0.324). No mouth gained,
       and the run was not kept.

The lagging branch
------------------

The routed stage already sized a mouth buffer whose clock branch leads every other register
(run record r94). It now also sizes one whose branch's latest register comes more than
``branch_clock_lead`` (20 ps) after every other register's latest, choosing the size among
``mouth_branch_buffers`` that brings it nearest the others' latest without its earliest register
passing the others' earliest. Tried on r100's routed database at ss with its own extraction,
``mouth_gap23_top45958`` as buf_6, buf_8, buf_12 and buf_16 gave 3.427, 3.422, 3.424 and 3.434
ns at its registers, against 3.468 ns as buf_4; the stage's list ends at buf_8.

Routed wires across the mouths
------------------------------

``make mouth-wires`` reads the routed met2 and met4 segments across each mouth line (a report
beside the count, with no verdict). On the final DEFs:

.. list-table::
   :header-rows: 1

   * - mouth
     - r97 wires, share of the count's usable tracks
     - r101 wires, share
   * - ch12 top
     - 117, 92.5%
     - 110, 87.0%
   * - gap45 top
     - 66, 89.4%
     - 61, 82.7%
   * - ch34 bottom
     - 97, 69.0%
     - 91, 64.8%
   * - gap23 top
     - 44, 63.1%
     - 41, 58.8%

Against the tracks free of straps, ch12 top reads 61.8% and gap45 top 58.7% in r101. The routes
at ch12 top and gap45 top still cross the mouth line more often than the count's nets (110 wires
of 90 nets at ch12 top, against 72 nets counted); which of them are through traffic was not traced.

Release 1.9 (r102)
------------------

``make signoff`` ran in a clean checkout of ``c59ba26`` with four threads, then ``make views`` and
``make views-eco`` (both pass); CI passed 10 of 10 steps on the same commit. The layout before the
trial global route is r97's, bit for bit (the stages up to the clock tree repair have the same
inputs). Final DEFs ``71ee54dd`` (base, the same as r101) and ``fdc1421f`` (ECO), GDS ``d86bcc89``
and ``9ee22bb0``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.8 (r97)
     - release 1.9 (r102)
   * - setup func at ss, tt, ff (ns)
     - +0.237, +3.933, +4.778
     - +0.497, +4.387, +4.774
   * - setup shift at ss, tt, ff (ns)
     - +1.738, +4.462, +5.365
     - +1.615, +4.454, +5.213
   * - hold at ss, tt, ff (ns)
     - +0.527, +0.226, +0.098
     - +0.534, +0.242, +0.107
   * - TNS
     - 0
     - 0
   * - clock insertion at ss; skew at ss, tt, ff (ns), the project's check
     - 3.422; 0.268, 0.169, 0.118
     - 3.419; 0.263, 0.167, 0.115
   * - the sign-off command's clock latency and skew figures (ns)
     - 3.31, 0.251
     - 3.32, 0.324
   * - each macro's clk0 against its capture flops at ss
     - within 0.092 ns
     - within 0.131 ns (4T)
   * - trial global route, spine (tracks)
     - 16,811 H, 2,419 V
     - 16,419 H, 2,393 V
   * - trial global route, channel halves (H and V together)
     - gap23 bottom 26, ch12 bottom 18, ch12 top 15, gap45 top 4, ch34 bottom 3, gap45 bottom 3,
       ch34 top 2
     - ch12 bottom 16, ch12 top 13, ch34 bottom 4, gap45 bottom 4, gap45 top 4, ch34 top 3
   * - route stage's end
     - 105 violations after 20 rounds
     - 478 violations after 5 rounds (the router stopped: violations that do not move); its
       five largest groups at x = 1,781 to 1,836 um in the spine
   * - channel mouths on the routed layout
     - 76.0% (gap23 top), then 71.1% (ch12 top)
     - 71.7% (gap23 bottom), then 69.1% (gap45 top); gap23 top 58.8%
   * - static IR drop VPWR, VGND
     - 1.22% (21.9 mV), 0.25% (4.52 mV)
     - 1.22% (21.9 mV), 0.25% (4.52 mV)
   * - DRC, LVS, antennas, router violations
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - synthesized cells; cell area in sign-off
     - 35,052; 558,298 um2
     - 35,052; 557,377 um2
   * - utilization, spine density, widest spine cut (placed)
     - 48.66%; 75.4%, 82.9%; 656 nets at x = 1,800 um
     - the same placement
   * - header_cycles
     - 1,038
     - 1,038
   * - SRAM and slice read paths, worst setup and hold (ns)
     - 1.904 (tdi_out port), 0.187 (address into 3B at ff)
     - 2.178 (tdi_out port), 0.190 (address into 3B at ff)
   * - ECO room: density against the block's; leaves
     - 37.3% against 64.2%; 13 leaves at 80 to 121 ps
     - 37.5% against 64.1%; 13 leaves at 80 to 122 ps
   * - ECO cells: added, removed, resized, moved; added or moved
     - 134, 47, 7, 5; 139
     - 134, 47, 4, 3; 137
   * - mutants (control), lines, branches
     - 96.7% (95%), 97.0%, 94.5%
     - 96.7% (95%), 97.0%, 94.5%

The project's clock check reads register arrivals at ss without derates; the sign-off command's
skew figure is its own measure, which read 0.251 ns on r97 and 0.324 ns here. It is no limit of
the sign-off, whose ``clocks`` check passes, and what it spans was not traced. The ECO revision's
sign-off gives setup and hold within 3 ps of the base, and skew 0.333 ns by the same figure.

Record
------

Excerpts of r102's logs (``build/logs/signoff_base.log``, ``signoff_eco.log`` and the own checks
of ``make signoff``)::

    SIGNOFF PASS l1d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS l1d_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    ir    drop/VGND 0.25133 % (at most 3), 4.52 mV at u_slice_buffer.u_sram_2b.u_macro
          drop/VPWR 1.2177 % (at most 3), 21.9 mV at u_slice_buffer.u_sram_3b.u_macro
    gap23    bottom      50     31.50   71.7%     33.53
    global-route overflow in ch12 bottom: 3 horizontal, 13 vertical; ch12 top: 4 horizontal,
      9 vertical; ch34 bottom: 2 horizontal, 2 vertical; ch34 top: 3 horizontal, 0 vertical;
      gap45 bottom: 3 horizontal, 1 vertical; gap45 top: 4 horizontal, 0 vertical;
      spine: 16419 horizontal, 2393 vertical
    clk_core     9410   3.156   3.266   3.419   0.263
    FAIL  clk_core insertion 3.419 ns over the budget of 3.000 ns
    PASS  137 cells added or moved, limit 200

The two largest classes of failure in r102 are the project's own checks: the overflow per region
(spine and six channel halves) and the clock insertion at ss (one budget). The routed channel count
passes on the placed, repaired, clock-tree and routed layouts. The sign-off command fails nothing.
