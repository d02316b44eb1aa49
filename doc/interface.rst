l1d interface
=============

This note specifies what is seen at the ports and registers of ``l1d``, fully enough to verify the
block from. The function behind the ports is in the l1d specification.

Every output is driven by a flop and every input lands on a flop before any logic, except clocks,
resets, ``scan_en`` and ``test_mode``. All flow-controlled links use credits, never a
combinational ready.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 12.15 ns (func) or 40 ns (shift)
   * - ``rst_core_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 40 ns, asynchronous to clk_core
   * - ``rst_ring_n``
     - in
     - 1
     -
     - ring reset, active low, asynchronous assertion
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, test mode (both 0 in functional operation)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - scan chains 0 to 6 on clk_core, chain 7 on clk_ring
   * - ``eq_valid``
     - in
     - 1
     - core
     - a cell in this cycle, at most one in any nine consecutive cycles
   * - ``eq_symbol_start``
     - in
     - 1
     - core
     - with valid, first cell (bin 0) of a symbol
   * - ``eq_preamble``
     - in
     - 1
     - core
     - with valid, the symbol is a preamble symbol (constant over a symbol)
   * - ``eq_bin``
     - in
     - 12
     - core
     - bin of the tuning window, 0 to 3,407, rising by one within a symbol
   * - ``eq_re``, ``eq_im``
     - in
     - 12 each
     - core
     - two's complement cell components
   * - ``eq_csi``
     - in
     - 8
     - core
     - channel state information, unsigned
   * - ``eq_noise``
     - in
     - 1
     - core
     - ingress-noise flag, carried but ignored by the base revision
   * - ``tdi_out_valid``
     - out
     - 1
     - core
     - a slice cell to the time de-interleaver
   * - ``tdi_out_cell``
     - out
     - 32
     - core
     - {csi[7:0], im[11:0], re[11:0]}
   * - ``tdi_out_symbol_start``
     - out
     - 1
     - core
     - with valid, first cell of a data symbol
   * - ``tdi_out_frame_start``
     - out
     - 1
     - core
     - with valid, first cell of data symbol 0 of a C2 frame
   * - ``tdi_out_set_start``
     - out
     - 1
     - core
     - with valid, first cell of the first symbol mapped under a new active set
   * - ``tdi_out_bad``
     - out
     - 1
     - core
     - with valid, the cell's symbol is known bad
   * - ``tdi_out_credit``
     - in
     - 1
     - core
     - one credit for tdi_out per cycle high
   * - ``tdi_in_valid``, ``tdi_in_cell``
     - in
     - 1, 32
     - core
     - a cell of the slice after time de-interleaving, format as tdi_out_cell
   * - ``tdi_in_frame_start``, ``tdi_in_set_start``
     - in
     - 1 each
     - core
     - with valid, the cell that left with the frame or set start mark
   * - ``tdi_in_credit``
     - out
     - 1
     - core
     - one credit for tdi_in per cycle high
   * - ``tdi_link_up``, ``tdi_peer_up``
     - out, in
     - 1 each
     - core, async
     - link state of both tdi links
   * - ``fec_llr_valid``, ``fec_llr``
     - out
     - 1, 20
     - core
     - four LLRs: bit 4n in [4:0], 4n+1 in [9:5], 4n+2 in [14:10], 4n+3 in [19:15], each
       two's complement in -15..15, positive for bit 0
   * - ``fec_llr_last``
     - out
     - 1
     - core
     - with valid, beat 4,049
   * - ``fec_llr_credit``
     - in
     - 1
     - core
     - one credit for fec_llr per cycle high
   * - ``fec_bit_valid``, ``fec_bit``
     - in
     - 1, 8
     - core
     - a byte of decoded L1 part 2, bit 7 first
   * - ``fec_bit_first``, ``fec_bit_last``
     - in
     - 1 each
     - core
     - with valid, first and last byte of a block
   * - ``fec_bit_error``
     - in
     - 1
     - core
     - with the first byte, the block failed BCH
   * - ``fec_link_up``, ``fec_peer_up``
     - out, in
     - 1 each
     - core, async
     - link state of the FEC links
   * - ``dmp_valid``, ``dmp_cell``
     - out
     - 1, 32
     - core
     - a payload cell of the selected PLP, unchanged from tdi_in
   * - ``dmp_frame_start``
     - out
     - 1
     - core
     - with valid, first payload cell of an FEC frame
   * - ``dmp_mod``, ``dmp_cod``, ``dmp_fec_type``
     - out
     - 3, 3, 1
     - core
     - PLP_MOD, PLP_COD, PLP_FEC_TYPE of the frame, with every cell
   * - ``dmp_credit``
     - in
     - 1
     - core
     - one credit for dmp per cycle high
   * - ``dmp_link_up``, ``dmp_peer_up``
     - out, in
     - 1 each
     - core, async
     - link state of the demapper link
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring
     - ring bytes, frame high on the first byte of a packet
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring
     - repeated ring bytes

Links and credits
-----------------

A link is up when its ``*_link_up`` output and the partner's ``*_peer_up`` input are both high.
``*_link_up`` is low from the assertion of ``rst_core_n`` until the first clk_core edge after the
synchronized release. ``*_peer_up`` passes a two-flop synchronizer, because the partner drops it
asynchronously at its own reset.

- The receiver of each link grants credits, one per cycle with the credit input high. The sender
  spends one credit per transfer and sends only with a credit in hand.
- Both sides clear their credit state while the link is down, and the sender drops the transfer in
  flight. Credits are granted only while the link is up, so after a reset of either side the
  receiver grants its full credit again.
- ``l1d`` counts every credit granted while the link is up, from the cycle in which the
  partner's peer-up rises, before its synchronizer shows it. This holds for a peer-up that is
  driven by a clk_core flop, and a partner never grants while its peer-up is low.
- After a partner's peer-up falls, ``l1d`` can still make transfers for up to three cycles, which
  the partner drops. No transfer of one link session leaves in the next. tdi_out resumes with the
  first cell of a symbol and dmp with the first cell of a frame.
- ``l1d`` keeps at most 8 tdi_in credits outstanding. The partners' credits must not exceed 255.
- A codeword cut on the FEC links by a reset or a link drop is abandoned by both sides. After a
  reset the parser ignores ``fec_bit`` bytes until one with ``fec_bit_first``.
- A codeword whose stream starts, or is under way, while the FEC link is down is abandoned and not
  sent when the link comes back.
- A new preamble that arrives while a codeword is sent does not cut it short. The rest of that
  codeword goes out as zero LLRs up to beat 4,049, so the decoder's framing holds (the block then
  fails), and the new codeword follows.
- ``fec_bit_valid`` has no credit. The parser takes one byte per cycle.

The tdi_in credits are coupled to the demapper's. A tdi_in credit for a payload cell of the
selected PLP is issued only after one demapper credit is reserved for it. Header cells and the
payload of other PLPs are credited freely. After the 32nd cell of an FEC-frame header no credit is
issued until the header is decoded. When the tdi link drops, the reserved demapper credits return
to the pool. When the demapper link drops, pool and reservations are cleared and the rest of the
frame in progress is credited freely and discarded. A frame of the selected PLP goes to the
demapper, whole, when its header is decided while the demapper link is up.

Equalizer bus
-------------

A symbol is 3,408 cells, bins 0 to 3,407, the first with ``eq_symbol_start``. Cells are at least
nine cycles apart and there is no flow control, so the block takes every cell it is given.

Cell streams and their marks
----------------------------

``tdi_out`` carries each data symbol of the wanted slice in de-interleaved order. The count of a
symbol is N_(l mod 4) of the active set, and the first cell carries ``tdi_out_symbol_start``. A
symbol is read out only once it is complete, at most one cell per cycle.

- ``tdi_out_frame_start`` marks the first cell of data symbol 0 of a C2 frame.
- ``tdi_out_set_start`` marks the first cell of the first symbol mapped under a new active set.
- ``tdi_out_bad`` is set on a cell whose symbol lost a cell to an overrun, or was mapped under an
  active set that had been superseded by the time it was read. Such a symbol is still sent with its
  full count and its marks.
- The cells of a superseded symbol that are still unread when the new set is taken leave as zero
  cells.
- A symbol that lost a cell to the write walk (a second cell arrived before the walk placed it)
  is marked bad on every cell, and the cells written before the first lost one leave in their
  places. The data of its other cells is not defined, because it depends on the pace of the
  write walk, and neither is the data of a cell marked bad after any other overrun. Such a symbol
  is complete at the next data symbol start.
- Up to four finished data symbols wait for tdi_out besides the one being read. Each waiting
  symbol has been overwritten by the one written after it, so it leaves with its full count and
  its marks and every cell marked bad. A symbol finished while four wait is lost whole and sets
  STATUS.SLICE_OVERRUN, and a frame or set mark that it carries is lost with it.

The time de-interleaver returns the frame and set marks on ``tdi_in`` with the cell that carried
them. The header tracker uses a frame start mark only while it is unlocked or counting towards
PLP_START. At a set mark it drops the rest of the frame in progress and its lock, unless the same
cell carries a frame start mark. A tdi link drop, or a header with HEADER_ERROR, also unlocks it.
Unlocked, it locks again at the next frame start mark and takes the header at PLP_START.
STATE.TRACKER_LOCKED reads 1 from the frame start mark that it uses until it unlocks. A decision
that comes after the block sees a tdi link drop gives no result and is not counted in
HEADER_COUNT, and the first cell of the next header clears the FEC-frame store.

``dmp`` carries the payload cells of every FEC frame of the selected PLP, in order, with the first
marked by ``dmp_frame_start``. ``dmp_mod``, ``dmp_cod`` and ``dmp_fec_type`` come from the frame's
header.

Register ring
-------------

The ring moves one byte per clk_ring cycle. A packet is four bytes with ``ring_in_frame`` on the
first.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - op[7:6] (0 idle, 1 read, 2 write, 3 response), node[5:0]
   * - 1
     - register address
   * - 2
     - data: write data, or read data in a response
   * - 3
     - status in a response

The node repeats every byte with a latency of exactly 8 clk_ring cycles. A read or write whose
node field equals ``NODE_ID`` (parameter, default 1) leaves as a response: op 3, the same node and
address, the read data or the written data, and a status. Other packets pass unchanged.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0x00
     - done
   * - 0x01
     - refused, the core is in reset (no request raised)
   * - 0x02
     - busy, an earlier access is still completing (no request raised)
   * - 0x03
     - timeout, no acknowledge in time; the request stays raised and completes later, so a write
       may still take effect

Status 0x01 is given before 0x02 when both apply. Byte 2 of a response with status 0x01, 0x02
or 0x03 is the request's byte 2, unchanged. The outcome is fixed by the eighth clk_ring edge
after byte 0, in time for bytes 2 and 3: the node looks for the acknowledge on the first five
edges after it raises the request, and an access of the running core is acknowledged within the
fourth.

An access reaches the core through a four-phase request and acknowledge handshake. The ring side
loads its address and data hold registers, which have no reset, only while neither request nor
acknowledge is high, and after either reset it raises a new request only once the acknowledge is
low. The core performs the access in the cycle after it sees the request and holds read data until
the request falls.

Registers
---------

Registers are 8 bits wide and sit in the core domain. Unlisted addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 8 52

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0xC2
     -
   * - 0x01
     - VERSION
     - RO
     - 0x01 (base), 0x02 (ECO)
     - revision of the block
   * - 0x02
     - CONTROL
     - RW
     - 0x00
     - bit 0 RUN: 0 drops every cell, while symbols are still counted. Bits 7 to 1 read 0.
   * - 0x03, 0x04
     - WINDOW_START_LO, _HI
     - RW
     - 0x00
     - absolute carrier number of bin 0, taken at the next symbol start
   * - 0x05
     - SEL_SLICE
     - RW
     - 0x00
     - DSLICE_ID of the wanted slice, taken at the next good L1 block
   * - 0x06
     - SEL_PLP
     - RW
     - 0x00
     - PLP_ID of the selected PLP, taken at the next good L1 block
   * - 0x07
     - STATUS
     - W1C
     - 0x00
     - 0 L1_FEC_ERROR, 1 L1_UNSUPPORTED, 2 SLICE_OVERRUN, 3 HEADER_ERROR, 4 reserved (reads 0),
       5 SET_MISSING, 6 SET_CHANGED, 7 reads 0
   * - 0x08
     - STATE
     - RO
     - 0x00
     - 0 L1_VALID, 1 SET_VALID, 2 TRACKER_LOCKED, 3 tdi up, 4 fec up, 5 dmp up
   * - 0x09
     - L1_CHANGE_COUNTER
     - RO
     - 0x00
     - from the last good block
   * - 0x0A to 0x0C
     - NUM_DSLICE, NUM_PLP, NUM_NOTCH
     - RO
     - 0x00
     - table sizes of the last good block
   * - 0x0D
     - HEADER_COUNT
     - RO
     - 0x00
     - FEC-frame headers decoded, modulo 256
   * - 0x0E
     - L1_COUNT
     - RO
     - 0x00
     - good L1 blocks, modulo 256
   * - 0x10
     - TABLE_SELECT
     - RW
     - 0x00
     - [7:6] table (0 slice, 1 PLP, 2 notch), [4:0] entry; a write copies the entry into
       TABLE_DATA
   * - 0x11 to 0x17
     - TABLE_DATA0 to 6
     - RO
     - 0x00
     - the copied entry, least significant byte first

Table entries as copied into TABLE_DATA, from bit 0 up:

- slice: id 8, start 16, end 16, num_plp 8,
- PLP: id 8, start 14, fec_type 1, mod 3, cod 3, type 2, 6 zero bits, slice index 3,
- notch: start 16, width 12.

An entry at or past its table's count in the last good block, and table code 3, copy as zero.
TABLE_SELECT bit 5 reads back as written and has no effect.

The parser keeps one copy of the tables and writes each entry whole as its record arrives.
STATE.L1_VALID falls with the first byte of a block that has no ``fec_bit_error`` and rises at
its last byte once the block is found good. Copies taken while L1_VALID is 0 may mix entries of
two blocks, so software reads the tables only while it is 1. The counts and L1_CHANGE_COUNTER
change only when a good block ends, and SEL_SLICE and SEL_PLP are sampled then.

- A block with ``fec_bit_error`` writes nothing and sets STATUS.L1_FEC_ERROR with its first byte.
- A block refused in its 8-byte head writes nothing and sets STATUS.L1_UNSUPPORTED.
- A block refused later (more than 32 PLPs, or too short for its records) sets the three counts to
  zero, so every copy reads zero, and L1_VALID stays 0 until the next good block.
- No failed block changes the active set in use.

HEADER_COUNT counts every decoded FEC-frame header, including those that set HEADER_ERROR and
those of other PLPs. STATE bits 3 to 5 read 1 when the link is up on both sides.

Active set
----------

After every good block the parser searches its tables for the active set of SEL_SLICE and SEL_PLP,
counts the slice's cells and hands the set to the cell mapper. If two slices carry the selected
DSLICE_ID, or two PLPs of that slice the selected PLP_ID, the first in table order is used. The
mapper compares it with the set offered last, which is the set waiting for a data symbol if there
is one and the set in use otherwise. An equal set changes nothing. A different set is offered:
STATUS.SET_CHANGED is set, STATE.SET_VALID rises, and the mapper and the slice buffer take the set
at a data symbol start.

The set is taken at the first data symbol whose first cell (``eq_valid`` and ``eq_symbol_start``
with ``eq_preamble`` low) is on the equalizer bus R cycles or more after the cycle with the
block's last byte (``fec_bit_valid`` and ``fec_bit_last``), where

    R = 65 + W + 2 s + 2 q

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - term
     - meaning
     - range
   * - W
     - DSLICE_END - DSLICE_START of the selected slice
     - 1 to 3,408
   * - s
     - entry of the selected slice in the slice table
     - 0 to 7
   * - q
     - entry of the selected PLP in the PLP table, which counts the PLPs of all slices in order
     - 0 to 31

Every TABLE_SELECT write that the core performs in those R cycles can add one cycle, so R is at
most 3,549 without ring accesses and 3,630 with them. STATUS.SET_CHANGED and STATE.SET_VALID show
the new set from cycle R + 3. Every data symbol is mapped from its first cell to its last under the
set that was in use at its first cell. A symbol in progress when a set becomes ready keeps its
set, and so does every symbol that starts before R.

A set waits in the mapper while no data symbol starts. If the next good block gives a different
set before then, that set replaces the waiting one, which is never used.

When a good block lacks the selected slice or PLP, or the slice is empty (DSLICE_END at or below
DSLICE_START) or wider than 3,408 carriers, STATUS.SET_MISSING is set and STATE.SET_VALID falls. If
the set offered last was valid, an invalid set is offered in its place, and every data symbol that
starts 99 cycles or more after the block's last byte is dropped until a valid set is taken. Ring
accesses can add up to 40 cycles to that figure.

A failed block does not change the active set. The search for the set of a good block is stopped
by the next block when one of these bytes is on ``fec_bit`` before cycle R - 2:

- the last byte of its first slice record, which is its first table write,
- its last byte, when the block is refused after its head or is good.

The set is then never offered and the set in use stays. Neither a block with ``fec_bit_error``
nor one refused in its head stops the search. In the last 41 cycles before R, more with ring
accesses, the set is already being handed to the mapper. A stop by a byte 43 to 3 cycles before R
therefore also withdraws a set that was still waiting for its data symbol, and the next valid set
is offered even if it equals the set in use. A data symbol that starts 41 to 1 cycles before R
does not take a waiting set.

The header tracker keeps its set until the set mark of a symbol mapped under the new set returns
on ``tdi_in_set_start``, and takes each set at its own mark, in order. At most four sets may be
on their way at once, each from the first data symbol mapped under it until its marked cell
returns, which bounds the set changes within the de-interleaver's delay. A fifth set replaces the
newest waiting one, whose symbols are then tracked with the fifth set's PLP_ID and PLP_START.
When the tdi link drops, the de-interleaver loses the cells it holds and ``l1d`` drops the
symbols that wait for tdi_out. Every waiting set whose mark has left the block or was dropped is
then taken at once, and the tracker goes on under the newest of them from the next frame start
mark. A set mark lost while the link stays up (a symbol lost whole beyond the four waiting) makes
the tracker take every later set one mark early, until a tdi link drop or a core reset.

A selected slice with a count of 0 in some scattered-pilot phase is not supported, because a
symbol of that phase sends nothing on tdi_out and a frame or set mark that falls on it is lost.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - slice write and slice read on one macro pair in one cycle
     - the write is done, the read retries in a later cycle
   * - both decoder stores complete in one cycle
     - the L1 store is decoded first
   * - a store completes during a decode
     - the decode finishes, then the earliest completed store goes next
   * - STATUS write of 1 and a new event on the same bit in one cycle
     - the bit stays set
   * - TABLE_SELECT write and the parser writing that entry in one cycle
     - the copy holds the entry's old value
   * - ring read of a table while a block is parsed
     - undefined, and STATE.L1_VALID reads 0 meanwhile
   * - SEL_SLICE or SEL_PLP written during a block
     - takes effect with the next good block
   * - a new set ready while a data symbol is mapped
     - the symbol keeps its set to its last cell, and the next data symbol takes the new set

Resets
------

No port accepts a transfer while the logic behind it is in reset.

*rst_core_n alone.* All core logic returns to its reset state: tables (their counts clear, and
no entry reads until a block writes it), active set, stores, counters and registers. The three link-up outputs fall at once, so partners clear their credits
and abandon transfers. While the core is in reset the ring node answers core accesses with status
0x01 and raises no request. After release the link-up outputs rise, the partners grant credit
again, and the parser waits for a block with ``fec_bit_first``. The first data symbols are dropped
until a new L1 block gives an active set. A ring request that was raised before the core
reset began stays raised and completes after the release, so such an access can still change
its register (its response carried status 0x03). The core's read data has no reset and keeps
the value of the last access. A read that the core acknowledged before the reset may still be
taken by the ring node, which sees the acknowledge through its synchronizer for up to two
clk_ring edges after the reset asserts; its response carries status 0x00 and the value read in
that access. Every other read cut by the core reset is answered with status 0x01 or 0x03. If
``rst_core_n`` is low for less than 32 ns, the access that follows the release may load new read
data while the ring node takes it, and each bit of such a response may come from the value read
before the reset or from the one read after it.

*rst_ring_n alone.* The ring node returns to reset and drives ``ring_out_frame`` low. Core state
and registers are kept. An access cut by the ring reset may still complete in the core: only the
addressed register can change, to its old or its new value. After release the node waits for the
acknowledge to be low before it raises a new request.

*A partner's reset.* Seen as its peer-up falling. The link's credits are cleared, the transfer in
flight is dropped, and traffic resumes when the partner grants credit again.

Throughput
----------

The workload run of the bench reports ``header_cycles``, the largest number of clk_core cycles
from the cycle in which the 32nd cell of an FEC-frame header is accepted on tdi_in to the next
cycle with ``tdi_in_credit`` high. It is at most 32,768 / LANES + 64 cycles when the decoder is
idle, and at most 2 x 32,768 / LANES + 64 cycles when an L1 header's decode comes first (1,088 and
2,112 at 32 lanes).

ECO revision
------------

The ECO revision acts on the ingress-noise flag that the base revision carries to the slice
buffer and ignores. It zeroes the CSI of flagged cells in the slice buffer and reports symbols
with many flagged cells in STATUS bit 4. VERSION reads 0x02, so that software can tell whether
STATUS.NOISE exists. Ports, link protocols, the ring and every other register are as in the base
revision.

CSI of flagged cells
~~~~~~~~~~~~~~~~~~~~

A cell of the wanted slice that arrives with ``eq_noise`` high is written to the slice buffer with
CSI 0. It leaves on ``tdi_out_cell`` as {8'h00, im, re}, with I, Q, its place in the symbol and its
marks unchanged. The time de-interleaver returns it on tdi_in, and ``dmp_cell`` carries it
unchanged as before. A cell without the flag keeps its CSI, and preamble cells, the preamble store
and the LLRs are not affected.

Flagged cell count
~~~~~~~~~~~~~~~~~~

The slice buffer counts the flagged cells that it writes in each data symbol. When the 65th
flagged cell of a symbol is written, STATUS.NOISE is set. A symbol with exactly 64 flagged cells
leaves the bit as it was, and one with 65 sets it. The count stops at 65, so each symbol sets the
bit at most once, and a clearing write after its 65th flagged cell leaves the bit clear for the
rest of that symbol.

Only cells that the slice buffer writes are counted:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - cell with ``eq_noise`` high
     - counted
   * - a cell of the wanted slice in a data symbol
     - yes
   * - a written cell of a symbol that leaves marked bad (overrun, superseded active set), or
       that never leaves because the tdi link is down
     - yes
   * - a scattered or continual pilot, a notched carrier, a carrier outside the wanted slice
     - no
   * - a cell of a preamble symbol or of a data symbol with no valid active set, or one that
       arrives while CONTROL.RUN is 0
     - no
   * - a cell lost to the write walk (a second cell arrived before the walk placed it)
     - no

The count restarts at zero when the write walk starts a data symbol. That happens after the last
cell of the previous data symbol has been written and before the first cell of the new symbol is
written, so the count covers the cells of one symbol of the wanted slice, whatever its count
N_(l mod 4). The bit is set when the write walk places the 65th flagged cell, which is after the
cell was accepted on the equalizer bus and before the first cell of its symbol leaves on
``tdi_out``.

STATUS in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - bit
     - name
     - set by
   * - 0
     - L1_FEC_ERROR
     - as in the base revision
   * - 1
     - L1_UNSUPPORTED
     - as in the base revision
   * - 2
     - SLICE_OVERRUN
     - as in the base revision
   * - 3
     - HEADER_ERROR
     - as in the base revision
   * - 4
     - NOISE
     - the 65th flagged cell written in one data symbol
   * - 5
     - SET_MISSING
     - as in the base revision
   * - 6
     - SET_CHANGED
     - as in the base revision
   * - 7
     -
     - reads 0

NOISE is W1C like the other bits and resets to 0. Writing 1 to bit 4 clears it, and writing 0
leaves it.

Resets and meetings
~~~~~~~~~~~~~~~~~~~

- A core reset clears the count and STATUS.NOISE. A symbol cut by the reset is not carried over,
  and the count starts afresh with the first data symbol written after the release.
- A ring reset changes neither.
- A STATUS write of 1 to bit 4 in the cycle in which the 65th flagged cell sets it leaves the bit
  set, as for the other status bits.
- A clearing write that completes before the 65th flagged cell of a symbol is written does not
  prevent that symbol from setting the bit again.
