r71: a clock trunk across gap23, a fifth attempt at the insertion delay
======================================================================

Release 1.2 (run r66) reaches the latest clk_core register 3.541 ns after the pin at ss, against
the plan's aim of 3.0 ns. We traced the clock paths of the r70 tree (the same flow rebuilt from a
clean checkout) sink by sink. The deepest registers sit in the dmp port rows at the north end of
gap45, 17 levels down::

    clkbuf_0_clk_core                 inv_12     (908,8)
    clkbuf_1_0_0_clk_core             clkinv_16  (1351,141)    450 um east, in ch34 bottom
    clkbuf_2_0_0_clk_core             clkinv_16  (1330,699)
    clkbuf_3_0_0_clk_core             inv_16     (1024,860)    back west along the spine
    ...
    mouth_gap45_top45063              buf_4      (1828,968)
    clkbuf_2_0_0_mouth_gap45_top_net  clkinv_8   (1403,1023)   430 um west, in ch34 top
    clkbuf_3_0__f_mouth_gap45_top_net inv_8      (1402,1444)
    clkbuf_leaf_0_mouth_gap45_top_net clkinv_1   (1832,1534)   back east to the port rows

gap23 and gap45 are 31.5 and 33.8 um wide and have rows only in their port rows, so every span
from the pin to the spine, and from the spine to the port rows at a far end, is buffered through
the rows of ch34. Two further causes showed up on the way. The repair stage gives a clock net mouth
buffers, since a net is still a plain signal before the tree, so the clock reaches each channel
half and each feedthrough end through a fixed buf_4. The ones at the feedthroughs' north mouths
stand in the spine, as the feedthrough has no rows there.

Trials
------

Each trial ran the tree stage alone on the r70 repaired database, with the release's tree options.
The figures are the tree builder's own, on placement parasitics at ss, and the latest register is
read without derates.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - levels
     - latency (ns)
     - latest register
   * - r70
     - release flow
     - 14 to 17
     - 3.450 to 3.562
     - dmp port rows, behind the gap45 mouth buffer
   * - T2
     - trunk of two clkbuf_16 from the top of the gap23 port rows to the spine, and bridges of
       two clkbuf_16 behind the mouth buffers to the fec and dmp port rows and to the ring's own
     - 11 to 14
     - 3.103 to 3.245
     - dmp port rows, through the bridge
   * - T3
     - no mouth buffers on clock nets, T2's trunk
     - 15 to 19
     - 3.862 to 3.981
     -
   * - T4
     - T2 with clkinv_16 pairs
     - 16 to 19
     - 3.499 to 3.663
     - parser slice table, behind its gate
   * - I5, I8, I11
     - clkinv_16 pairs, bridges in place of the feedthrough mouth buffers, trunk ends 5, 8 and
       11 um inside the rows
     - 14 to 18, 13 to 17, 13 to 16
     - 3.838 to 3.929, 3.623 to 3.774, 3.002 to 3.157
     - parser slice table, parser PLP table
   * - J5, J8, J11
     - I5 to I11 with a tree of inverters only
     - 20 to 28, 10 to 16, 11 to 15
     - 3.889 to 3.988, 3.069 to 3.290, 3.154 to 3.255
     - 345 and 230 ps of slew at registers in J8 and J11

The trunk does what it was meant to do. The pin reaches the spine in two stages and 0.45 to
0.74 ns, where the release's tree took three stages and about 1.6 mm of wire. But the rest of the
tree decides the result. Moving the trunk's two cells by 3 um changed the latest register by up
to 0.9 ns, because the builder then picked non-inverting buffers of 0.26 to 0.32 ns a level for the
upper tree (I5) in place of inverters of 0.10 to 0.15 ns (I11). An inverter-only cell list made
the trees deeper or broke the slew aim. Clock nets without mouth buffers (T3) gave a deeper tree
than with them, so the mouth buffers stay.

Outcome
-------

No change gave a dependable gain. The spread of the builder's results across trunk positions
3 um apart (3.16 to 3.93 ns) is wider than anything the trunk saves, so the flow keeps the release's
tree and the trunk code was not committed. The insertion stays a listed miss at 3.541 ns (r66),
now with five attempts. Nothing here was routed, so routed insertion, skew and hold for the trunk
were not measured.
