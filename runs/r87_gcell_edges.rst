r87 to r91: macro edges on the global route's gcell grid, a sixth attempt at the overflow
=========================================================================================

Release 1.6 (run r86) leaves 20 tracks of overflow in six channel halves and 10,144 horizontal and
1,303 vertical in the spine, at the trial global route after the tree and repair. The criterion is
the specification's: none in the spine, in any channel half or in gap23 and gap45
(``make check-overflow``). Five attempts missed it (run records r34, r53 and r75). This record is
the sixth. Every run started from the synthesized netlist of r86 (commit ``bc49f68``, the frozen
RTL) and ran the stages from the floorplan to the trial global route with four threads. The
outline, the pins and the flow's settings were those of r86 but for the change named in each run.

Diagnosis
---------

The global route divides the die into gcells of 6.9 um, counted from the die's origin. Every
congested gcell of the six channel halves in r86 lies in the gcell row that holds a macro row's
spine edge:

- The bottom macros end at y = 688.54 um, 5.44 um into the gcell row from 683.1 to 690.0 um. At
  each mouth that row keeps only a 1.46 um strip above the macros, with 2 to 5 horizontal tracks,
  and carries 3 to 6 wires. The macros' control pins lie on that edge, so their nets also enter the
  row from the spine and load its vertical edges at gap45 (8 tracks).
- The top macros begin at y = 981.92 um, 2.12 um above the gcell line at 979.8 um, and the row from
  979.8 to 986.7 um holds 2.12 um of spine under 4.78 um of macro (3 to 7 wires on 3 to 5 tracks at
  gap45 top, ch34 top and ch12 top).

The halves' region boxes charge these gcells to the channel half because their centres lie beyond
the spine edge. A macro edge that lies a short way past a gcell line leaves that row nearly whole,
and one that lies deep inside a gcell leaves a strip of a few tracks that the global route
overloads. Both macro rows of r86 are of the second kind.

The macros stay on the placement grid (a multiple of 2.72 um from the core's edge, four met3
pitches), so that their pins stay on the routing tracks. On that grid the nearest positions with
an edge a short way past a gcell line are one row height inward: the bottom row at y = 8.16 um
(edge 1.26 um above 690.0 um) and the top row at y = 979.20 um (edge 0.60 um below 979.8 um). The
spine between the macros then shrinks from 293.38 to 287.94 um. With the 6 um keep-out between
macro ends and rows, it loses one row of cells at each side. With a 5 um keep-out, it keeps every
row of r86.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - bottom row, top row (y, um)
     - spine keep-out
     - spine fill, densest window with tree and repair
     - channel halves (tracks)
     - spine, horizontal and vertical
   * - r86
     - 5.44, 981.92
     - 6 um
     - 71.3%, 83.1%
     - 20 in six halves
     - 10,144 and 1,303
   * - r87
     - 8.16, 979.20
     - 6 um
     - 72.7%, 84.2%
     - 1 (ch34 bottom, vertical)
     - 12,699 and 1,567
   * - r88
     - 6.90, 979.80 (edges on the gcell lines, off the placement grid)
     - 6 um
     - 71.4%, 82.2%
     - 42 in six halves
     - 16,850 and 1,836
   * - r89
     - 8.16, 981.92 (bottom row only)
     - 6 um
     - 72.0%, 83.7%
     - 719 in eight halves (378 vertical in ch34 top, 272 in east top)
     - 10,452 and 2,059
   * - r90
     - 8.16, 979.20
     - 5 um
     - 71.4%, 82.5%
     - 3 (ch12 top 2, ch34 bottom 1, vertical)
     - 14,000 and 1,867
   * - r91
     - 5.44, 981.92 (as r86)
     - 5 um
     - 70.0%, 80.8%
     - 24 in seven halves
     - 12,790 and 1,703

Setup after the tree and repair stayed between +0.395 and +0.399 ns and hold at +0.100 to
+0.103 ns in every run. No run went past the trial global route.

Findings
--------

- Both macro rows a row height inward (r87, r90) took the channel halves from 20 tracks to 1 and
  3, and every remaining one is a single vertical track at a mouth. The halves' overflow in r86
  therefore comes from the gcell strips at the macro edges, as diagnosed.
- Edges exactly on the gcell lines (r88) put the control pins on the line, and the halves rose to
  42 tracks, mostly vertical at the bottom mouths.
- Moving the bottom row alone (r89) left the top edge in its strip, and the placement that followed
  put 378 vertical tracks into ch34 top and 272 into east top. The top mouths' figures follow the placement as much as the
  edges, and a single run per setting does not separate the two.
- The spine overflowed more in every run, by 25% in r87 and 38% in r90, although r90 has every
  row of r86 and a lower densest window (82.5% against 83.1%). r91, a control with r86's macro
  rows and two more spine rows (5 um keep-out), overflowed 12,790 tracks in the spine at a densest
  window of 80.8%, and 24 in the channel halves. Every change to r86's floorplan so far put the
  spine between 10,452 and 16,850 tracks, so r86's 10,144 is the lowest figure seen, and the
  spine's rise in r87 and r90 may come from the placement rather than from the edges. The spine's rows along both macro
  edges still carry 569 and 615 tracks in r90 (641 and 563 in r86), under the met3 power bars. The
  rest of the increase lies over the decoder (x = 1,500 to 2,100 um, 11,746 horizontal tracks
  against 9,115) and the parser (x = 100 to 500 um, 521 against 143), where the cells moved with
  the new rows. We did not trace it further.

Decision
--------

The flow keeps the macro rows of r86. The edges on the gcell grid clear nearly all of the channel
halves' overflow, but no run cleared all of it, and the spine rose by 2,555 (r87) and 3,856 (r90)
horizontal tracks, so that the block's total overflow rose from 11,467 tracks to 14,267 and 15,870.
r91 shows that a rise of that size follows other changes of the floorplan too, so the edges are
not shown to cost the spine. r86 stays because it is the signed-off layout and has the lowest total
seen. Any later change of the floorplan should take the edges of r87 with it. The criterion stays a
listed miss with r86's figures, and the cause of the halves' overflow is now known.

Not checked
-----------

- Each setting ran once. Placement noise of the size seen in r89 and r91 could hide or fake a
  difference of the size between r87 and r90.
- No run went to the detailed route, so the routed mouths and the clock tree were not measured on
  these floorplans.
