r02: repair stage and placed timing
===================================

Netlist 913463cf90084b95 (LANES 32), outline 2374.98 x 1697.28 um, S = 548,317 um2.

Before
------

The previous flow stopped at detailed placement with no buffering. The core reset, behind the
bypass mux of its synchronizer, drove 10,346 pins on one net and scan enable 10,889. With the
functional constraints at ss, 1.60 V, 100 C the recovery checks on that reset failed by 818 ns::

    worst slack max -818.036
    tns max -7447424.948
    u_rm_decoder          -818.036     3604     2887 -2087224.584

Fix
---

We added a repair stage after detailed placement (``flow/repair.tcl``, database ``8_repair``). It
reads the flow constraints, gives every constant input a tie cell of its own, sets a fanout limit
of 20 for the session only, and runs the design repair (buffer trees for the reset, scan enable
and every other wide net, slew, capacitance and wire length) and then setup repair at the slow
corner. Its timing reports
(``make timing``) source ``constraints/func.sdc`` and ``constraints/shift.sdc`` in separate
sessions, setup at the slow corner and hold at ff, -40 C, 1.95 V, with ideal clocks and
placement parasitics.

The design repair alone left one endpoint at -0.25 ns in the flow constraints. An unrestricted
setup repair then resized 15,620 cells, almost all upwards, and grew the cell area by 22% over S.
We keep the setup repair to the cells of failing paths instead (an option of the tool, set in
the tool layer), which costs 10% over S, the growth that the regions are sized for.

.. list-table::
   :header-rows: 1

   * - run
     - setup repair
     - cells after repair
     - func WNS
     - shift WNS
     - hold (ff)
   * - r01
     - none
     - 548,317 um2
     - -818.036 ns
     - -817.458 ns
     - 0.054 ns
   * - r02a
     - every path
     - 666,764 um2
     - 0.547 ns
     - 2.612 ns
     - 0.052 ns
   * - r02
     - failing paths
     - 604,933 um2
     - 0.216 ns
     - 1.503 ns
     - 0.052 ns

About 7,700 buffers are added on 3,900 nets, most for slew on the long nets of a 2,366 um spine.
The reset tree is 15 cells deep. In shift, where it starts at the port under the 8 ns bound of
the constraints, it leaves 1.9 ns.

Paths for the RTL
-----------------

No endpoint fails in r02 or in the last run (r13, netlist f3fee0214c4bb899). The paths closest
to failing, and those that failed when the placement spread out (r04, r05), are all in two units:

.. list-table::
   :header-rows: 1

   * - run
     - slack
     - depth
     - startpoint
     - endpoint
   * - r13
     - 0.328 ns
     - 13
     - ``u_rm_decoder.lane_unit[1].u_fht.level[3]...held[183]``
     - ``...level[4]...held[208]``
   * - r13
     - 0.330 ns
     - 18
     - ``u_rm_decoder.l1_pending``
     - ``u_rm_decoder.combined[70]``
   * - r13
     - 0.378 ns
     - 27
     - ``u_l1_parser.walk_k[0]``
     - ``u_l1_parser.hit_notch[3]``
   * - r04
     - -0.450 ns
     - 19
     - ``u_rm_decoder.fh_first``
     - ``u_rm_decoder.combined[106]``
   * - r05
     - -0.560 ns
     - 42
     - ``u_rm_decoder.u_peak.tree[2]...held[87]``
     - ``u_rm_decoder.u_peak.tree[5]...held[8]``

- The store select of the decoder (``l1_pending``, ``fh_first``) fans out to the 288 bits of
  ``combined`` through three buffers (4.3 ns) and then feeds a ripple adder of seven full adders
  (6.7 ns at ss). Registering the select a cycle earlier, or adding in a stage of its own, would
  remove the path.
- ``walk_k`` to ``hit_notch`` compares a carrier with 16 notch ranges in one cycle, 27 cells deep.
- The peak search tree passes 42 cells between two of its registers.

Not checked
-----------

Clocks are ideal and wires are estimated from the placement, so the slacks will move once the
clock tree and routes exist. Hold at ff is only meaningful behind the tree. The SRAM has a typical
view only, which the constraints derate by 10%.
