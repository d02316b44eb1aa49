r28: the first full pass
========================

r28 takes the clock-tree database of r27 (netlist ``21af2ab6``, before the RTL changes for the
spine) through the rest of the flow, so that every stage of the tail and every check of the
sign-off command runs once: global route, antenna repair, detailed route (at most 20 iterations,
8 threads), fill, DEF, GDS through KLayout (``scripts/gds_merge.py``) and ``signoff run
signoff/l1d.toml`` in both modes at ss, tt and ff. The trial global route of r27 overflowed by
19,785 horizontal tracks in the spine.

The detailed route closed with no violation after 7 iterations and 6 minutes (0 violations from
iteration 6 on). Antenna repair added 148 diodes on the global routes and 119 more in the
detailed route; ``check_antennas`` found none at the end. 37.8% of the wire lies off the tracks.

Verdict
-------

``SIGNOFF FAIL``, 24 checks passed, 52 minutes, 7.5 GB at most::

    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    FAIL  electrical   6 of 19 items passed
          fail slew/func/ss_100C_1v60: 164 pins over; worst _33075_/B2 3.884 ns (at most 1)
          fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_slice_buffer.u_sram_3b.u_macro/dout0[3] 41.42 fF (at most 27.56)
    FAIL  slack        44 of 45 items passed
          fail setup/func/ss_100C_1v60: -0.74001 ns (at least 0), u_l1_parser.num_notch[4]$_DFFE_PP0P_/Q
          to u_l1_parser.same$_DFFE_PP0P_/D; 12 of 18888 endpoints miss, by 2 ns in all
    FAIL  structure    5 of 6 items passed
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": eq_noise
    FAIL  rtl          4 of 6 items passed
    FAIL  equiv        5 of 6 items passed
    FAIL  record

The three largest classes of failure, by count:

.. list-table::
   :header-rows: 1

   * - class
     - count
     - cause
   * - slew above 1.0 ns
     - 164 pins at ss, 9 at tt, 1 at ff, in each mode
     - the layout was repaired for 0.5 ns with placement estimates; the routed wires around the
       congested spine are longer, and the limit was raised to 1.0 ns while the run went on
   * - setup at ss, func
     - 12 endpoints, -0.740 ns, -2.0 ns in all
     - parser paths that were +0.377 ns on placement parasitics lose about 1.1 ns to detours
   * - RTL and netlist equivalence
     - 799 registers and 314 macro inputs (rtl), 2 registers (equiv)
     - not a fault of the layout: the RTL was changed while the run went on, and the synthesized
       netlist in the build folder came from a later synthesis than the layout's
   * - capacitance
     - 1 pin in each corner and mode
     - SRAM 3B ``dout0[3]`` drives 41 fF against its 27.56 fF limit

The structure failure comes from the base revision dropping the noise flag's flops in synthesis;
the keep attribute on the slice buffer's flag register mends it. ``record`` fails because there
is no ``runs/signoff.csv`` yet.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss / tt / ff
     - -0.740 / +4.492 / +4.786 ns
   * - setup slack, shift, ss / tt / ff
     - +1.058 / +4.224 / +5.566 ns
   * - hold slack, ff / tt / ss (both modes)
     - +0.073 / +0.148 / +0.413 ns
   * - clk_core arrival at ss, skew
     - 3.23 ns, 0.339 ns
   * - static IR drop
     - 1.10% (19.9 mV), fed over every met4 strap; the run started before the feed points at the
       chip's straps were added, so this figure is optimistic
   * - power (func, tt)
     - 106.7 mW, of which the SRAMs 72.9 mW
   * - cells placed, cell area
     - 44,615, 544,975 um2
   * - wire, vias
     - 2,754 mm, 465,168

Nothing in the tail failed to run: the GDS merge, LVS, extraction, the power and IR checks and the
report reading all worked. The merge first placed the SRAMs up to 412 um off their places when it
was given the SRAM LEF by a relative path; it now makes every LEF path absolute and fails on a
master that the LEF files lack.
