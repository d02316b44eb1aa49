Design review
=============

The plan was reviewed before any design work, against the requirements and the plan alone. Each
finding below came with a concrete failing case. We fixed the plan for every one and eased no
requirement. A second reading of the plan later added cases S1 to S5, which were entered in the
specification and the test plan in the same way. L1 was found in the trial layouts and is open.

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
       header). ``workload`` prints ``header_cycles`` against the 2,048-cycle limit.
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
       high and reaches 79.7%. A channel half beyond its group holds only about 11,000 um2 at
       65%, and no unit with a narrow interface to the spine is large enough to move.
     - high
     - None yet. The outline and utilization are the specification's, so closing it needs a
       decision on the plan (the 65% limit, the macro arrangement or the decoder and parser
       sizes).
     - Runs r05, r10, r18 and r22, ``spine_density`` in ``signoff/pending``.
