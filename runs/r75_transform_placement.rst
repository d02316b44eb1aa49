r75 to r81: the transform units' placement, a fifth attempt at the spine overflow
==================================================================================

Release 1.3 (runs r66 and r72) leaves 10,144 horizontal and 1,303 vertical tracks of overflow in
the spine at the trial global route after the tree and repair, and 1 to 10 in six channel halves.
The criterion is the specification's: none in the spine, in any channel half or in gap23 and gap45
(``make check-overflow``). Four attempts (run records r34 and r53) missed it. This record is the
fifth. Every run here started from the r72 scan database (netlist ``167df235``, the frozen RTL)
and ran the stages from global placement to the trial global route with four threads.

Diagnosis
---------

We read the r72 congestion report gcell by gcell:

- 3,007 of the spine's congested horizontal gcells lie over the transform units (x = 1,500 to
  2,100 um), with 9,321 tracks of overflow. 1,791 of them, with 5,453 tracks, carry at least one
  net of a transform level register (``u_fht.level[k].registered.held``), the named nets that
  appear most often in the report's lists (5,925 entries). The nets of the east channel's bottom
  mouth buffers come next (2,329 entries), in the spine's lower rows at x = 1,500 to 2,100 um.
- A gcell there has 11 to 15 horizontal tracks after the route adjustments (5 in the top row,
  under the SRAM power bar), and the congested ones carry up to 28 wires.
- ``scripts/net_traffic.py`` on the r72 placement: the decoder's own nets make 317 to 440 of the
  nets across each cut through the units, the header tracker's and the slice buffer's port nets
  about 100 more. The
  decoder holds 322 mm of the spine's 872 mm of horizontal wire (37%) on about a third of its
  length.

Each transform unit is a 16-position fast Hadamard transform with registers after levels 1, 3 and
4, and each butterfly joins two positions. Placed freely, a unit spreads its positions over its
whole region, so that the butterflies' buses cross most of its cuts.

Attempt 5a: one tile of rows per transform position (r75, r76)
---------------------------------------------------------------

A unit's region is cut into 16 tiles of rows, one per position (``transform_tiles``,
``tile_columns`` and ``tile_keys`` in the placement settings). A register joins its position's tile
by its name (store entry, level register, peak search node), each gate joins the tile of the
register that it feeds, and the rest join the tile that most of their neighbours took. Each tile
gets the share of the rows that its cells take.

- r75: one column, 16 stripes across the spine, each about 17 um (six rows) high and 405 um long.
- r76: four columns of 101 um, the position's bits 3 and 2 picking the column and bits 1 and 0 the
  row.

Both raised the overflow and lost setup (table below). In r75 the widest cut rose from 633 to 773
nets: a position's stripe holds its whole chain from the stores to the peak search along 405 um
of six rows, so each stripe adds its own chain's nets to every cut. In r76 the widest cut reached
976 nets. We did not trace which nets made it up. A gate that feeds two positions' adders joins
the tile that the search reached first, so an adder may lie across two tiles. That is a likely
cause, not a measured one.

Attempt 5b: the decoder at the west end (r77)
---------------------------------------------

The spine's west end carries only the equalizer's port nets (48) past the units there, against
about 100 at the east end, and has no output register box. With both transform units at the west
end (``place_regions``, ``west``), the overflow over the decoder fell from about 9,300 to about
3,200 tracks, and the spine from 10,144 to 9,128. But the slice buffer (x = 1,300 to 1,600 um,
about 2,400) and the parser, which the placer took to the east end (x = 1,700 to 2,200 um, about
3,250), now overflow where they had not, and the channel halves rose from 20 tracks to 47,
with gap23 at 2 and 3. The widest cut fell from 633 to 558 nets.

Two further runs gave the parser a region of its own at the west end too, packed like the transform
units at the spine's mean fill: r80 east of the units (x = 814 to 1,337 um) and r81 at the spine's
end, with the units east of it. The parser packed in a region overflowed far more than the parser
placed freely: about 14,700 tracks over its stretch in r80, against about 150 at the west end in
r72. In r81 the transform units, now in the middle of the spine beside the gap23 and ch34 mouths,
overflowed by about 20,000, and the channel halves by 446 vertical tracks.

Attempt 5c: one transform unit at each end (r78)
------------------------------------------------

Unit 0 at the west end and unit 1 at the east. The spine overflowed by 17,727 tracks and setup
fell to -3.667 ns at the tree's repair, with 254 failing endpoints, the worst a level-1 register of
unit 1. The decoder's step control and fill state feed both units (coset, source select and store
write ports), so one unit always sits a spine's length from them.

Control (r79)
-------------

The committed flow holds the tiling code with no unit named. Run from the same database, it
wrote the same congestion report as r72 (sha256 ``9bc14254``), so the release layout does not
change.

Figures
-------

Setup and hold are the repair's own at the end of the tree stage (placement parasitics, ss).

.. list-table::
   :header-rows: 1

   * - run
     - change from r72
     - spine H / V
     - channel halves H + V
     - widest cut
     - spine window
     - setup, hold (ns)
   * - r72
     - release 1.3
     - 10,144 / 1,303
     - 20
     - 633 nets at x 1,775 um
     - 75.6%
     - +0.399, +0.100
   * - r75
     - tiles, one column
     - 23,053 / 10,388
     - 87
     - 773 nets at x 1,675 um
     - 75.4%
     - -1.804, +0.101
   * - r76
     - tiles, four columns
     - 27,641 / 8,255
     - 280
     - 976 nets at x 1,725 um
     - 75.7%
     - -2.673, +0.103
   * - r77
     - decoder at the west end
     - 9,128 / 1,112
     - 47
     - 558 nets at x 1,425 um
     - 74.2%
     - +0.404, +0.103
   * - r78
     - one unit at each end
     - 17,727 / 2,033
     - 60
     - 593 nets at x 1,075 um
     - 73.9%
     - -3.667, +0.101
   * - r80
     - decoder at the west end, the parser in a region east of it
     - 22,079 / 2,901
     - 85
     - 631 nets at x 1,025 um
     - 74.4%
     - -1.266, +0.101
   * - r81
     - the parser in a region at the west end, the decoder east of it
     - 29,537 / 5,515
     - 473
     - 848 nets at x 1,000 um
     - 76.3%
     - +0.392, +0.102
   * - r79
     - control, tiling code present, no unit named
     - 10,144 / 1,303
     - 20
     - 633 nets at x 1,775 um
     - 75.6%
     - +0.399, +0.100

Outcome
-------

No form met the criterion. The overflow follows the densest logic, whichever stretch of the spine
it takes: the decoder's transform units, the parser's tables and the slice buffer's merges each
overflow where they stand beside the through traffic, and the spine at 74 to 76% placed density has
no slack left to absorb them. Of the region changes tried here, only the decoder's move to the west
end lowered the spine's figure (r77), and it raised the channel halves' and gap23's. Tiled units,
split units and a parser packed into a region all raised it.

The release keeps the r72 layout, and ``groute_overflow`` stays in ``signoff/pending`` after five
attempts. r77 is the lowest spine figure so far, but besides the channel halves it would move the
clock tree and the ECO room, so it was not taken further.

Stage times: global placement 32 to 36 s, repair 25 to 36 s, tree 12 to 14 s, tree repair 13 to
14 s, trial global route 16 to 45 s, each with four threads and up to three runs side by side.
The figures of each run come from its own logs and reports, read by ``scripts/net_traffic.py`` and
the trial global route's per-region table.
