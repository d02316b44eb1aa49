r94 to r97: read data through a core reset, the layout rebuilt, and release 1.8
===============================================================================

The ring node's setup misses on its result data at a core reset (run record "Timing-annotated
simulation of the routed netlists") led to a reading of the RTL: the core reset cleared the
register bank's read data and acknowledge at once, while the ring node still saw the acknowledge
through its two-flop synchronizer and took the read data at the next ring edge. A read cut in that
window answered status 0x00 with cleared bits.

Bench and RTL
-------------

- Commit ``3b9dabc`` adds to ``ring_resets`` a sweep that asserts ``rst_core_n`` in each of the 16
  clk_core cycles after a read of ID, 0.7 ns after the edge, for six cycles. A response must carry
  status 0x00 with 0xC2, or status 0x01 or 0x03, and the sweep must reach both sides of the
  acknowledge. On the frozen RTL the run failed: offsets 8 to 13 returned 0x00 with status 0x00
  (``make sim`` with the run alone, 6 errors).
- Commit ``8e8372b`` takes the reset off the read data. It keeps the value of its access and
  changes only in the next access, which starts no sooner than four clk_core edges after the core
  reset ends. The run then passes on the RTL (11 offsets with status 0x00 and 0xC2, 5 timeouts),
  and all 12 runs, the four-state check and CI pass (CI 10 of 10 on ``8e8372b`` and on
  ``8d95ce7``). The l1d interface, section Resets, states the outcome, with the case that it does
  not cover: after a core reset shorter than 32 ns the next access may load new read data while
  the ring node takes it, and each bit may then come from either read. No run checks that case.

Runs
----

Every run made the layout from synthesis with four threads and the flow's pinned route threads.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - run
     - commit
     - result
   * - r94
     - ``8e8372b``
     - the new netlist (35,052 cells against 34,798) through the unchanged flow: final DEF
       ``aeda2b7d``, the same in two builds. Sign-off: ``SIGNOFF PASS`` for ``l1d`` (29), and
       ``SIGNOFF FAIL`` for ``l1d_eco`` on ``electrical`` (4 pins over the slew limit, worst
       ``eco_28549_/B2`` 1.167 ns against 1 ns at ss). Own checks: clock insertion 3.422 ns and
       skew 0.308 ns at ss over the plan's 3.0 and 0.3 ns, the routed channel count 76.0% at
       gap23 top, and the trial global route 16,811 horizontal and 2,419 vertical tracks in the
       spine with 1 to 26 in seven channel halves.
   * - r95
     - ``07f0eae``
     - the routed stage sizes the mouth buffers of gated clock branches (below): skew at ss 0.268
       ns, final DEF ``5c9d3b6f``; ``l1d`` passes, and ``l1d_eco`` fails as in r94.
   * - r96
     - ``07f0eae`` with the parser in a placement region at the spine's west end, not committed
     - trial global route: spine 12,874 and 1,989 tracks, channel halves up to 104 (east bottom,
       vertical), 87 at ch34 bottom. Carried on through the routed stage (commit ``b9d925d`` with
       the same region), the routed channel count read 88.3% at ch34 bottom and 88.1% at gap45
       top, with setup +0.098 and hold +0.121 ns in the routed repair; not kept.
   * - r97
     - ``8d95ce7``
     - ``make signoff`` from a clean checkout, with the ECO stage's routed slew step (below):
       ``SIGNOFF PASS`` for ``l1d`` and for ``l1d_eco`` (29 each); the own checks fail on the
       clock insertion, the overflow and the routed channel count only. Release 1.8.

Skew: clock branches behind mouth buffers
-----------------------------------------

In r94 the earliest registers at ss were the ten ``u_preamble_reader.cell_3t4t`` flops at 3.114
to 3.127 ns, behind ``mouth_ch34_top45909``, a buf_4 that the mouth repair had put on the
preamble reader's gated clock net ``_01851_`` where it crosses ch34 top. The tree builder then built
the branch behind it on its own, and the next earliest register arrived at 3.153 ns. The latest
were the parser's ``g_slice[7].entry`` flops behind their clock gate at 3.422 ns. The routed stage
now finds the registers behind every mouth buffer (ten such branches here) and sizes a buffer whose
branch leads all other registers by more than 20 ps, choosing the size that brings its earliest
register nearest the others' earliest without passing the others' latest. ``mouth_ch34_top45909``
became buf_1. At ss the skew fell from 0.308 to 0.268 ns with the insertion unchanged (3.422 ns),
and the repair's own setup and hold (+0.097, +0.123 ns) did not move. The buffer was placed and
routed again alone. The rule keeps the mouth repair's buffers on clock nets, which is where the
cause lies; taking clock nets out of the mouth repair would change every stage from the repair on
and was not tried.

ECO revision: routed slew of the changed nets
---------------------------------------------

On the bases of r94 and r95 the ECO's copied read-mux gate ``eco_28549_`` stood 63 um east of the
base gate that it replaced and took a 268 um route from the base buffer ``load_slew49389``, a
buf_1 (164 um in the base). The ECO's repair runs on placement estimates with a 30% margin, and
the route came out longer than that margin covers. A second copied gate drove 1.09 ns. After the
ECO's detailed route the stage now extracts the design and gives the driver of each changed signal
net above ``routed_max_transition`` (0.9 ns) the smallest larger drive of its own function that
brings the net under it, then places and routes it again. In r97 it sized four drivers:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - slew at ss before, after (ns)
   * - ``net49381``
     - ``load_slew49389`` buf_1 to buf_2
     - 1.146, 0.479
   * - ``eco_02323_``
     - ``eco_28548_`` a22oi_1 to a22oi_2
     - 1.093, 0.661
   * - ``net50984``
     - ``load_slew51328`` buf_1 to buf_2
     - 0.918, 0.388
   * - ``u_ring_node.hold_wdata[4]``
     - the hold register, sedfxtp_1 to sedfxtp_2
     - 0.955, 0.539

The cell count reads 134 added, 47 removed, 7 resized and 5 moved: 139 added or moved against
the limit of 200.

Release 1.8 (r97)
-----------------

``make signoff`` ran in a clean checkout of ``8d95ce7`` with four threads, then ``make views`` and
``make views-eco`` (both pass). Final DEFs ``5c9d3b6f`` (base) and ``2720d04a`` (ECO), GDS
``c0f3f387`` and ``45f7dbaa``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7 (r72, r92, r93)
     - release 1.8 (r97)
   * - setup func at ss, tt, ff (ns)
     - +0.501, +4.285, +4.812
     - +0.237, +3.933, +4.778
   * - setup shift at ss, tt, ff (ns)
     - +1.431, +4.363, +5.365
     - +1.738, +4.462, +5.365
   * - hold at ss, tt, ff (ns)
     - +0.509, +0.229, +0.113
     - +0.527, +0.226, +0.098
   * - TNS
     - 0
     - 0
   * - clock insertion at ss, skew at ss, tt, ff (ns)
     - 3.541; 0.256, 0.156, 0.100
     - 3.422; 0.268, 0.169, 0.118
   * - trial global route, spine (tracks)
     - 10,144 H, 1,303 V
     - 16,811 H, 2,419 V
   * - trial global route, channel halves
     - gap45 bottom 10, ch12 bottom 3, gap45 top 3, ch34 bottom 2, ch12 top 1, ch34 top 1
     - gap23 bottom 26, ch12 bottom 18, ch12 top 15, gap45 top 4, ch34 bottom 3, gap45 bottom 3,
       ch34 top 2
   * - channel mouths on the routed layout
     - 70.5% (gap45 top)
     - 76.0% (gap23 top), then 71.1% (ch12 top)
   * - static IR drop VPWR, VGND
     - 1.22% (21.9 mV), 0.25% (4.45 mV)
     - 1.22% (21.9 mV), 0.25% (4.52 mV)
   * - DRC, LVS, antennas, router violations
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - synthesized cells, cell area
     - 34,798, 553,558 um2
     - 35,052, 558,298 um2
   * - utilization (Floorplan definition)
     - 48.55%
     - 48.66%
   * - spine density placed, with tree and repair
     - 75.6%, 83.1%
     - 75.4%, 82.9%
   * - widest spine cut (placed)
     - 633 nets at x = 1,775 um
     - 656 nets at x = 1,800 um
   * - header_cycles
     - 1,038
     - 1,038
   * - SRAM and slice read paths, worst setup and hold (ns)
     - 2.071 (tdi_out port), 0.228
     - 1.904 (tdi_out port), 0.187 (address into 3B at ff)
   * - ECO cells added or moved
     - 138
     - 139

The channel halves' overflow in the table counts horizontal and vertical tracks together. Setup in
func at ss lost 0.264 ns, still positive. The ECO revision's sign-off gives the same setup and
hold within 2 ps.

The routed channel count
------------------------

The count on the final DEF reads 53 nets at gap23 top against 41 on the placed, repaired and
clock-tree layouts, 76.0% of the mouth's usable tracks. The twelve nets that it adds are those of
the routed repair's buffers. Tracing them (``load_slew51192`` to ``load_slew51281``) shows long
spine nets that the router took around the spine: an ``eq_*`` input bit from the west edge at
y = 835 um, bound for a cell mapper register at x = 792 um in the spine, runs up ch12 top to the
die's north edge, east to gap23 and down gap23 into the spine; ch12 top mouth buffers' nets to
loads under gap23 run the same way. The repair then buffered them inside gap23 top. The net
traffic script on r97's placement puts the parser's crossings at 384 to 394 nets on the cuts at
x = 375 to 475 um (budget 492 with the other traffic, 518 at most), where release 1.7 had at most
351, so the spine's west half has no room for these nets. The count takes a net with a cell in the half and one beyond for a mouth crossing, so some of the
twelve reach the half along the die's north edge and never cross the mouth line, while a net that
only passes through a half is not counted at all. A reading of the routed wires themselves (met2
and met4 segments across each mouth line, counted from the DEF by a script written for this
reading and not committed) gives:

.. list-table::
   :header-rows: 1

   * - mouth
     - routed wires, r97
     - of the count's usable tracks
     - of the tracks free of straps
     - release 1.7 (r86 DEF), same two shares
   * - ch12 top
     - 117
     - 92.5%
     - 65.7%
     - 52.2%, 37.1%
   * - gap45 top
     - 66
     - 89.4%
     - 63.5%
     - 75.9%, 53.8%
   * - ch34 bottom
     - 97
     - 69.0%
     - 49.0%
     - 73.3%, 52.0%
   * - gap23 top
     - 44
     - 63.1%
     - 44.9%
     - 57.4%, 40.8%

So the detours load ch12 top and gap45 top well beyond what the count sees, and by this reading
against the count's usable tracks release 1.7 was also above 75% at gap45 top (75.9%). The usable
tracks take off the global route's layer adjustment, which the routed wires need not leave, so the
share of the tracks free of straps (at most 65.7%) is the physical one; the detailed route closed
with no violation and DRC passes. The project's count stays the check, and it fails. r96 put the parser
back at the west end as a placement region: the spine fell to 12,874 tracks but the channel halves
rose to 104, as in the fifth overflow attempt (run record r75), and the routed count rose to 88.3%
at ch34 bottom and 88.1% at gap45 top, so the region was not kept. No
other attempt was made; the miss stands in ``signoff/pending`` with this cause.

Timing-annotated simulation
---------------------------

The bench with SDF delays and timing checks ran at ss, tt and ff on both revisions' r97 layouts
(run record "Timing-annotated simulation of the routed netlists", section "Layouts of commit
8d95ce7"). Every bench passed, and no setup miss on the ring node's result data was reported. The
runs that fail do so on rows at core reset assertions, as before.

Record
------

Excerpts of r97's logs (``build/logs/signoff_base.log``, ``signoff_eco.log`` and the own checks
of ``make signoff``)::

    SIGNOFF PASS l1d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS l1d_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    ir    drop/VPWR 1.2177 % (at most 3), 21.9 mV at u_slice_buffer.u_sram_3b.u_macro
          drop/VGND 0.25117 % (at most 3), 4.52 mV at u_slice_buffer.u_sram_2b.u_macro
    gap23    top         53     31.50   76.0%     35.24  over
    a channel mouth is above 75% of its usable tracks
    spine                 16811         2419       7354         11
    clk_core     9410   3.153   3.271   3.422   0.268
    FAIL  clk_core insertion 3.422 ns over the budget of 3.000 ns
    PASS  139 cells added or moved, limit 200

r94's ECO sign-off, before the routed slew step::

    FAIL  electrical   17 of 19 items passed, 272 s
            fail slew/func/ss_100C_1v60: 4 pins over; worst eco_28549_/B2 1.167 ns (at most 1)
    SIGNOFF FAIL l1d_eco (not signed off): 28 passed; failed: electrical

The three largest classes of failure in r97 are the project's own checks: the overflow per region
(spine and seven channel halves), the clock insertion at ss (one budget), and the routed channel
count (one mouth). The sign-off command fails nothing.
