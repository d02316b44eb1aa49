r111 and r112: the parser's table without reset, and release 2.1
================================================================

Release 2.0 left the floorplan's utilization at 49.42%, and CI's floorplan step fails beyond one
point about 48%. The outline is frozen, so the cell area had to come down. The parser's 1,920
table entry flops (8 slices, 32 PLPs, 16 notches) carried an asynchronous reset that no port can
see: the counts clear at reset, TABLE_DATA copies an entry past its count as zero, the set search
stays within the counts, and every notch past the count is masked. Without the reset each maps to
a scan flop without reset, 5.0 um2 smaller (commit ``23088ac``, with the CI failure as its reason).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - r110, release 2.0
     - r111 and r112
   * - synthesized cells
     - 35,810
     - 35,429
   * - scan flops with and without reset after the swap
     - 7,345 and 81
     - 5,425 and 2,019
   * - S, utilization
     - 510,757 um2, 49.42%
     - 499,190 um2, 48.30%

The bench, coverage and mutants passed on the new RTL (16 of 16 runs, the same three survivors),
and the four-state reset check still saw every control output known. The reset's recovery and
removal checks now reach 3,836 fewer endpoints (excepted endpoints 15,072 to 11,236 in sign-off).

r111: the decoder's source select
---------------------------------

r111 took commit ``23088ac`` from RTL to the routed stage. The placement moved with the smaller
parser, and the repair after placement ended at -0.96 ns on the same kind of path that r104 had
missed by 0.98 ns::

    The worst path runs from u_rm_decoder.source_fh$_DFFE_PP0P_/CLK to
    u_rm_decoder.lane_unit\[0\].u_fht.level\[1\].registered.held\[109\]$_DFF_PP0_/D, with slack -0.962.

The store select fans out to 288 muxes in each transform unit. Its last inverter drove 16 loads,
and the repair had cut the rest of that branch into three buffers in a row (buf_2, buf_1, buf_1)
at 0.56 to 0.82 ns of slew, each within the 1.0 ns limit. They took 2.6 ns from the select flop to
the mux, and the setup repair changed nothing. The tree repair read -1.169 ns and took its own
repair back, and the routed stage ended at -0.264 ns on the flow's own timing. r111 was not signed
off.

Trials on r111's repaired database, none kept:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - repair
     - worst setup
     - cell area
   * - setup repair on every path, without the tool layer's limit to failing paths
     - +0.32 ns
     - +15,272 um2
   * - the same, limited to buffering, unbuffering and sizing
     - +0.21 ns
     - +15,967 um2
   * - failing paths only, with register copies allowed
     - -0.96 ns
     - 0
   * - every repair buffer removed and the buffer trees built again
     - -0.53 ns
     - -86 um2
   * - every net's buffers planned anew before the setup repair
     - -0.96 ns
     - +170 um2

From the detailed placement, with the buffer trees built to keep 30% of each slew limit in hand,
the repair read -0.47 ns and the setup repair on failing paths took it to +0.21 ns, with 524,003
um2 of cells and taps after repair against 520,184 (50% in hand gave +0.20 ns and 534,061 um2).
Commit ``bbeffea`` sets the 30% (``repair_slew_margin``).

r112: release 2.1
-----------------

r112 is commit ``bbeffea``, built from RTL to GDS. The stages ended at +0.21 ns after repair,
+0.396 ns after the tree and +0.062 ns after the routed stage (hold +0.103 ns), on the flow's own
timing. The two revisions' sign-off runs, the ECO layout and the project's own checks then ran
side by side, as ``make signoff`` takes them. Both revisions gave ``SIGNOFF PASS`` (30 checks
each).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - r110, release 2.0
     - r112, release 2.1
   * - setup at ss, func and shift
     - +0.201, +0.710 ns
     - +0.129, +1.268 ns
   * - hold at ff
     - +0.110 ns
     - +0.104 ns
   * - clock insertion and skew at ss
     - 3.871, 0.307 ns
     - 3.704, 0.259 ns
   * - spine overflow, horizontal and vertical
     - 12,351, 2,270
     - 13,054, 2,207
   * - channel halves that overflow
     - eight, up to 338 tracks (gap45 top)
     - five, up to 18 tracks (ch12 top)
   * - routed channel count, worst mouth
     - 86.8% (ch34 bottom, 122 nets)
     - 73.3% (ch34 bottom, 103 nets)
   * - read paths, worst setup and hold
     - 0.636 ns (tdi_out), 0.232 ns (write data into 3B at ff)
     - 2.277 ns (tdi_out), 0.231 ns (write data into 5B at ff)
   * - IR drop, VPWR and VGND
     - 1.2171%, 0.249%
     - 1.2175%, 0.246%
   * - ECO cells added or moved
     - 142 (137 added, 52 removed, 5 moved, 7 resized)
     - 132 (127 added, 54 removed, 5 moved, 6 resized)

Some lines from the reports of r112::

    SIGNOFF PASS l1d: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS l1d_eco: 30 passed; not applicable: lock, rebuilt, levels, record
    PASS utilization: 48.30 % of the core less the macros, target 48 +- 1 points
    ch34     bottom     103     64.16   73.3%     63.37
    clk_core     9530   3.445   3.525   3.704   0.259
    FAIL  clk_core insertion 3.704 ns over the budget of 3.000 ns
    spine                 13054         2207       6118         11

The ECO revision was patched into r112's routed base: its flops joined chains 2 and 3 (1,363 and
1,369 flops), equivalence with the patched RTL was proved and the flush through the restitched
chains passed. Its routed slew step sized nine drivers; two held flops drive nets of 0.803 and
0.958 ns on the stage's exact extraction, which sign-off read within its limit.

r113: release 2.1
-----------------

Commit ``cf396f2`` adds five bench runs for corners of the set queue and of tdi link drops
(``set_behind_waiting``, ``fifth_set``, ``set_mark_token``, ``set_marks_dropped``, and the
demapper stream in ``tdi_drop_readout``), with a planted fault for four of them. No RTL or layout
input changed, so r113 ran both revisions' sign-off again on r112's layouts. Both gave ``SIGNOFF
PASS`` with the same layout figures; the faults check now plants ten faults, coverage reads 97.2%
of lines and 95.0% of branches (97.1% and 94.8% in r112), and the mutants and their three
survivors are unchanged. r113 is release 2.1.

What stays open
---------------

- The trial global route still overflows in the spine and by 4 to 18 tracks in five channel
  halves (ch12 top and bottom, gap45 top and bottom, ch34 bottom).
- The clock tree's insertion at ss is 3.704 ns against 3.0 ns.
- The margin on the buffer trees costs about 3,800 um2 after repair. It binds every net, not
  only wide selects, and no narrower rule was tried.
