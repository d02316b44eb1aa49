Design review
=============

The plan was reviewed before any design work, against the requirements and the plan alone. Each
finding below came with a concrete failing case. We fixed the plan for every one and eased no
requirement. A second reading of the plan later added cases S1 to S5, which were entered in the
specification and the test plan in the same way. L1 was found in the trial layouts, and the plan's
second revision (routing the spine) answers it. That revision was reviewed in the same way, which
gave V1 to V5.

The last column names the bench run (``+test=NAME``), script or flow run that covers the case.
Where that run is not yet passing, the miss is listed in ``tb/pending`` or ``signoff/pending``
and in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The in-place slice de-interleaver pairs each read with a write in one address order, but
       the slice's cell count follows the scattered-pilot phase (N, N, N+1, N+1 for a
       3,408-carrier slice). At each change one old cell is never read and one stale cell is
       sent.
     - high
     - Reader and writer each walk the same order, filtered by their own symbol's count. The
       cell mapper hands every symbol's count to the slice buffer before its first cell.
     - ``slice_narrow`` (141 Dx at GI 1/128), ``slice_notch`` (283 Dx at GI 1/64 with a notch),
       eight symbols and a frame boundary each, compared cell by cell with the model.
   * - R2
     - One decoder store shared by both header sources. L1 header cells arrive over at least
       351 cycles and cannot be stalled, so a preamble that lands during an FEC-frame decode is
       corrupted or lost. A split L1 header holds the store for a whole symbol.
     - high
     - Two combine stores. A started decode finishes, then the store completed first goes
       next, the L1 store first on a tie.
     - Decoder unit bench at LANES 16, 32 and 64 (collision, same-cycle completion, split
       header). ``workload`` prints ``header_cycles`` and fails above 2,048.
   * - R3
     - After each header decode the tracker releases the cells held back at one per cycle, on
       a demapper link with no flow control.
     - high
     - ``dmp_credit`` input. A tdi_in credit for a selected-PLP cell is issued only against a
       reserved demapper credit, so the burst stays in the time de-interleaver.
     - ``workload`` with three 16K 4096-QAM frames a symbol and a demapper taking one cell in
       nine with random stalls.
   * - R4
     - A valid and ready LLR link with a flop on every pin sees ready a cycle late and skips or
       reorders a group of four LLRs.
     - high
     - The LLR link uses credits.
     - ``fec_stalls``: the FEC model withholds credit at random, single cycles and runs.
   * - R5
     - A reset of one side is invisible on a credit link. After a core reset the partner never
       re-issues credit, or sends twice its buffer depth. A codeword cut by a reset leaves the
       decoder and the parser out of step.
     - high
     - Link-up output and synchronized peer-up input on every link. Credits are cleared and
       transfers dropped while either side is down. A cut codeword is abandoned on both sides,
       and the parser waits for ``fec_bit_first``.
     - ``reset_core``, ``reset_partners``.
   * - R6
     - With the core in reset and the ring running, a ring access raises a request that no
       acknowledge answers. A ring reset shortly after a request lets the core sample a
       changing bus.
     - high
     - The ring node refuses core accesses during a core reset with a defined status.
       Four-phase handshake with ring-side hold registers that have no reset, and no new
       request until the acknowledge is low.
     - ``ring_resets``.
   * - R7
     - Tables change while a symbol is mapped, and a failed L1 block overwrites good tables.
     - medium
     - BCH status with the first bit, a failed block is discarded whole. The parser commits
       a good block in one cycle and offers an active set that mapper and slice buffer take
       at a symbol start. Cells mapped under a superseded set leave marked bad.
     - ``l1_change``.
   * - R8
     - Two slice macros and the north port wires put 114% of the usable tracks into one
       channel.
     - high
     - Facing macros belong to one store and share write data and address. Port wires use
       the gap23 and gap45 feedthroughs. A floorplan script counts nets per channel mouth and
       holds each channel at or below 75% of its tracks.
     - Channel count at the floorplan stage, overflow per channel at the trial global route.
   * - R9
     - Placing the mapper, parser, preamble logic and correlation array west of ch34 gives
       97 to 102% density.
     - high
     - Units are assigned to regions by area at 65% density or less after the tree and
       repair. The correlation array spans the middle of the spine beside the preamble store.
     - Region density report after global placement.
   * - R10
     - The arrangement fits the 48% outline only for a cell area of at least 0.42 mm2.
     - medium
     - Utilization is measured on the globally placed design after the scan swap, with taps.
       Short width is recovered from channel traffic, never from utilization.
     - Floorplan fit check and the utilization check in CI.
   * - R11
     - The logic budget ignored clock to Q, setup and skew.
     - medium
     - Budget of 9.6 ns a cycle (eight full-adder delays) and 4.3 ns after the SRAM's falling
       edge.
     - Placed timing at ss with scan flops, clock gates, derates and uncertainty.
   * - S1
     - Preamble cells weighted by CSI before storage cannot be demapped: the amplitude bit needs
       the level and the CSI apart, and a notched cell reads as a confident inner level.
     - high
     - The store keeps unweighted 4-bit I and Q and a 2-bit CSI code. The reader scales the
       LLRs and takes code 0 as an erasure.
     - ``csi``.
   * - S2
     - A reset of the time de-interleaver alone strands the demapper credits spent on its
       outstanding tdi_in credits, and a reset of the demapper alone doubles them.
     - high
     - Reserved demapper credits return to the pool when the tdi link drops. When the demapper
       link drops, cells on older reservations are discarded and earn no second credit.
     - ``reset_partners``.
   * - S3
     - The header tracker takes a new active set at a symbol start while cells of the old set
       are still on their way back from the time de-interleaver.
     - high
     - Marks on tdi_out for the first cell of a frame and of a new set, returned on tdi_in.
       The tracker keeps the old set until the mark arrives.
     - ``l1_change``.
   * - S4
     - The ring logic reads the core reset as data although its assertion is asynchronous to
       clk_ring.
     - high
     - The synchronized core reset passes through ``sync_2ff`` on clk_ring before any ring
       logic reads it.
     - ``ring_resets`` and the crossing check.
   * - S5
     - Facing macros share one address bus, so a write to one macro of a pair and a read of the
       other in the same cycle returns the wrong row.
     - high
     - Each pair is one bank for conflicts: a write to either macro makes a read of either
       retry.
     - ``conflict``.
   * - L1
     - At 48% and 1.4:1 the two rows of macros leave a spine whose rows cannot hold the logic at
       the plan's 65% after the tree and repair. With the plan's own S of 0.38 mm2 the spine is
       about 243 um high and would reach about 70%. With the measured 0.497 mm2 it is 293 um
       high and reaches 79.7%, and the trial global route overflows by 19,785 horizontal tracks
       there (r27).
     - high
     - The arrangement, outline and utilization stay. The criterion becomes the specification's
       own (no global-route overflow in the spine, the channel halves and the feedthroughs), with
       65% as the aim. Repair growth, crossings per spine cut, channel rows and port stages in
       the feedthroughs bring the spine down (the plan, routing the spine).
     - Overflow per region after the tree and repair (``make check-overflow``) and region
       densities, in the run records from r29 on. Four attempts (r29 to r37, r53 to r63) took the
       spine from 19,785 to 10,144 horizontal tracks, a fifth (r75 to r81) found no placement of
       the transform units that does better in every region, a sixth (r87 to r91) cleared nearly
       all of the channel halves with the macro edges on the gcell grid but raised the spine, and
       the miss stays listed. The netlist of commit ``8e8372b`` placed the parser more tightly and
       raised the spine to 16,811 tracks (r94, r97); a parser region at the west end (r96) lowered
       it to 12,874 but raised the channel halves to 104. With the edge strips over 1T to 4T
       closed the spine reads 16,419 tracks and the halves at most 16 (r102).
   * - V1
     - A budget of about 170 crossing nets per cut from met3 alone cannot be met. At x = 2,100 um
       the fixed traffic (slice read merges 96, 5B write 44, 5T about 50, active set 24) already
       takes 214, and no cut through a 16-lane transform unit carries fewer than 160 nets. r05
       also shows overflow that comes with local density, not only with long nets.
     - high
     - The budget counts met1 at 55% and met3 at 80% (about 820 tracks), leaves the cells' own
       share and charges the fixed traffic first. 65% stays the aim beside it.
     - ``scripts/net_traffic.py`` on every placed design: crossings of every cut against the
       budget, and region densities, before and after the RTL changes.
   * - V2
     - Comparisons beside a table that the parser writes in mid-symbol: a notch moved from bins
       600-647 to 800-847 and written at bin 700 drops both notches in that symbol (96 carriers for
       48), leaving 46 stale cells unmarked. A block refused after its notch records changes the
       mapping for 448 symbols.
     - high
     - The mapper compares against a copy of the set in use beside its comparators, switched only
       at a data symbol start. A refused block never reaches it.
     - ``l1_change`` with a notch moved by a block that arrives in mid-symbol and a block refused
       after its notch records, cell for cell against the model.
   * - V3
     - Moving whole narrowed units into the channel halves names units that do not fit: a half
       holds about 11,000 to 14,000 um2 beyond its group, against 85,000 um2 for a narrowed
       decoder unit and 132,000 for the parser, and the units that fit took their mouths to 113
       to 183% (r22).
     - medium
     - The channel rows are won by freeing mouth nets first (write data crossing a few bits at a
       time), then placing units whose interfaces were counted at the mouth before the run.
     - Net traffic per mouth before and after, and the channel count on the repaired layout.
   * - V4
     - Keeping repair buffers inside the groups does not help (r25: 447 buffers moved, 279 nets
       still crossing ch34 bottom against about 105), because buffers that split load by load
       send every branch across the mouth.
     - high
     - Each net's loads beyond a mouth get one buffer standing at the mouth, so that repair
       splits them on the far side (``flow/mouths.tcl``).
     - Channel count on the repaired layout in CI, and mouths at 75% or less after the tree and
       repair (r29: ch34 bottom from 186% to 82%). On the routed layout of r97 the count failed at
       gap23 top (76.0%), where the routed repair buffered spine nets that the router took from
       ch12 top along the die's north edge into gap23 (run record r94). The edge strips over 1T to
       4T are closed to signal routes since r100, and the routed count reads at most 71.7% in
       r102; the mouth buffers on gated clock nets are sized on the routed database when their
       branch runs ahead (r95) or behind (r101). Run record r98.
   * - V5
     - With each transform unit holding its store copies on the decoder's lane clock, which runs
       only during a decode, L1 cells that arrive while the decoder is idle are never written and
       no decode ever starts.
     - high
     - Each store has its own clock gate, enabled by its write and clear.
     - Decoder unit bench at 16, 32 and 64 lanes: a store filled while the decoder is idle, and
       one filled during the other source's decode.
