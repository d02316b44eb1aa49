l1d specification
=================

``l1d`` is the L1 signalling decoder and data slice extractor of a single-channel DVB-C2 cable
demodulator. It takes equalized cells from the equalizer on the west side, decodes the L1
signalling of every preamble through the chip's shared LDPC/BCH decoder on the north side,
de-interleaves the wanted data slice in place and sends it east to the time de-interleaver. The
cells that come back from the time de-interleaver are split into FEC frames, and the selected
PLP's cells go north to the demapper, tagged with modulation and code rate. A register ring on
the south side configures the block and reads its tables.

It is one hardened level in sky130hd, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros and about
35,000 standard cells, clocked at 82.3 MHz. Ports, registers and link protocols are in the l1d
interface, the chip-level view in the l1d integration notes and the review of this plan in the
design review.

The rules below follow the DVB-C2 standard, *Frame structure, channel coding and modulation for a
second generation digital transmission system for cable systems*. That text was not available
while this plan was written, so no value typed from it could be checked. Every such value is
marked *(unchecked)*, and the reference model and the bench follow this document, not the
standard. Where we simplified a rule of the standard, the simplification is stated.

Rates
-----

The core clock runs at nine cycles per sample of the 8 MHz channel. The elementary period is
7/64 us, so the clock is 82.29 MHz, which we hold to a 12.15 ns period.

- A symbol is 4,096 samples plus a guard interval of 32 (GI 1/128) or 64 (GI 1/64), which is
  37,152 or 37,440 cycles. We budget with 37,152.
- The equalizer delivers the 3,408 carriers of the tuning window in bin order, at most one cell in
  any nine consecutive cycles. Every per-cell operation therefore has nine cycles, and a symbol's
  cells take at least 30,672 cycles.
- An L1 block has 3,408 carriers, and every sixth is a preamble pilot, so a preamble symbol
  carries 2,840 L1 cells: 32 for the L1 header and 2,808 for L1 part 2.
- A header decode takes 32,768 / ``LANES`` cycles: 1,024 at 32 lanes and 2,048 at 16. At most
  three FEC-frame headers arrive in a data symbol (the shortest frame is 1,350 cells, 16K at
  4096-QAM), so even 16 lanes leave 30,672 + 3 x 2,048 = 36,816 cycles of 37,152 for the cells
  of a symbol.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - clock
   * - ``cell_mapper``
     - numbers carriers, drops pilots and notched carriers, routes L1 cells and the wanted slice
     - core
   * - ``preamble_writer``, ``preamble_reader``
     - store L1 part 2, undo the cyclic wrap and the interleaving, demap to LLRs, stream the
       codeword to the FEC decoder
     - core
   * - ``l1_parser``
     - parses the decoded L1 part 2 into tables and derives the active set
     - core
   * - ``slice_buffer``
     - de-interleaves the wanted slice in place in seven macros and sends it east
     - core
   * - ``rm_decoder``
     - soft RM(32,16) decoder for L1 and FEC-frame headers, a combine fill per header source and a
       copy of both stores in each transform unit
     - core
   * - ``header_tracker``
     - finds FEC-frame headers in the returned cells and forwards the selected PLP
     - core
   * - ``ring_node``, ``reg_bank``
     - ring packets, request and acknowledge handshake, registers
     - ring, core
   * - wrappers
     - ``sram_512x32``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - both

Cell mapping
------------

Each carrier is numbered by its absolute carrier number k = (WINDOW_START + bin) mod 65,536 and
by its position p = k mod 3,408 in the L1 block. The mapper computes the first p of a symbol over
several cycles and increments it afterwards, because a divider does not fit in one cycle.

*Preamble symbols.* Consecutive symbols flagged ``eq_preamble`` form the preamble, numbered s =
0, 1 and so on. A carrier with p mod 6 = 0 is a preamble pilot and is dropped (the standard's clause on preamble pilots, *unchecked*).
Any other carrier is L1 cell j = p - floor(p/6) - 1. Cells j < 32 form the L1 header, which is
sent to the decoder's L1 store from symbol 0 only. Cells j >= 32 are L1 part 2 slot j - 32, and
only symbols 0 and 1 are stored. Because the window starts anywhere in the L1 block, the cells
arrive cyclically wrapped, and the header can be split between the start and the end of the
symbol.

*Data symbols.* Data symbols are numbered l = 0, 1 and so on from the end of the preamble, and
their scattered-pilot phase is l mod 4. Dx is 24 for GI 1/128 and 12 for GI 1/64 (clause on scattered pilots, *unchecked*).
A carrier is dropped when it is

- a scattered pilot, (k mod 4 Dx) = Dx (l mod 4) *(unchecked)*,
- a continual pilot, p in {96, 216, 306, 390, 450, 486, 780, 804, 924, 1026, 1224, 1422}
  (a placeholder table: the positions in the standard's clause on continual pilots are
  *unchecked* and not typed in), or
- notched, NOTCH_START <= k < NOTCH_START + NOTCH_WIDTH for a notch of the active set.

Every other carrier with slice_start <= k < slice_end of the active set is a cell of the wanted
slice and goes to the slice buffer, together with the ``eq_noise`` flag. With no valid active
set, data symbols are dropped whole.

Preamble store and LLR stream
-----------------------------

The store keeps each L1 part 2 cell unweighted, as 4-bit I and Q and a 2-bit CSI code, so that
the amplitude bits can still be demapped:

- i4 = sat4(re >>> 7), q4 = sat4(im >>> 7), saturated to -8..7,
- csi2 = 0 for csi < 16, 1 for csi < 64, 2 for csi < 128, else 3.

A 32-bit word holds three cells, lane n in bits 10n+9 to 10n. Store address a = 2,808 s + slot
is kept when a < 4,608, so word a div 3 and lane a mod 3. Words 0 to 511 are macro 3T, 512 to
1,023 macro 4T and 1,024 to 1,535 macro 5T. The writer writes whole words. The word that
straddles the cyclic wrap gets its lanes at both ends of the symbol and is held in a register
until it is complete.

The L1 header message (decoded as described under *Header decoding*) gives
L1_INFO_SIZE = m[13:0], which we take as K_sig, and L1_TI_MODE = m[15:14] (clause on the
preamble header, field order *unchecked*). We support K_sig a multiple of 8 from 64 to 7,032, and TI modes 0 (none) and 1
(over the preamble symbols). Other values set STATUS.L1_UNSUPPORTED and nothing is sent.

The codeword is the 16K L1 part 2 code with K_bch = 7,032 and 9,168 parity bits. Shortening
and puncturing are simplified to blocks at the end of the information and parity parts. The
permuted groups of the standard's clauses on shortening and puncturing of the L1 part 2 code are
*unchecked* and not implemented.

- Shortened bits: K_bch - K_sig.
- Punctured bits: N_punc = floor(6 (K_bch - K_sig) / 5).
- Transmitted bits: N_L1 = K_sig + 9,168 - N_punc, in N_cells = ceil(N_L1 / 4) 16-QAM cells over
  L_P = ceil(N_cells / 2,808) preamble symbols.

Codeword bit n is transmitted bit t = n for n < K_sig, shortened (LLR +15) for K_sig <= n <
K_bch, transmitted bit t = n - (K_bch - K_sig) up to 16,200 - N_punc, and punctured (LLR 0)
above. Transmitted bit t is bit t mod 4 of cell c = t div 4, in the order I sign, Q sign, I
amplitude, Q amplitude.

Cell c lies in symbol s and position u: with TI mode 0, s = c div 2,808 and u = c mod 2,808;
with TI mode 1, s = c mod L_P and u = c div L_P. The slot reverses the three low bits of u,
which interleaves in frequency inside groups of eight carriers (a simplification of the
standard's clause on time and frequency interleaving of L1 part 2, *unchecked*).
With TI mode 1, two preamble symbols and more than 3,600 cells, the store cannot hold the
codeword, and the block is refused as unsupported.

The demapper works on v = 2 x + 1 for x = i4 or q4, so v is odd in -15..15. The CSI weight w is
0, 2, 3 or 4 for codes 0 to 3, so code 0 is an erasure. A sign bit uses y = v, an amplitude bit
y = 9 - ``|v|``, and the LLR is sign(y) min(15, (``|y|`` w) >> 2), positive for bit 0. The reader sends
the 16,200 LLRs as 4,050 beats of four, once the L1 header of preamble symbol 0 is decoded and
the preamble has ended. A codeword is being sent from the cycle its stream starts (its L1 header
decoded and its preamble ended), before its first beat. A new preamble that arrives while a
codeword is sent does not cut it short: the rest goes out as zero LLRs up to beat 4,049, and the
new codeword follows. A codeword that has sent no beat by then goes out as 4,050 beats of zero
LLRs.

L1 part 2 parsing
-----------------

The decoder returns K_sig / 8 bytes, MSB first. We parse a reduced field list that keeps the
field names of the standard's clause on L1 part 2 signalling data (layout and widths
*unchecked*):

.. list-table::
   :header-rows: 1

   * - record
     - fields (bits)
   * - head, 8 bytes
     - NETWORK_ID 16, C2_SYSTEM_ID 16, GUARD_INTERVAL 2, C2_FRAME_LENGTH 10,
       L1_PART2_CHANGE_COUNTER 8, NUM_DSLICE 4, NUM_NOTCH 5, reserved 3
   * - data slice, 6 bytes, NUM_DSLICE times
     - DSLICE_ID 8, DSLICE_START 16, DSLICE_END 16 (absolute carriers, end exclusive),
       DSLICE_NUM_PLP 8, then DSLICE_NUM_PLP PLP records
   * - PLP, 4 bytes
     - PLP_ID 8, PLP_START 14, PLP_FEC_TYPE 1, PLP_MOD 3, PLP_COD 3, PLP_TYPE 2, reserved 1
   * - notch, 4 bytes, NUM_NOTCH times
     - NOTCH_START 16, NOTCH_WIDTH 12, reserved 4

Bytes after the last record are ignored. A block with NUM_DSLICE of 0 or above 8, NUM_NOTCH
above 16, more than 32 PLPs, GUARD_INTERVAL above 1, or too few bytes for its records is refused
as unsupported. A block that the FEC decoder marks failed is discarded whole. The parser keeps
one copy of the tables and writes each entry as its record arrives. A block refused after its
head may have overwritten entries, so its refusal clears the table counts, and the ring reads
the tables only while STATE.L1_VALID is 1. The tables are read where they are kept, one entry at
a time, by the ring's TABLE_SELECT copy and by the set search, and no other unit sees them.

After a good block the parser derives the active set: the slice whose DSLICE_ID equals SEL_SLICE
and the PLP whose PLP_ID equals SEL_PLP within it. It walks the slice's carriers once, with four
counters in parallel, to count the cells of each scattered-pilot phase, and takes the frame
length, GUARD_INTERVAL and all notches. A set equal to the one offered last changes nothing. A
new set is taken by the cell mapper and the slice buffer together at a data symbol start, and by
the header tracker when the first cell mapped under it returns from the time de-interleaver. The
interface note gives the exact timing under *Active set*.

Active set delivery
~~~~~~~~~~~~~~~~~~~

The set is 566 bits, of which the mapper needs 529 for its slice, pilot and notch tests. Sent in
parallel it would cross the spine from the parser at the west end to the tracker at the east
end, so the parser sends it over a narrow port of 18 nets instead: a 3-bit operation and a
14-bit word from the parser, and one reply wire from the mapper.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - op
     - name
     - meaning
   * - 0
     - idle
     -
   * - 1
     - word
     - the next of the 41 words of a set, one per cycle, paused while the ring reads a table
   * - 2
     - check
     - all 41 words are sent, and the mapper offers the set if it differs from the one
       offered last, answering on the reply wire two cycles later
   * - 3
     - cancel
     - a delivery was cut short
   * - 4
     - drop
     - the selected slice or PLP is missing while the set offered last was valid, so the
       mapper is offered an invalid set
   * - 5
     - offer
     - after a reply: the checked set was new, which sets STATUS.SET_CHANGED

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - words
     - content
   * - 0 to 31
     - notch n as NOTCH_START in bits 15:0 and NOTCH_WIDTH in bits 27:16, bits 13:0 in word 2n
       and bits 27:14 in word 2n + 1, zero at and past NUM_NOTCH
   * - 32 to 38
     - from bit 0 up: slice start 16, slice end 16, counts N_0 to N_3 of 12 each, GUARD_INTERVAL
       1, NUM_NOTCH 5, C2_FRAME_LENGTH 10, two zero bits
   * - 39
     - PLP_START
   * - 40
     - PLP_ID in bits 7:0

The words shift through a shadow copy in the mapper, and each word is compared with the word of the
previous set that leaves the shadow at the same time. A full delivery therefore both loads the
shadow and tells whether anything changed, with one 14-bit comparator. The mapper keeps the set in
use in registers beside its comparators and loads them from the shadow only at a data symbol start,
PLP_ID and PLP_START among them. It hands these two to the tracker with the first symbol of each
new set, and the tracker keeps up to four such sets, each until its set mark returns on tdi_in.
Zero notches never match, so the mapper needs no notch valid bits, and NUM_NOTCH is sent for the
comparison alone.

The parser sends the words after the count walk, from its candidate registers and from the notch
table through its read port. A block that writes a table entry, is refused after its head or
ends good during the search stops it. If words were already sent, the parser also
sends a cancel, because the shadow then holds parts of two sets. The mapper then withdraws any
set that was waiting, and it treats the next set as new whatever it compares to. While a
delivery is in progress the mapper does not take a waiting set.

Slice de-interleaving
---------------------

The slice buffer holds up to 3,584 cells, one per word, in seven macros: cell address a is macro
a div 512 in the order 1T, 2T, 1B, 2B, 3B, 4B, 5B, row a mod 512. A second buffer would need
6,816 cells, so the slice is de-interleaved in place.

The frequency interleaver's address order H_M is generated as in the standard's clause on
frequency interleaving *(unchecked)*. M is 1,024, 2,048 or 4,096, the smallest that holds the set's largest
count, and r = log2(M) - 1. For i = 0 to M - 1 a register R' of r bits is 0 for i = 0 and 1, 1
for i = 2, and then shifts right with a new top bit R'[0] xor R'[4] (r = 9), R'[0] xor R'[3]
(r = 10) or R'[0] xor R'[2] (r = 11). R_i takes bit n from bit P_r[n] of R'_i with

- P_9 = (8, 4, 5, 1, 7, 0, 2, 6, 3),
- P_10 = (7, 9, 4, 8, 0, 3, 1, 6, 2, 5),
- P_11 = (7, 10, 5, 8, 1, 2, 4, 9, 0, 3, 6),

and H(i) = (i mod 2) 2^r + R_i. The linear order is 0 to M - 1. Both orders skip addresses at or
above the count in use.

A parity bit toggles with every data symbol and is even for the first symbol under a set. An even
symbol is written in linear order and read in H order, an odd symbol written in H order and read
in linear order, so every symbol is written in the order in which the previous one is read. The
reader of symbol l walks that order filtered by its own count N_l, and the writer of symbol l+1
walks it filtered by N_l+1 (review finding R1). The writer may write its i-th address when the
reader has passed index i or when the address is at or above N_l. If not, the cell is written
anyway, because the equalizer cannot wait. STATUS.SLICE_OVERRUN is then set and the rest of the
symbol being read leaves marked bad.

The writer's walk tests eight positions of its order per cycle, so it finds the next address
within the nine cycles between cells whenever the order holds no gap of more than 72 positions.
In H order that is true for every count of 63 cells or more (the model's orders give a largest gap
of 72 at 63 cells and 76 at 62). A narrower slice can lose a cell when two arrive before the walk
has placed the first. SLICE_OVERRUN is then set and the symbol leaves marked bad. The bench run
tables_max has a five-cell slice that loses cells, and the ECO revision's unit bench of the slice
buffer loses chosen cells of a 70-cell slice in mode 4096, whose H order has wider gaps.

The reader starts a symbol once it is complete and sends at most one cell per cycle on the time
de-interleaver's credit. A write to either macro of a facing pair makes a read of either retry
(review case S5), and writes always win. When a new set is taken, the symbol waiting to be read
leaves as zero cells marked bad, with its count kept, so the time de-interleaver stays in step.

Header decoding
---------------

Both L1 and FEC-frame headers are 16 bits in a RM(32,16) codeword, sent twice in 32 QPSK cells
(clauses on the preamble header and the FECFrame header, bit order, cyclic shift and
scrambling *unchecked*). With message m and i0 to i4 the bits of i, codeword
bit i is

    c_i = m0 xor m1 i0 xor m2 i1 xor m3 i2 xor m4 i3 xor m5 i4 xor (m6 to m15 times the products
    i0 i1, i0 i2, i0 i3, i0 i4, i1 i2, i1 i3, i1 i4, i2 i3, i2 i4, i3 i4).

Cell j carries c_j on I and c_(j+2) mod 32 xor PN[j] on Q, with PN = B31C8E57 (hex, bit j), and
bit 0 is sent positive. The soft value of a component is sat8(x >>> 4), and the combined value of
bit i adds the I of cell i and the Q of cell (i - 2) mod 32 with its scrambling sign removed.

The decoder tests the 1,024 cosets of RM(1,5) inside RM(2,5). For each coset q (m[15:6]) it
flips the 32 combined values by the coset's quadratic form and takes a 32-point Hadamard
transform, whose output l gives m[5:1]. The largest magnitude wins, the first in the order of q
then l on a tie, and m0 is 1 when that correlation is negative. ``LANES`` outputs are formed per
cycle (16, 32 or 64, default 32).

The lanes are built as ``LANES`` / 16 transform units of 16 lanes each. In every step a unit
forms one half (m5) of the transform of one coset and searches its own 16 correlations, so only
the largest magnitude, its sign and its 4-bit lane leave the unit, 19 signals in all. A merge
across the units keeps the lower unit on a tie, and a register holds the best result of the
decode so far.
Registers follow transform stages 3, 1 and 0, compare levels 2 and 4 inside each unit, and the
merge when there are two or four units.

Stores
~~~~~~

Each transform unit keeps its own copy of both stores, one for L1 headers and one for FEC-frame
headers. A copy holds the 32 combined values of 9 bits (288 flops) and is only written. Its
register outputs go to its own unit's transform and nowhere else, and only the unit's peak leaves
the unit. The sums are formed once per source, in a fill state that the decoder keeps centrally:

- The I of cell j belongs to value j and its Q, with the scrambling sign removed, to value
  j + 2. For every value the fill state keeps the half that came first, as 8 bits before the
  sign is removed (256 flops per source), and a mark for every cell written since the last
  clear.
- In the cycle after a cell is accepted, the fill state reads the held halves of values j and
  j + 2 at the cell's index and adds the new halves to them where the partner cell is marked.
  A half without its partner is sent alone, and the sum replaces it when the partner arrives. A
  clear changes only the marks, so neither the halves nor the copies need a reset.
- The values go to every copy over a write port of 24 nets per source (write, index, value j,
  value j + 2). A copy decodes the index locally and loads the two values into entries j and
  j + 2.
- A cell whose index was already written since the last clear is dropped, so a complete store
  keeps its values until the next clear.
- A store is complete in the cycle its 32nd distinct index is written. That cell's values reach
  the port register one cycle later and every copy at the end of the cycle after that, which is
  the last cycle before the first step reads the store. The unit bench fails on any copy write
  during the decode of that store, so a last write that comes one cycle late is caught there.

We add once, centrally, because the earlier copies each read their own 32 values back through a
32-to-1 multiplexer and a 9-bit adder. In the placed design those read-back structures spread
along the logic spine between the macro rows. A vertical cut through the decoder carried up to
1,085 nets there, against 575 with the older central stores, and the trial global route
overflowed. A copy is now a bank of registers with an index decode, and the central add costs
one register stage on the way to the copies.

Synthesis keeps each copy as a module of its own before it writes the netlist flat. Fully flat, it
built each entry's value select and index decode once and wired them to all four copies, so that
the copies of the two units could not be placed apart (run r53).

Each copy has its own clock gate, enabled by the write from its port, and the held halves of
each source have one enabled by an accepted cell. The port's data registers sit behind the
source's gate, so its long nets stay quiet between cells. Because a clear changes only the
marks, no gate has a clear term. The halves and copies run from the core clock and not from
the lane clock, because the lane clock runs only from a decode's start until its last step has
left the pipeline, and cells arrive at any time. With 32 lanes the decoder has seven gates: the
lane gate, two for the halves and four for the copies.

Hierarchical synthesis at 32 lanes gives these figures for the decoder:

.. list-table::
   :header-rows: 1

   * - part
     - copies reading back
     - write-only copies
   * - one store copy (four)
     - 1,126 to 1,155 cells
     - 706 to 718 cells
   * - fill state (two)
     - 217 and 225 cells
     - 1,271 and 1,304 cells
   * - decoder
     - 15,687 cells, 171,618 um2
     - 16,152 cells, 185,143 um2

The decoder grows by 465 cells, most of them the 512 flops of the held halves. The nets across
the spine have not yet been counted on a placement with write-only copies.

Decode order
~~~~~~~~~~~~

A store waits from the cycle it completes until its decode starts. When the decoder is free, the
store that completed first goes next, the L1 store first on a tie (review finding R2).

A store is not refilled while a decode reads it:

- Cells for that source without a clear are dropped, because the store is complete.
- A clear of that source abandons the decode at once, and no result is given for it. The decoder
  stays busy until the steps already issued have left the pipeline, and is free again eight
  cycles after the clear at most. The store takes the next header from the clear on, including a
  cell in the same cycle as the clear.
- A clear in the cycle before the done pulse still withholds the result. A clear in the cycle of
  the pulse comes too late, and the result stands.
- A clear of a store that waits drops it without a decode.

A core reset abandons a decode and empties both stores.

Decode time
~~~~~~~~~~~

A decode takes 32,768 / ``LANES`` steps. Counted from the cycle that completes the store, a
decision follows within 32,768 / ``LANES`` + 64 cycles on an idle decoder, and within
2 x 32,768 / ``LANES`` + 64 cycles when the other store's decode comes first. The unit bench
holds every decision to these limits.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - transform units
     - steps
     - completion to decision, idle decoder
     - longest wait seen in the unit bench
   * - 16
     - 1
     - 2,048
     - 2,057 cycles
     - 4,112 cycles
   * - 32
     - 2
     - 1,024
     - 1,034 cycles
     - 2,066 cycles
   * - 64
     - 4
     - 512
     - 522 cycles
     - 1,042 cycles

Header tracking
---------------

An FEC-frame header gives PLP_ID = m[7:0], PLP_FEC_TYPE = m[8], PLP_MOD = m[11:9], PLP_COD =
m[14:12] and PLP_HEM = m[15] (clause on the FECFrame header, *unchecked*). PLP_MOD 0 to 4 stand for 16-, 64-, 256-, 1024- and
4096-QAM, so 4 to 12 bits per cell, and a frame has 16,200 or 64,800 bits. PLP_HEM = 1 (the
high-efficiency header) and PLP_MOD 5 to 7 are not supported and set STATUS.HEADER_ERROR.

The tracker counts returned cells from the frame start mark. Unlocked, it waits for a frame start
and takes a header at PLP_START. Locked, it expects the next header after each frame's payload,
across frame starts. The payload of frames whose PLP_ID is the set's PLP goes to the demapper,
and other payload is dropped.

The tracker cannot hold the cells that arrive while a header is decoded, so it issues tdi_in
credits only for cells whose class it knows: header cells up to the header's end, payload of the
selected PLP against a reserved demapper credit, other payload freely. The held-back cells stay
in the time de-interleaver's memory (review finding R3).

Memories
--------

All ten macros use port 0 only, with port 1 tied off. Read data appears after the falling edge
and is captured at the next rising edge by flops placed at the macro's pins. The two macros of a
facing pair share address and write data, and their captured read data is merged in the channel,
so that the two macros' wires cross the channel's mouth once.

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - word
     - capacity
     - need
   * - preamble store
     - 3T, 4T, 5T
     - three 10-bit cells, 2 bits spare
     - 4,608 cells
     - 4,050 cells
   * - slice buffer
     - 1T, 2T, 1B, 2B, 3B, 4B, 5B
     - one 32-bit cell (12-bit I, 12-bit Q, 8-bit CSI)
     - 3,584 cells
     - 3,408 cells

The slice read path has exactly four cycles from the read address register to the tdi_out
register: the macro latches the address, the capture flop takes the data, each pair's AND-OR
register in its channel merges the pair, and the port register ORs the four pairs. The preamble
reader likewise selects its 10-bit cell in a register per channel (3T and 4T in ch34, 5T in the
east channel), so only the chosen cell leaves each channel. Trial placements showed that a
single merge of all banks left two to three times as many read wires crossing the channel
mouths.

The read path report (``make read-paths``) times each macro's inputs, its read data from the
falling edge into the capture flops, and the four stages of the slice read path and the tdi_out
port, on the routed design at ss and ff.

Write data crosses each mouth a few bits per cycle into a write register beside the macros, and
the macros are written from there:

.. list-table::
   :header-rows: 1

   * - register
     - channel half
     - lane
     - cycles
   * - ``u_slice_buffer.wr_1t2t_data``
     - ch12 top
     - 8 bits
     - 4
   * - ``u_slice_buffer.wr_1b2b_data``
     - ch12 bottom
     - 8 bits
     - 4
   * - ``u_slice_buffer.wr_3b4b_data``
     - ch34 bottom
     - 8 bits
     - 4
   * - ``u_slice_buffer.wr_5b_data``
     - east bottom
     - 8 bits
     - 4
   * - ``u_preamble_reader.wr_3t4t_data``
     - ch34 top
     - 10 bits
     - 3
   * - ``u_preamble_reader.wr_5t_data``
     - east top
     - 10 bits
     - 3

Slice buffer writes
~~~~~~~~~~~~~~~~~~~

Write data crosses each slice mouth eight bits at a time. From the cycle after a cell arrives,
the cell register in the spine shifts it out a byte per cycle for four cycles, and the write
register of every pair shifts the byte in, so all four hold the cell from the fifth cycle on. The
walk places the cell as before, but the macro write issues only once the last byte is on its
way, up to three cycles after the placement. Reads retry against the write when it issues, so
the conflict rule and the four-cycle read path are unchanged.

This is safe at one cell in nine cycles. A placed cell issues at the latest in the cycle in
which the next cell arrives, and that cell's first byte reaches the write registers a cycle
later, so a write register never changes before its write. The walk, the overrun check
and the end of a symbol keep their timing. The first read of a finished symbol can come in the
cycle in which its last write issues, and it then retries if it is for the same pair.

Preamble store writes
~~~~~~~~~~~~~~~~~~~~~

A store word crosses its mouth one 10-bit cell per cycle. The port stage shifts the word out over
three cycles into the write registers of ch34 top and east top, and the write issues with the
last cell.

Words are usually 27 cycles apart, but not always. The held first word of a wrapped symbol is
completed nine cycles after the word before it, and a symbol that ends with open words (after
CONTROL.RUN goes low, or at a break in the store addresses) flushes two words on consecutive
cycles. The writer therefore leaves at least three cycles between words. A cell then waits for
at most two writes and is taken within six cycles, and the two flushes at a symbol's end are done
before the first cell of the next symbol, which the mapper sends eight cycles after the symbol
start. A longer transfer would need a queue in the spine.

Floorplan
---------

We define utilization as the standard-cell area S of the globally placed design, after the scan
swap and with taps but without clock tree, fill or decap, over the core area less the macros.
The core is sized so that this is 48%, and the die is 1.4 times as wide as high.

The ten macros are 683.1 by 416.54 um, 2.845 mm2 together. With S = 0.38 mm2 the core is
0.38 / 0.48 + 2.845 = 3.637 mm2, or 2,257 by 1,612 um. The macros are rotated so that the 683 um
pin edge is upright, in two rows of five about a horizontal spine. The arrangement fits when the
core width is at least 5 x 416.54 = 2,082.7 um plus the channels and the height at least
2 x 683.1 = 1,366.2 um plus the spine. At S = 0.38 mm2 that leaves 174 um for all channels and
246 um for the spine. The floorplan script computes both from the measured S and fails when the
outline is too small; channel traffic is then reduced, and the utilization is never lowered.

- Columns 1 and 2, and columns 3 and 4, face each other across shared channels (ch12, ch34).
  Column 5 faces east into a channel along the east edge. The backs of columns 2 and 3 (gap23)
  and of columns 4 and 5 (gap45) are feedthroughs for north and south port wires.
- The preamble store is 3T, 4T and 5T, beside the middle of the spine. The slice buffer is 1T,
  2T, 1B, 2B, 3B, 4B and 5B. Facing macros always belong to one store.
- Capture flops, the pair's read merge and the write data registers sit in the channel at the
  pins. A script counts the nets that cross each channel mouth against its met2 and met4 tracks
  and holds each channel at or below 75% of them.
- The decoder's two transform units each hold about 405 um of the spine's east end, packed as
  densely as the spine on average and clear of the output register boxes at gap45 (runs r55 and
  r63). Placement arranges the rest of the spine: the parser at the west end, then the ring node,
  the register bank and the cell mapper, the slice buffer and the preamble store's units in the
  middle, and the header tracker west of the transform units.
- fec pins are on the north edge above gap23 and dmp pins above gap45. Ring, scan, clock and
  reset pins are on the south edge below gap23. eq pins are on the west edge and tdi pins on the
  east edge, both at the spine.
- The feedthroughs carry short port rows at their die-edge ends (140 um of rows at both ends of
  gap23 and at the north end of gap45), each with a strap of both supplies. They hold the first
  register of every input there and the buffers of the long port wires, so that input flops sit
  near their pins and the port buffers stay out of the channels. Without them the repair put the
  south ports' buffers in ch34 bottom (run r19). The clk_core root sits in the south port rows.
- Between each macro row and the die's edge lies a strip without rows, 7.8 um high above the top
  row and 5.4 um below the bottom row, which joins the channels' far ends. Over 1T to 4T the strip
  is closed to signal routes between the pins of the macro's die-side edge, so that a channel's
  far end serves only its own cells and those pins, and no spine net climbs one channel and comes
  down the next (run record r98: in r97 such nets, buffered inside gap23 top, took the routed
  channel count there to 76.0%). The bottom strips carry the clock tree's roots from the pin under
  gap23 to ch12 and ch34, and the strip over 5T a branch of the tree to two registers at gap45 top,
  so those stay open.

The measured S, the outline and the channel counts of each run are in ``runs/``.

Routing the spine
~~~~~~~~~~~~~~~~~

The first trial layouts of the full netlist (36,200 cells at 32 lanes, S = 0.497 mm2) placed the
spine at 72% and reached about 80% with the tree and repair, and the trial global route overflowed
by about 19,800 horizontal tracks there (run r27). Two loads share the spine's horizontal tracks:
the short nets of its own cells at that density, and the nets that cross each vertical cut of the
spine. With the channels opened to logic (run r05) the spine fell to 65% and its overflow to about
2,000, while every channel mouth went above 120%.

We keep the two rows of five rotated macros, because no other arrangement of the ten macros does
better at this outline:

- The core is about 2,334 by 1,662 um, and the macros cover 73% of it.
- Unrotated, three macros fit across the core, and four rows would need 1,666 um of height, so
  at most nine fit. Rows that mix rotated and unrotated macros hold eight, or turn pin edges
  against macro backs.
- Two rows of five rotated macros fit. The core height less 2 x 683.1 um fixes the spine height,
  and the core width less 5 x 416.54 um fixes the sum of the channel widths, each on its own.
- A smaller S does not help. At 48% the free area is S / 0.48, so it shrinks about twice as fast
  as the logic, and the channels fall below their counted widths.

The criterion is the specification's own: after the tree and repair the global route has no
overflow in the spine, in any channel half or in gap23 and gap45, and the detailed route has no
DRC. Region density stays a reported figure, with 65% in the spine as the aim, since r05 shows
that density nearly routing.

The spine's horizontal capacity comes from met1 and met3. At 293 um the spine has 862 met1 and
431 met3 tracks, and after the global route's adjustments (0.45 on met1, 0.2 on met3) about 820
remain. In r05 the worst cut used 70% of its tracks at 65% density and the spine still overflowed
by 2,028, so the cells' own nets take at least 30% of the tracks there. We leave them 40% and
budget about 490 crossing nets per cut. The fixed traffic is charged first: at x = 2,100 um the slice
read merges (96), the 5B write (44), the 5T read (about 50) and the active set (24) already take
214. No cut through a 16-lane transform unit carries fewer than 160 nets, so the decoder units
must keep their wide buses inside. ``scripts/net_traffic.py`` counts every cut of a placed
design, 25 um apart, against this budget.

Five measures bring the spine down, each judged at placement and global route with a run record:

1. Repair growth. Repair added 9% of S in r27, mostly for the design-wide 0.5 ns transition
   limit, which came from the SRAM inputs. The SRAM inputs keep 0.5 ns, and data nets get
   1.0 ns, derived in the timing budgets. Repair crosses each channel mouth once per net: the
   loads of a net beyond a mouth get one buffer there, and the loads are split on the far side.
2. Crossings. Each transform unit of the decoder keeps its own copy of each header store and
   searches its own lanes, so only a magnitude, a sign and a lane leave it. The parser's tables
   are read where they are kept, one entry at a time, and the mapper's slice and notch
   comparisons run against a copy of the set in use beside the comparators, switched only at a
   data symbol start.
3. Channel rows. Cells reach the slice buffer at most once in nine cycles, and the preamble
   writer leaves at least three cycles between store words, so the write data crosses each mouth
   a byte or a cell at a time into a register in the channel group (see the slice buffer and
   preamble store writes). The nets freed at each mouth make room in the free rows beyond the groups for
   units with narrow interfaces, each counted at its mouth before the run.
4. Feedthroughs. The port rows in gap23 and gap45 hold the fec and dmp port stages, where their
   spine side is no wider than the port.

5. Transform units apart. Each transform unit holds its own stretch of spine, so that a cut
   crosses one unit's transform and not both. This needs the store copies apart in the netlist
   too (see Stores).

Three different attempts that miss the criterion leave it listed with its best figure and cause,
and the full pass then goes on from the best routed layout. The first three (runs r29 to r37)
brought the spine from 19,785 to 13,187 horizontal tracks of overflow. The fourth (runs r53 to r63)
brought it to 10,144 horizontal and 1,303 vertical tracks and every channel half under ten. What
is left lies over the transform units, where one 16-lane unit alone carries 320 to 440 crossing
nets. The fifth (runs r75 to r81) placed the transform units in one tile of rows per transform
position, at the spine's west end, and one at each end, and gave the parser a region beside them.
Tiles and split units raised the overflow. The decoder at the west end lowered the spine to 9,128
horizontal tracks, but the parser and the slice buffer then overflowed where they stood and the
channel halves rose from 20 tracks to 47. The sixth (runs r87 to r91) found the cause of the
halves' overflow. Each macro row's spine edge lies deep inside a gcell of the global route (5.44
and 4.78 um of its 6.9 um), which leaves the gcell a strip of a few tracks at every mouth. With
both rows one row height inward, the edges lie 1.26 and 0.60 um past a gcell line, and the halves
fell to 1 and 3 tracks. But the spine rose to 12,699 and 14,000 horizontal tracks, and a control
with r86's rows and two more spine rows rose to 12,790, so the spine's figure moves with any change
of the floorplan. We keep r86's layout, which is signed off and has the lowest total, and a later
floorplan change takes the aligned edges with it. The criterion stays a listed miss.

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - domain
   * - ``clk_core``
     - 12.15 ns
     - 40 ns
     - everything but the ring node
   * - ``clk_ring``
     - 40 ns
     - 40 ns
     - ring node, asynchronous to clk_core

The clk_core tree starts at the south pin under gap23, rises to the spine centre and branches
east and west along it. We aim at 3.0 ns of insertion delay at ss and 0.3 ns of skew, and balance
each macro's clk0 against its capture flops within 0.15 ns. clk_ring stays local to the ring
node.

The clock check (``make check-clocks``) measures these on the routed design, on its own
extraction at ss, tt and ff and without derates. In run r66 the skew is 0.256 ns at ss and every
macro's clk0 lies within 0.069 ns of its capture flops, but the latest register sees 3.541 ns of
insertion at ss, 0.54 ns over the aim. The tree builder climbs from the pin to the spine through
ch34, where it finds rows for its buffers, rather than through gap23, which has rows only at its
ends, and then reaches the registers in 14 to 17 levels. Other slew aims, skew limits, cluster
sizes and buffer distances gave no tree under 3.3 ns within the skew budget, and the same settings gave 3.3 to 4.5 ns as
the placement changed (runs r44 to r51 and r53 to r62). A trunk of two fixed cells across gap23, with
bridges to the port rows at the feedthroughs' far ends, took the pin to the spine in two stages, but
the tree builder's results then spread from 3.16 to 3.93 ns as the trunk moved by 3 um (run r71), so
the flow keeps its tree. The registers that set the insertion sit behind clock gates, whose own
delay and levels the builder adds to a tree balanced against them. Copies of the gates, the lane
gate split into four or eight, and buffers of drive 6 and up gave 2.97 to 4.76 ns at the tree stage
and none reached the aim at its latest register (run r85). The insertion stays a listed miss.

The east column's capture flops hang behind the east channel's mouth buffers, and the tree
builder brought clk0 to 5B and 5T up to 0.21 ns ahead of them (run r64). The routed stage therefore
gives a macro whose clk0 leads its earliest capture by more than 0.1 ns a clock buffer at the pin,
of the size that brings clk0 nearest the middle of its captures, before the routed repair. The
block's own timing is signed off with this tree, and the chip's
tree must start earlier by the latency that the timing views give. Clock gates (sdlclkp behind ``clock_gate``, scan_en on the test enable) switch off the
decoder lanes between headers, each decoder store copy and combine fill except on a write, the
preamble reader while idle, and each parser table except at a commit.

Both resets are asserted asynchronously and released through ``reset_sync`` in their own domain.
In test mode each domain's reset comes straight from its port. The block has one level, so no
timing across a hierarchy applies.

Timing budgets
--------------

At ss, 1.60 V, 100 C a scan flop's clock to Q is about 0.65 ns and its setup 0.45 to 0.75 ns.
With 0.365 ns of setup uncertainty, up to 0.3 ns of skew and the 5% derate on data and clock, a
flop-to-flop path keeps about 9.6 ns for logic and wire, eight full-adder delays.

The SRAM read path starts at the falling edge (6.08 ns) plus 0.58 ns clock to data (the typical
view derated by 10%), which leaves about 4.3 ns to a capture flop within 100 um of the pins. The
macros' 0.04 ns slew limit on address and mask pins is met by no cell. Layout and sign-off read a
run-time copy of the view that limits those pins to 0.5 ns, the limit that it gives the other
inputs, since a transition limit in the constraints binds only a whole design, a port or a
clock.

Data nets may reach a transition of 1.0 ns. The cell library is characterized to 1.5 ns, and we
keep a third of that for extracted wire beyond the placement estimate. At ss a gate driven at
1.0 ns is about 0.25 ns slower than one driven at 0.5 ns (buf_4 and nand2_2 at a light load), a
fifth of a full-adder delay. The repair still builds its buffer trees to 0.7 ns, 30% of the limit
in hand, because three buffers near 1.0 ns in a row on the decoder's store select took 2.6 ns that
setup repair did not recover (run record r111). The SRAM inputs keep the 0.5 ns of their view. The clock tree is built to the cell library's own pace
(about 160 ps at the leaves at ss), which keeps it within sign-off's 150 ps clock slew at tt.

.. list-table::
   :header-rows: 1

   * - interface
     - outside
     - inside
   * - eq (west), tdi (east)
     - 4.9 ns
     - 6.9 ns
   * - fec, dmp (north)
     - 6.1 ns
     - 5.7 ns
   * - ring, scan (south, 40 ns)
     - 16 ns
     - 23.6 ns

Every input lands on a flop and every output leaves from one, so 5.7 ns covers a flop at the pin
and a buffered wire of about 1 mm.

Power
-----

The grid is met1 rails and met4 straps, and the block's supply pins are the met4 straps. The
chip's met5 straps join them, and static IR drop is computed with the feed points where the
chip's straps cross ours, at the pitch in the integration notes (Power). Each macro is taken at its
Liberty power plus 5 mW. Logic is expected at 20 to 40 mW and the macros at about 70 mW, so a
rail carries about 60 mA. The limit of 3% is 54 mV at the typical corner. The chip's grid drops
on the way to our feed points and the two drops add, so the block takes half: 1.5% (27 mV), held
by the sign-off configuration, and the chip keeps the other half (the integration notes).

Test
----

Full scan with eight chains: seven on clk_core of about equal length and one on clk_ring. Chains
are stitched by location after global placement, and no chain ends on a synchronizer's first
stage. A scan shift simulation flushes a pattern through every chain of the netlist.

ECO provisions
--------------

The next equalizer stepping drives an ingress-noise flag on ``eq_noise``. The base revision
carries the flag with every cell to the slice write stage, in flops that synthesis keeps, and
STATUS bit 4 is reserved and reads 0. The ECO will force the CSI to zero on the slice-buffer
write of a flagged cell and count the flagged cells of the wanted slice per symbol, setting the
sticky status bit above 64. It needs about 60 gates and eight flops beside the slice write stage
at the west end of the spine.

Placement holds room for them there. After the first global placement, a square of 110 um
centred on the registers that the ECO changes or reads (the cell register, the noise flag, the
write walk, and the status and read data registers of the register bank) gets a placement density
cap of 40%, and placement goes on from where the cells stand. The spine around it runs at about
77%, so the cap moves about 4,500 um2 of cells elsewhere in the spine. Three things are checked on
every routed base:

- the cells in the room, fill aside, stay below the block's average over its rows
  (``make check-eco-room``),
- at least four leaves of the free-running core tree with a register in the room keep their
  clock slew at tt at or under 120 ps, so that each can take two new flops under sign-off's
  150 ps (the clock check at tt),
- at least one scan chain has flops in the room.

The ECO's new flops join those leaves, at most two on one leaf, and the nearest chain. On the
routed base of run r66 the room holds 36.5% against the block's 63.7%, with six such leaves at 85
to 96 ps and two chains. The room is centred west of the write walk, beside which the ECO's
noise counter goes, so that counter lands at the room's east edge, up to 62 um from its place in
the patch.

Freeze
------

The RTL is frozen at commit ``ff0e0b9``. After it, an RTL change needs a reason from a report, a
review or a failing test, given in its commit message. One change has followed: commit ``8e8372b``
takes the reset off the register bank's read data, for the failing ``ring_resets`` sweep of a core
reset across a read (commit ``3b9dabc``) and the ring node's setup misses in the timed simulation
record. The outline froze with the RTL and did not change:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2,343.24 by 1,672.80 um, 3,919,772 um2
   * - core box
     - (4.60, 5.44) to (2,338.64, 1,667.36) um, 3,878,988 um2
   * - macros
     - ten of 683.1 by 416.54 um, 2,845,385 um2
   * - utilization as defined under Floorplan
     - 48.11% at the freeze (runs r39 and r40), 48.56% since synthesis keeps the decoder's store
       copies apart (commit ``732106c``, runs r63 on), 48.66% with the netlist of commit
       ``8e8372b`` (runs r94 to r103), 49.42% with the port mends (runs r105 on), over the
       floorplan check's tolerance of one point
