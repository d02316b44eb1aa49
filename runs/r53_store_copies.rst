r53 to r64: the spine overflow, a fourth attempt
================================================

Release 1.1 (run r52) left the trial global route 18,615 horizontal and 2,889 vertical tracks over
in the spine, with every cut over the budget inside the decoder, whose two transform units overlap
along x = 1,400 to 2,250 um, and in the parser at x = 375 to 625 um. The plan's answer was to
place each transform unit on its own stretch of spine, so that a cut crosses one unit's transform
and not both. Run r37 had tried that and been dropped. This attempt found why it failed and what
else the units shared.

The store copies were one structure in the netlist
--------------------------------------------------

With each unit in a region at the east end (r53), the cut on the boundary between the two regions
carried 959 nets, 669 of them between the store copies of unit 0 and unit 1. Every entry of a copy
is loaded from the write port through a value select (o22ai) and an index decode (nand2), and flat
synthesis built each of those once and wired it to all four copies::

    _18099_  _42880_/Y o22ai_1 -> lane_unit[1].u_fht.u_fh_store.entry[0].value[0]/D
                                  lane_unit[0].u_fht.u_fh_store.entry[0].value[0]/D

So the copies, which the plan keeps apart to hold the wide buses inside each unit, were tied
together by about 600 nets, and could only be placed on top of each other. Synthesis now keeps
``rm_header_store`` as a module of its own and writes the netlist flat (tool layer, commit
``732106c``), which gives each copy its own write decode for about 790 more cells. S rises from
497,272 to 501,890 um2, 48.56% of the core less the macros, and the outline stays as frozen.

Runs
----

Each run took the same synthesized netlist through the layout stages to the trial global route.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - spine H / V
     - channel halves H + V
     - widest cut
     - spine window
   * - r52
     - release 1.1
     - 18,615 / 2,889
     - 1,010
     - 663 nets at x 1,925 um
     - 73.4%
   * - r53
     - unit regions at the east end, flat synthesis
     - 22,760 / 2,186
     - 185
     - 959 nets at x 1,950 um
     - 75.2%
   * - r54
     - store copies apart in synthesis, no unit regions
     - 11,723 / 1,761
     - 15
     - 638 nets at x 2,000 um
     - 74.3%
   * - r55
     - both
     - 10,956 / 873
     - 19
     - 637 nets at x 1,800 um
     - 75.4%
   * - r56
     - as r55, units packed to 90% of the spine's mean density
     - 12,423 / 1,452
     - 24
     - 652 nets at x 1,750 um
     - 78.2%
   * - r57
     - as r55, units at 80%
     - 12,750 / 1,506
     - 29
     - 619 nets at x 1,625 um
     - 85.0%
   * - r58
     - as r55, header tracker in a region between the units
     - 12,585 / 1,736
     - 739
     - 647 nets at x 1,750 um
     - 74.1%
   * - r63
     - as r55, unit regions clear of the output register boxes
     - 10,144 / 1,303
     - 20
     - 633 nets at x 1,775 um
     - 75.6%

Sparser units only moved the overflow into the rest of the spine (r56, r57), and r57 also lost
1.1 ns of setup after the tree. The tracker between the units brought 376 vertical tracks of
overflow into ch34 bottom and 267 into east bottom (r58).

In r63 the parser's stretch, which overflowed by about 6,700 tracks in r52, is down to about 150,
and the slice buffer's by about 700 as before. What remains, 9,300 of the 10,144, lies over the
transform units at x = 1,500 to 2,100 um, where one 16-lane unit alone carries 320 to 440 crossing
nets and the tracker's and the slice buffer's port nets add another 100 to 130, against a budget
of 492 and a global-route capacity of 13 to 17 tracks a gcell at this density.

Routed
------

r54, r55 and r63 went on to the detailed route, the routed repair and the project's own checks.

.. list-table::
   :header-rows: 1

   * - run
     - setup, hold (ns)
     - insertion at ss (ns)
     - skew at ss (ns)
     - worst clk0 offset (ns)
     - worst mouth, routed
   * - r52
     - +0.188, +0.107
     - 3.710
     - 0.280
     - -0.135
     - ch34 bottom 71.2%
   * - r54
     - +0.093, +0.122
     - 4.510
     - 0.361
     - not read
     - ch34 bottom 61.2%
   * - r55
     - +0.082, +0.118
     - 3.588
     - 0.379
     - -0.131
     - gap45 top 81.3%
   * - r63
     - +0.322, +0.113
     - 3.542
     - 0.256
     - -0.214 (5B), -0.183 (5T)
     - gap45 top 70.5%

The tree builder gave a different tree to each placement (r54: 4.5 ns). In r55 the latest
registers were the dmp output registers, 3.59 ns behind a stack of four clkbuf_1 at one spot, in
the output register box at gap45, which the decoder units' regions overlapped and filled. The
routed repair then mended their setup with buffers in the port rows at the far end of gap45, and
the mouth went to 81%. In r63 the unit regions leave the output boxes free, and the dmp registers'
branch, the mouth and the skew came back within their budgets. The route stage of these layouts
ended with 100 to 440 violations after its 20 iterations, which the timing stage's routes cleared
(0 in r63).

Not kept: clock skew repairs
----------------------------

Runs r59 to r62 tried to mend the r55 skew at its cause, the late branch of stacked small buffers,
and none is kept:

- r59 gave the late branches stronger cells on the global routes. The estimate there read 0.29 ns,
  the routed tree 0.398 ns, because the clock wires in the crowded spine were routed longer than
  estimated.
- r60 built the tree with a skew limit of 0.3 ns (and 0.2 ns, which gave the same tree). Its mean
  insertion fell to 3.03 ns, but skew rose to 0.565 ns, and 0.362 ns with r59's repair.
- r61 and r62 gave the late branches stronger cells on the extracted routed design. The first
  pass measured the route stage's database, whose violations hid the final length of the clock
  wires, and the next routes undid the gain (0.417 ns). With a second pass, the cells that it
  placed again went far enough to make the skew 0.778 ns.

r63's placement removed the cause instead.

Macro clocks and the release candidates
---------------------------------------

r64 was ``make signoff`` in a clean clone of commit ``c3cca43`` (r63's flow). The sign-off command
passed both revisions (29 checks each) and the ECO changed 94 cells, but the clock check failed two
macros besides the listed insertion::

    FAIL  u_preamble_reader.u_sram_5t.u_macro clk0 -0.183 ns from a capture flop, over the budget of 0.150 ns
    FAIL  u_slice_buffer.u_sram_5b.u_macro clk0 -0.214 ns from a capture flop, over the budget of 0.150 ns

The east column's capture flops sit in the east channel's groups behind its mouth buffers, while
clk0 comes straight from a spine leaf. The routed stage now routes the design to the end, extracts
it and gives each macro whose clk0 leads its earliest capture by more than 0.1 ns a clock buffer at
the pin, of the size (clkbuf_1 to clkbuf_8) that brings clk0 nearest the middle of its captures
(commit ``884b8f7``). In r65 the step chose a clkbuf_2 for 5T and a clkbuf_8 for 5B::

    Macro clock u_preamble_reader.u_sram_5t.u_macro: clk0 from -0.186 to -0.192 ns of its captures, sky130_fd_sc_hd__clkbuf_2 added: +0.011 to +0.004 ns
    Macro clock u_slice_buffer.u_sram_5b.u_macro: clk0 from -0.210 to -0.224 ns of its captures, sky130_fd_sc_hd__clkbuf_8 added: +0.010 to -0.004 ns

and the routed check read +0.036 and +0.025 ns, every macro within budget, with skew 0.256 ns,
setup +0.321 ns, hold +0.113 ns and no route violation.

r66 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ``7c74e1b``, release 1.2::

    SIGNOFF PASS l1d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS l1d_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    FAIL  clk_core insertion 3.541 ns over the budget of 3.000 ns
    PASS  94 cells added or moved, limit 200

with the overflow as in r63, and every other own check passing: every macro's clk0 within
0.069 ns at ss, skew 0.256, 0.156 and 0.100 ns at ss, tt and ff, the worst routed mouth gap45 top
at 70.5%, and the ECO room at 36.5% against the block's 63.7%.

.. list-table::
   :header-rows: 1

   * - figure
     - r52 (release 1.1)
     - r66 (release 1.2)
   * - setup func ss, tt, ff (ns)
     - +0.188, +4.356, +4.717
     - +0.501, +4.285, +4.812
   * - hold ss, tt, ff (ns)
     - +0.515, +0.241, +0.107
     - +0.509, +0.229, +0.113
   * - spine overflow H / V
     - 18,615 / 2,889
     - 10,144 / 1,303
   * - channel halves H + V
     - 1,010
     - 20
   * - insertion, skew at ss (ns)
     - 3.710, 0.280
     - 3.541, 0.256
   * - synthesized cells, utilization
     - 34,008, 48.11%
     - 34,798, 48.55%
   * - wire, vias
     - 2,456 mm, 459,554
     - 2,387 mm, 455,620
   * - IR drop VPWR, VGND
     - 1.22%, 0.25%
     - 1.22%, 0.25%
   * - ECO cells added or moved
     - 95
     - 94

CI (``.ci/run`` in a clean clone with a bare environment) failed 6 of 8 steps in r68, on commit
``7c74e1b``, because the flow's settings read the layout platform's folder from ``FLOW_HOME``,
which such an environment lacks. ``.ci/run`` now sets it as it sets ``PDK_ROOT`` (commit
``ab23e2f``), and r69 passed 8 of 8 on that commit.

Still open
----------

- The trial global route still overflows in the spine (r66: 10,144 horizontal, 1,303 vertical), so
  the criterion stays missed after this fourth attempt, which ``signoff/pending`` lists.
- The insertion at ss, 3.541 ns in r66, stays over the plan's 3.0 ns.
- The route stage ended with 6 to 440 violations after its 20 iterations on these layouts (6 in
  r66), which the routed stage cleared.
