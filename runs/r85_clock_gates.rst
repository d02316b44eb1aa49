r85: clock gates and the insertion delay, a sixth attempt
=========================================================

Release 1.5 (run r84) reaches the latest clk_core register 3.541 ns after the pin at ss, against the
plan's aim of 3.0 ns. We traced the routed tree of r84 from that register back to the pin::

    clkbuf_0_clk_core            inv_12      (908,8)
    clkbuf_1_0_0_clk_core        clkinv_16   (1352,141)   450 um east, in ch34 bottom
    clkbuf_3_0_0_clk_core        inv_16      (1032,860)   0.805 ns, in the spine
    clkbuf_leaf_1_clk_core       buf_12      (1999,819)   1.814 ns
    u_rm_decoder.u_lane_gate     sdlclkp_2   (1923,830)   2.233 ns at GCLK
    ... seven levels behind the gate
    lane_unit[0] level 1 register            (1769,838)   3.541 ns

The tree builder's log names the cause: clk_core reaches a clock gate 1,640.8 ps before its last
register. The decoder's lane gate drives 1,448 registers across both transform
units, and its branch takes 1.7 ns from the gate's clock pin. The builder balances every other
register against it, so the earliest register of r84 sees 3.286 ns at ss. Of the 2,252 registers
within 0.1 ns of the latest, 2,208 sit behind clock gates: 1,090 behind the lane gate, 1,109
behind the gates of the decoder's store copies and nine behind the parser's PLP table gates. At the
tree stage the latest register is mostly one of the parser's tables at the spine's west end
(x = 150 um), 1.2 mm west of where the tree enters the spine from ch34.

Trials
------

Each trial ran the tree stage alone on the r84 repaired database with the release's tree options
(a skew limit of 0.1 ns and a slew aim of 0.15 ns) and one change. The figures are the tree
builder's own, on placement parasitics at ss and without derates. In r84 the routed check read
3.541 ns at ss where the tree stage gave 3.562 ns, so the two compare to about 0.02 ns.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - levels
     - latency (ns)
     - latest register
   * - control
     - release options
     - 14 to 17
     - 3.450 to 3.562
     - parser PLP table, behind its gate
   * - gate copies
     - the tree builder may copy clock gates (39 copies made)
     - 15 to 17
     - 4.575 to 4.758
     - parser PLP table, behind its gate
   * - lane gate in 4
     - the lane gate split by hand into four copies by position, each moved to its registers
     - 13 to 17
     - 3.578 to 3.697
     - preamble reader, behind its gate
   * - lane gate in 8
     - as above, eight copies of 181 registers
     - 14 to 17
     - 3.504 to 3.614
     - parser notch table, behind its gate
   * - strong cells
     - buffers and inverters of drive 6 and up only, where the release took drive 1 to 16
     - 11 to 15
     - 3.054 to 3.146
     - parser PLP table, behind its gate
   * - strong cells, lane gate in 8
     - both
     - 10 to 13
     - 2.965 to 3.176
     - parser PLP table, behind its gate; skew 211 ps, over the 100 ps limit

With copies allowed, the builder kept to one family of buffers, which by its own log adds 33% to
the latency, so the copies cost more than they saved. Splitting the lane gate took that
branch off the critical end, but the next gated branch took its place within 0.1 ns, because every
small gate costs its own delay (0.33 to 0.42 ns) and one or two levels behind it. Strong cells saved
about 0.4 ns, and no trial reached 3.0 ns at its latest register.

Outcome
-------

The insertion is set by the gated branches at the far ends of a tree that reaches the spine only
through ch34. No trial reached the aim at the tree stage, whose figure the routed check has followed
to within 0.02 ns, so none was carried further and the flow keeps the release's tree. The trial scripts were
not committed. The insertion stays a listed miss at 3.541 ns (r66, r84), now after six attempts.
