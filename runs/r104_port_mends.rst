r104 to r110: the port mends laid out, and release 2.0
=======================================================

Five mends at the ports changed the RTL after release 1.9, each with its failing bench run in its
commit message: credits granted in the first cycles of a link-up are kept on every link, the tdi_out
read pipeline is cleared while the tdi link is down, the read queue holds four finished symbols, and
the header tracker keeps four sets, one per set mark on its way, and takes at a tdi link drop the
sets whose marks were lost. Sign-off now reads the layout's copy of the SRAM view, which holds the
address and mask pins to 0.5 ns. This record gives the layouts of the new netlist and the release
that followed.

The new netlist
---------------

Synthesis gives 35,810 cells against 35,052 in release 1.9. Unit by unit (``make synth-units``) the
header tracker grew from 972 to 1,405 cells for its queue of four sets (a shift register), the slice
buffer by about 220 cells for its queue of four symbols and the cleared pipeline, and the cell mapper
by 35 cells, since it now keeps PLP_ID and PLP_START with the set in use. The outline is frozen, so
the floorplan's utilization rises from 48.66% to 49.42%, past the floorplan check's tolerance of one
point about 48%.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - run
     - commit
     - result
   * - r104
     - ``f76b37b``
     - the credit, pipeline and read queue mends alone, from RTL to the routed stage: 34,826
       cells; the decoder's store select (``source_fh``) missed by 0.98 ns after the tree, and
       the routed stage ended at -1.608 ns (TNS -150 ns); not signed off
   * - r105
     - ``ad0e001``
     - every mend; ``make signoff`` from RTL: setup at ss +0.202 ns, hold at ff +0.110 ns, and
       every check of the sign-off command passed for both revisions but ``electrical``: one net of
       1,160 um from a clkbuf_4, placed by the routed repair's last round in the row at the south
       edge, read 1.11 ns at ss against 1.0 ns
   * - r106
     - ``fb2922b``
     - the routed stage reads every net again after the routed repair and sizes the drivers over
       0.9 ns: one driver grew, and sign-off read another 1,160 um net at 1.141 ns where the
       stage had read 0.853 ns (its exact extraction reads 0.926 ns); stopped after the base
       revision's sign-off
   * - r107
     - ``48420f4``
     - the same at 0.72 ns: the stage stopped when it tried to resize a mouth buffer, which the
       flow holds (ODB-0368)
   * - r108
     - ``dc18b16``
     - mouth buffers left alone: 611 drivers grew, a decoder flop that found no room moved 186 um,
       and its input read 1.569 ns (``--only electrical,slack``)
   * - r109
     - ``1ba3507``
     - every net priced exactly, against 0.8 ns: 153 drivers, the same flop moved 186 um, 20 pins
       over (1.588 ns)
   * - r110
     - ``2842e2c``
     - flops keep their size: 147 drivers, four cells moved over 12 rows (a buffer by 65 um);
       ``electrical`` and ``slack`` passed alone, then ``make signoff`` (release 2.0, below)

r105 to r110 share stages 1 to 12: later runs took r105's databases up to the route stage, whose
inputs did not change (the stages' content stamps), and ran the routed stage again.

Release 2.0
-----------

r110 is commit ``2842e2c``. The steps of ``make signoff`` ran side by side on a checkout of it:
the sign-off command on both revisions, the ECO layout and the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - r102, release 1.9
     - r110, release 2.0
   * - synthesized cells
     - 35,052
     - 35,810
   * - setup at ss, func and shift
     - +0.497, +1.615 ns
     - +0.201, +0.710 ns
   * - hold at ff
     - +0.107 ns
     - +0.110 ns
   * - clock insertion and skew at ss
     - 3.419, 0.263 ns
     - 3.871, 0.307 ns
   * - spine overflow, horizontal and vertical
     - 16,419, 2,393
     - 12,351, 2,270
   * - worst channel half in the trial global route
     - ch12 bottom, 16 tracks
     - gap45 top, 338 tracks
   * - routed channel count, worst mouth
     - 71.7% (gap23 bottom)
     - 86.8% (ch34 bottom)
   * - utilization
     - 48.66%
     - 49.42%
   * - read paths, worst setup and hold
     - 2.178 ns (tdi_out), 0.190 ns (address into 3B at ff)
     - 0.636 ns (tdi_out), 0.232 ns (write data into 3B at ff)
   * - sign-off verdicts
     - ``SIGNOFF PASS``, both revisions
     - ``SIGNOFF PASS``, both revisions

Some lines from the reports of r110::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    FAIL  clk_core insertion 3.871 ns over the budget of 3.000 ns
    FAIL  clk_core skew 0.307 ns over the budget of 0.300 ns
    ch34     bottom     122     64.16   86.8%     75.06  over
    FAIL utilization: 49.42 % of the core less the macros, target 48 +- 1 points

The ECO revision was patched into r110's routed base: 137 cells added, 52 removed, 5 moved and 7
resized, 142 added or moved against the limit of 200, equivalence with the patched RTL proved,
the flush through the restitched chains passed, and ``SIGNOFF PASS`` for ``l1d_eco`` (30 checks).
Its routed slew step sized two drivers, and one net stayed at 0.852 ns on the exact extraction,
since its and3_4 has no larger size; sign-off read it within 1.0 ns.

The bench with SDF delays did not run on these layouts.

What stays open
---------------

- The routed channel count fails at ch34 bottom. The placement already crosses that mouth with
  91 nets after repair (74 in r102), and the routed repair's slew buffers add about 27 more: the
  slice read path's merge gates (``or3`` of the four channel words ahead of ``tdi_out_cell``)
  were placed at the mouth of ch34 bottom, some inside the channel, so the other channels' words
  and their buffers cross that mouth.
  No run tried to keep those gates in the spine.
- The clock tree's skew at ss rose to 0.307 ns (r105), over the plan's 0.3 ns, and its insertion to
  3.871 ns. The branches that set them were not traced.
- The floorplan's utilization of 49.42% misses the tolerance of the floorplan check. The header
  tracker's queue is a shift register, and a queue with pointers was not tried.
- The routed slew step compares the stage's own exact extraction against 0.8 ns, which leaves room
  for a difference of up to 25% to sign-off's reading, the largest seen (r106). A net whose
  difference is larger can still pass the stage and fail sign-off. Drivers that the flow holds (the
  mouth buffers and the input buffers) and flops are not sized.
