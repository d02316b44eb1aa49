Timing-annotated simulation of the routed netlists
==================================================

Until now the bench ran on the routed netlists only with unit delays (run record "Noise probe"):
every flop switched 1 ns after its clock, and clock buffers, clock gates and logic switched at
once. The clock tree's real insertion, about 3.4 ns at ss, was never simulated, so neither the
ring-to-core crossing nor the ECO's STATUS.NOISE sweep had been seen with the routed design's
delays. We now run every bench run on each revision's routed netlist with one corner's SDF and
the cells' timing checks on.

Set-up
------

The netlists, databases and SPEF are those of release 1.6 (commit ``bc49f68``, run r86), whose
RTL and layout scripts equal those of the commits below. The base revision reads its routed
netlist and ``13_timing`` database, the ECO revision its patched netlist and ECO database, and
each reads the SPEF that ``make views`` and ``make views-eco`` wrote in that build, copied into
our build folder. The checks are those of commits ``ee805a6`` to ``c15e825``.

- ``make sdf`` and ``make sdf-eco`` write each corner's SDF from the routed database and the
  corner's SPEF, in a session of their own. The same session reads the mission-mode constraints
  with the tree in place and lists each input's latest and earliest arrival after its port clock
  edge. The base revision's SDFs took under 4 s each. The simulator found every one of the SDF's
  43,873 cells (43,947 in the ECO revision) and applied its 166,264 timing checks (166,400).
- ``make sdf-sim SDF_CORNER=...`` and ``make eco-sdf-sim SDF_CORNER=...`` run the bench with the
  PDK's timing cell models and the project's SRAM model, which the simulator times at the macro's
  pins from the SDF (640 delays of the ten macros). ss runs at the SDF's maximum values, ff at its
  minimum, which are equal within one corner's SDF. Negative hold and recovery limits act. Two
  runs went side by side, each on four threads. The checks write a report and leave the flops'
  values alone, and the run fails on a bench error, a fault in the SDF annotation or a violation
  that ``tb/timing_waivers.txt`` does not list.
- The waiver list names the first stages of the nine synchronizers: the three peer links, the
  ring request into the core, the acknowledge and core-up state into the ring, and the three reset
  synchronizers' release. Nothing else was waived in the runs up to release 1.8's; since then the
  core reset synchronizer's second stage is waived too, for recovery and removal, with the proof
  that ``tb/timing_waivers.txt`` gives (section "Layouts of commit 8d95ce7"), and since commit
  ``4f69255`` the ring node's copy of that synchronizer, with the same proof (section "Layouts of
  commit c59ba26").
- The partners' inputs reach the DUT at the arrival that each interface's budget gives at the
  corner (table below), latest at ss and earliest at ff. Resets, scan and test inputs are not
  delayed, since the bench places the resets itself.
- The link check after a core reset waits one core period (12.15 ns). Static timing of the base
  netlist at ss, with the constraints' derates and the reset arcs enabled, puts ``tdi_link_up``
  9.23 ns after ``rst_core_n`` (``fec_link_up`` 6.62 ns, ``dmp_link_up`` 6.39 ns), and the
  interface sets no bound.

.. list-table::
   :header-rows: 1

   * - inputs
     - budget after the mean clock arrival
     - delay at ss, base (ECO)
     - delay at ff, base (ECO)
   * - ``eq_*``, ``tdi_*``
     - 4.9 ns on clk_core
     - 8.454 ns (8.455 ns)
     - 1.185 ns (1.186 ns)
   * - ``fec_*``, ``dmp_*``
     - 6.1 ns on clk_core
     - 9.654 ns (9.655 ns)
     - 1.185 ns (1.186 ns)
   * - ``ring_in_*``
     - 16 ns on clk_ring
     - 18.005 ns (18.005 ns)
     - 0.680 ns (0.680 ns)

The partners sample the outputs at the next port edge. The output budgets, counted from the
clock's arrival at the registers (3.55 ns on clk_core and 2.0 ns on clk_ring at ss, late), have
every output settled before that edge: the tdi outputs 12.15 - 4.9 + 3.55 = 10.8 ns after the
launching edge, the fec and dmp outputs 9.6 ns after it and the ring outputs 26.0 ns after it.
The zero minimum keeps every output from changing before the registers' clock arrives, which is
after the sample at the launching edge.

Results
-------

The base runs at ss were made with a ``bench.py`` that took the simulator's closing timing-check
summary for the bench's last line, so it marked every run failed. The fix (commit ``c15e825``)
was applied to the same logs and reports, and the table gives its verdicts. The ECO runs at ss
ran the same way, and so did the base revision's ff runs of ``ring_resets`` and ``csi``, which
started before the fix. The other ff runs were judged by the fixed ``bench.py`` as they ran. The
ECO revision's ff runs of ``slice_narrow``, ``slice_notch`` and ``l1_change`` came last, from
``bench.py`` called by hand with the target's options and the same bench (9.5, 9.6 and 14.3
minutes). All three passed, with two waived violations in ``l1_change``.

.. list-table::
   :header-rows: 1

   * - revision, corner
     - runs made
     - bench passed
     - target passed
     - simulation time
     - violations waived, failing
     - runs failed
   * - base, ss
     - 12 of 12
     - 12
     - 10
     - 76.2 min
     - 81, 10
     - ``reset_core`` (7), ``ring_resets`` (3)
   * - ECO, ss
     - 12 of 12
     - 12
     - 9
     - 89.0 min
     - 97, 14
     - ``csi`` (4), ``reset_core`` (7), ``ring_resets`` (3)
   * - base, ff
     - 12 of 12
     - 12
     - 11
     - 71.8 min
     - 30, 2
     - ``ring_resets`` (2)
   * - ECO, ff
     - 12 of 12
     - 12
     - 10
     - 86.1 min
     - 31, 7
     - ``csi`` (5), ``ring_resets`` (2)

Every run that passed the bench but failed the target failed on timing checks alone. No run at
either corner reported a bench error, and no SDF annotation fault was reported. The waived
violations were:

.. list-table::
   :header-rows: 1

   * - first stage
     - checks
     - base ss
     - ECO ss
     - base ff
     - ECO ff
   * - ``u_reg_bank.u_req_sync``
     - setup, hold
     - 73
     - 89
     - 24
     - 25
   * - ``u_ring_node.u_core_up_sync``
     - setup, hold
     - 5
     - 5
     - 6
     - 6
   * - ``u_core_reset_sync``
     - recovery, removal
     - 3
     - 3
     - 0
     - 0

The other six first stages (the three peer links, ``u_ring_node.u_ack_sync``,
``u_ring_reset_sync`` and ``u_ring_node.u_core_reset_sync``) reported none. Every waived
violation was a setup or removal miss, and no hold or recovery miss was reported on these
stages.

The violations that fail runs fall in three groups:

- Setup violations 1.6 to 5 ns after ``rst_core_n`` asserts. At ss they fall on registers without
  reset in the decoder's header fill units and on one SRAM input, 7 in ``reset_core`` (both
  revisions) and 4 in the ECO revision's ``csi`` at the core reset of its noise case. At ff the
  ECO ``csi`` run shows 5 at the same reset, on ``keep_re`` and on four cell mapper registers
  (``cls_re[5]``, ``cls_csi[4:6]``) whose own reset arrives later than the change at their
  input. The reset clears the registers that feed them in mid-cycle, so their inputs change
  just before the next edge (time in ps, from the reports)::

      401639394  u_rm_decoder.u_l1_fill.arrive_im[3]$_DFF_P_      $setup  short by 12 ps
      836342380  u_preamble_reader.u_sram_4t.u_macro               $setup  short by 8 ps
      1832885037 u_rm_decoder.u_fh_fill.arrive_index[0]$_DFF_P_   $setup  short by 54 ps

- Removal on the second stage of the core reset synchronizer, 3 in ``ring_resets`` at ss (both
  revisions), at the same instants as the waived removal on its first stage. The port reset is
  released at both stages at once, and the second stage's data is still 0 then. It is not waived,
  because only first stages are.
- Setup on ``u_ring_node.result_data[4]`` and ``[5]`` in ``ring_resets`` at ff, short by 20 and
  29 ps (24 and 30 ps in the ECO revision), at 297.5 us, in the part of the run that asserts
  ``rst_core_n`` within 1.5 ns of a clk_ring edge during an access. A later reading of the RTL
  (not a new run) gives the cause: the ring node loads ``result_data`` from the register bank's
  ``rdata`` at the ring edge that sees the synchronized acknowledge, and the core reset clears
  ``rdata`` and ``ack`` at once and asynchronously, while the synchronizer still shows the
  acknowledge to the ring node for up to two ring edges. A read whose acknowledge was given just
  before the core reset asserts can therefore complete with status 0x00 and, in each data bit,
  the register's value or 0 (bits 4 and 5 were 1 here). The l1d interface, section Resets, does
  not state this outcome; it stands as a weakness of the frozen RTL in the README. The waveforms
  of this run were not examined.

STATUS.NOISE
------------

The ECO bench's ``csi`` run sweeps a clearing write across the 65th flagged cell. With real
delays the bit reads as in the RTL at ss and at ff:

.. list-table::
   :header-rows: 1

   * - model
     - clearing write 0.0 / 6.0 / 12.0 / 18.0 / 24.0 ns later
   * - RTL (run record "Noise probe")
     - NOISE 1 / 1 / 1 / 0 / 0
   * - routed ECO netlist, 1 ns flops (run record "Noise probe")
     - NOISE 1 / 1 / 1 / 0 / 0
   * - routed ECO netlist, SDF at ss
     - NOISE 1 / 1 / 1 / 0 / 0
   * - routed ECO netlist, SDF at ff
     - NOISE 1 / 1 / 1 / 0 / 0

The run's other reads of the bit (set before the core reset, clear after it) passed as well. The
switch point between 12 and 18 ns was not searched, so the margin with real delays is not known.

A bad input
-----------

Three bad inputs were run on the base netlist at ss with ``ring_resets``. Its good SDF gives 3
failing rows and 33 waived ones.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the SDF with ``clkbuf_leaf_42_clk_core`` (19 flops, 12 of them in the register bank) 10 ns
       slower
     - fails with ``BENCH FAIL`` and 48 errors, the first ``before the core reset: register 0x05
       reads 0xXX, expected 0x13``, and the same timing-check rows as the good SDF
   * - the SDF with ``clkbuf_leaf_1_clk_ring`` (16 ring node flops) 10 ns slower
     - passes the bench, and the target fails only on the good SDF's 3 failing rows (35 rows
       waived)
   * - ``SDF_FILE`` naming a file that does not exist
     - fails at once: ``No rule to make target``

A late leaf moves the capture of its flops as a whole, and the data reaching them then changes
far from their edge, so the cells' own checks cannot see it. Only the bench's comparison can, and
in ``ring_resets`` it did so for the core leaf and not for the ring leaf.

Other checks
------------

- ``make sim`` passed 12 of 12 runs in 35 s with the delayed inputs in place and no plusarg.
- The sign-off command's bench (``signoff run --only bench``) passed with the delay blocks
  compiled in, but ``reset_core`` drew other random times (105,730 checks in 311,808 cycles,
  against 105,756 in 311,844 in release 1.6), because the blocks' processes moved the random
  draws. The delays are now compiled only for these runs (``L1D_TB_PORT_TIMING``, commit
  ``34460cc``), and the sign-off's bench then gave release 1.6's result line in every one of the
  12 runs. The runs above were made before that change, with the delays compiled in, which the
  define keeps. ``make signoff`` was not run.

tt corner
---------

The tt corner ran on the layouts of run r93 (release 1.7, equal to release 1.6's), rebuilt for it
with ``make gds``, ``make eco-layout``, ``make sdf`` and ``make sdf-eco`` at commit ``c487880``
(final DEFs ``0353f3d8`` and ``1da2e5dd``, GDS ``8180af70`` and ``c4256660``, as in r93). The
inputs sat at tt's latest arrivals (``eq_*`` and ``tdi_*`` 6.861 ns, ``fec_*`` and ``dmp_*``
8.061 ns, ``ring_in_*`` 17.129 ns; ECO 6.862 and 8.062 ns), with the SDF's maximum values. The
first six runs of each revision ran before commit ``c487880`` and are recorded there; the other
six ran on a rebuilt copy of the same layouts, each on one thread in a folder of its own (``make sdf-sim SDF_CORNER=tt_025C_1v80 GATE_ONLY=test=NAME
SDF_SIM_DIR=...``, and the same target in the ECO revision's copy with its netlist, SDF and
input list).

.. list-table::
   :header-rows: 1

   * - revision
     - runs made
     - bench passed
     - target passed
     - violations waived, failing
     - runs failed
   * - base
     - 12 of 12
     - 12
     - 10
     - 46, 2
     - ``reset_core`` (1), ``ring_resets`` (1)
   * - ECO
     - 12 of 12
     - 12
     - 9
     - 48, 3
     - ``csi`` (1), ``reset_core`` (1), ``ring_resets`` (1)

Waived rows per run, base and ECO: ``workload`` 1, 1; ``slice_narrow`` 2, 2; ``slice_notch`` 1,
1; ``tables_max`` 5, 5; ``l1_change`` 4, 4; ``fec_stalls`` 3, 1; ``reset_core`` 2, 2;
``reset_partners`` 1, 1; ``ring_resets`` 23, 23; ``conflict`` 1, 1; ``csi`` 0, 4; ``errors`` 3,
3. The second six runs took 18 s to 5.4 minutes each. No bench error and no SDF annotation fault
was reported. The failing rows (time in ps, from the reports)::

    401638084  u_rm_decoder.u_l1_fill.arrive_index[1]$_DFF_P_   $setup  short by 9 ps   reset_core, both
    5737930234 u_rm_decoder.u_l1_fill.arrive_index[1]$_DFF_P_   $setup  short by 9 ps   csi, ECO
    156390342  u_dmp_peer_sync.stage2_reg$_DFF_PP0_              $setup  short by 95 ps  ring_resets, both

The first two fall at a core reset (``reset_core``, and the core reset before the ``csi`` case
in the ECO revision's ``csi`` run), on a register without reset in the decoder's header fill
units, as at ss. The third lies in the part of ``ring_resets`` that asserts ``rst_core_n`` near
clk_ring edges, at any point of the core cycle. Its data input changed 230 ps before the clock
edge, 11.9 ns after the previous one, which only the first stage's asynchronous clear can cause,
since the first stage's clocked output changes just after an edge. The second stage is cleared by the same reset
shortly after, so it holds 0 either way. It is not waived, since only first stages are. No setup
miss on the ring node's result data was reported at tt.

Layouts of commit 8d95ce7 (run r97)
-----------------------------------

After the register bank's read data lost its reset (commit ``8e8372b``), every run was repeated at
ss, tt and ff on both revisions' layouts of commit ``8d95ce7`` (base DEF ``5c9d3b6f``, ECO DEF
``2720d04a``, the same as run r97 made from a clean checkout), with the bench of that commit, whose
``ring_resets`` sweeps a core reset across a read. The SDFs and input lists came from ``make sdf``
and ``make sdf-eco``. The inputs sat at ss at 8.334 ns (``eq_*``, ``tdi_*``), 9.534 ns (``fec_*``,
``dmp_*``) and 17.687 ns (``ring_in_*``), at tt at 6.807, 8.007 and 16.956 ns, and at ff at 1.151,
1.151 and 0.591 ns (the ECO revision within 2 ps of these). Each run went on one thread, six side by side, in a folder of
its own. The base runs named the netlist, SDF and input list by their paths, since runs side by
side in one tree that named them by the layout's own targets raced on the layout settings files and
ended before simulating; those twelve were run again.

.. list-table::
   :header-rows: 1

   * - revision, corner
     - runs made
     - bench passed
     - target passed
     - simulation time
     - violations waived, failing
     - runs failed
   * - base, ss
     - 12 of 12
     - 12
     - 10
     - 39.1 min
     - 88, 13
     - ``reset_core`` (6), ``ring_resets`` (7)
   * - ECO, ss
     - 12 of 12
     - 12
     - 9
     - 44.7 min
     - 89, 17
     - ``csi`` (4), ``reset_core`` (6), ``ring_resets`` (7)
   * - base, tt
     - 12 of 12
     - 12
     - 10
     - 40.0 min
     - 44, 2
     - ``reset_core`` (1), ``ring_resets`` (1)
   * - ECO, tt
     - 12 of 12
     - 12
     - 10
     - 45.3 min
     - 44, 2
     - ``reset_core`` (1), ``ring_resets`` (1)
   * - base, ff
     - 12 of 12
     - 12
     - 12
     - 38.1 min
     - 14, 0
     -
   * - ECO, ff
     - 12 of 12
     - 12
     - 11
     - 45.0 min
     - 25, 9
     - ``csi`` (9)

Every bench passed and no SDF annotation fault was reported. Every failing row falls at a core
reset assertion, in the groups named above:

- setup on registers without reset in the decoder's header fill units and on SRAM inputs just
  after ``rst_core_n`` asserts (``reset_core`` at ss and tt, the ECO ``csi`` run's core reset at ss
  and ff, where the ff rows are eight SRAM inputs of 2b, 1b and 4b and ``flip_im``);
- setup on registers with reset whose input changes before their own reset arrives
  (``u_preamble_reader.credit_count[1:3]`` and ``u_header_tracker.dmp_link`` in ``ring_resets`` at
  ss, 186 to 258 ps, at 371.9, 401.6 and 446.2 us, in the parts that assert ``rst_core_n``);
- removal on the core reset synchronizer's second stage (``ring_resets`` at tt, 85 ps).

The removal rows on the core reset synchronizer's second stage (here at tt, earlier at ss on
release 1.6's layouts) come from the port reset releasing both stages at once. At the edge that
meets the second stage's release its data input is still 0, since the first stage takes its 1
only at an edge after its own release, so the second stage holds 0 after that edge whether the
check is met or not, and the miss cannot change the synchronizer's output. The second stage is
now waived for recovery and removal with that proof. With it, ``ring_resets`` at tt passes on both
revisions (0 failing rows, 18 waived); ``ring_resets`` and ``reset_core`` at ss and ``reset_core``
at tt, run again, kept their failing rows (7, 6 and 1), none on that stage. So at tt 11 of 12 runs
of each revision now pass. The other runs were not repeated.

No row fell on the ring node's result data at any corner. Each ``ring_resets`` run reported the
read sweep as 12 offsets with status 0x00 and 0xC2 and 4 timeouts, against 11 and 5 in the RTL,
and the ECO ``csi`` run read STATUS.NOISE 1 / 1 / 1 / 0 / 0 for the clearing writes 0 to 24 ns
later at each corner, as before.

Layouts of commit c59ba26 (run r102)
------------------------------------

Release 1.9 changes the routes (the edge strips over 1T to 4T are closed) and one clock buffer
(``mouth_gap23_top45958``, buf_4 to buf_8), so every run was repeated at ss, tt and ff on both
revisions' layouts of run r102 (base DEF ``71ee54dd``, ECO DEF ``fdc1421f``), with the bench and
waiver list of commit ``c59ba26`` (that of release 1.8 with the core reset synchronizer's second
stage waived). The SDFs and input lists came from ``make sdf`` and ``make sdf-eco`` in the same
build. The inputs sat at ss at 8.329 ns (``eq_*``, ``tdi_*``), 9.529 ns (``fec_*``, ``dmp_*``) and
17.702 ns (``ring_in_*``), at tt at 6.803, 8.003 and 16.967 ns, and at ff at 1.148, 1.148 and
0.597 ns (the ECO revision within 2 ps of these). Each run went on one thread, twelve side by side,
in a folder of its own, with the netlist, SDF and input list named by their paths; the 72 runs
took 23 minutes of wall time. The simulator matched every cell of the SDF (44,472 in the base,
44,559 in the ECO revision) and applied every timing check (166,272 and 166,408); of the
interconnect delays it left 5 unapplied at ss and 15 at ff, with none unresolved.

.. list-table::
   :header-rows: 1

   * - revision, corner
     - runs made
     - bench passed
     - target passed
     - simulation time
     - violations waived, failing
     - runs failed
   * - base, ss
     - 12 of 12
     - 12
     - 10
     - 40.2 min
     - 80, 2
     - ``reset_core`` (1), ``ring_resets`` (1)
   * - ECO, ss
     - 12 of 12
     - 12
     - 10
     - 44.7 min
     - 94, 2
     - ``reset_core`` (1), ``ring_resets`` (1)
   * - base, tt
     - 12 of 12
     - 12
     - 11
     - 34.8 min
     - 32, 5
     - ``reset_core`` (5)
   * - ECO, tt
     - 12 of 12
     - 12
     - 10
     - 40.3 min
     - 30, 11
     - ``csi`` (6), ``reset_core`` (5)
   * - base, ff
     - 12 of 12
     - 12
     - 12
     - 32.6 min
     - 30, 0
     -
   * - ECO, ff
     - 12 of 12
     - 12
     - 12
     - 39.5 min
     - 31, 0
     -

Every bench passed. The failing rows:

- ``reset_core`` at tt (both revisions) and the ECO ``csi`` run at tt: setup on registers without
  reset in the decoder's header fill unit (``u_rm_decoder.u_l1_fill.arrive_*``, 8 to 90 ps) at
  401.64 us and 5,737.93 us, where the bench asserts ``rst_core_n`` (the first is the run's
  mid-codeword core reset; the fec partner logs the link going down at 401.65 us), the class seen
  on release 1.8's layouts;
- ``reset_core`` at ss (both revisions): setup on an input of SRAM 2b, short by 5 and 6 ps, at
  1,832.885 us. The log names no event there. The base run was repeated with a bench that also
  prints the time of each ``rst_core_n`` assertion (a local change, not committed): the run's
  third core reset asserted at 1,832.879 us, 6.4 ns before the miss, and the repeat gave the same
  row. Static timing gives every input of 2b over 9 ns of setup slack at ss (``make read-paths``),
  so the miss comes from the registers' asynchronous reset, the class seen on release 1.8's
  layouts;
- ``ring_resets`` at ss (both revisions): removal on ``u_ring_node.u_core_reset_sync.stage2_reg``,
  short by 178 and 177 ps. That is the ring node's copy of the core reset synchronizer, released
  by ``rst_core_n`` on both stages at once, so the proof given for the core's own second stage
  holds for it, and it is now waived with that proof. Run again with that waiver (commit
  ``4f69255``), ``ring_resets`` at ss passed on both revisions (0 failing rows, 22 and 28
  waived), so 11 of 12 runs of each revision pass at ss. The other runs were not repeated.

No row fell on the ring node's result data. Each ``ring_resets`` run reported the read sweep as
12 offsets with status 0x00 and 0xC2 and 4 timeouts, and the ECO ``csi`` run read STATUS.NOISE
1 / 1 / 1 / 0 / 0 for the clearing writes 0 to 24 ns later at each corner, as on release 1.8's
layouts.

Layouts of commit bbeffea (run r112)
------------------------------------

Release 2.1 has a new netlist and layout, and its bench has 22 runs (the twelve and the ten
further runs of the sign-off configuration). Every run was made at ss, tt and ff on both
revisions' layouts of run r112 (base DEF ``d873fdd1``, ECO DEF ``7e8f494a``), with the bench and
waiver list of commit ``cf396f2``. The SDFs and input lists came from ``make sdf`` and ``make
sdf-eco`` in the same build. The inputs sat at ss at 8.602 ns (``eq_*``, ``tdi_*``), 9.802 ns
(``fec_*``, ``dmp_*``) and 18.043 ns (``ring_in_*``), at tt at 6.963, 8.163 and 17.147 ns, and at ff
at 1.254, 1.254 and 0.703 ns (the ECO revision within 2 ps of these). Each run went on one thread,
six and later eleven side by side, in a folder of its own, with the netlist, SDF and input list
named by their paths; the 132 runs took 72 minutes of wall time, beside the two sign-off runs of
r113 for the first 40. The simulator matched every cell of the SDF (41,979 in the base, 42,052 in
the ECO revision) and applied every timing check (162,552 and 162,688); of the interconnect delays
it left 4 unapplied at ss and 17 at ff in the base, with none unresolved.

.. list-table::
   :header-rows: 1

   * - revision, corner
     - runs made
     - bench passed
     - target passed
     - simulation time
     - violations waived, failing
     - runs failed
   * - base, ss
     - 22 of 22
     - 21
     - 19
     - 93.3 min
     - 139, 5
     - ``link_credits`` (4), ``reset_core`` (1), ``tdi_drop_readout`` (bench)
   * - ECO, ss
     - 22 of 22
     - 21
     - 18
     - 103.7 min
     - 120, 7
     - ``csi`` (2), ``link_credits`` (4), ``reset_core`` (1), ``tdi_drop_readout`` (bench)
   * - base, tt
     - 22 of 22
     - 21
     - 19
     - 112.2 min
     - 63, 15
     - ``link_credits`` (11), ``reset_core`` (4), ``tdi_drop_readout`` (bench)
   * - ECO, tt
     - 22 of 22
     - 21
     - 18
     - 113.8 min
     - 63, 17
     - ``csi`` (2), ``link_credits`` (10), ``reset_core`` (5), ``tdi_drop_readout`` (bench)
   * - base, ff
     - 22 of 22
     - 21
     - 21
     - 90.2 min
     - 18, 0
     - ``tdi_drop_readout`` (bench)
   * - ECO, ff
     - 22 of 22
     - 21
     - 19
     - 78.3 min
     - 33, 6
     - ``csi`` (4), ``link_credits`` (2), ``tdi_drop_readout`` (bench)

The failing timing checks all fall where the bench asserts ``rst_core_n``: setup on registers
without reset in the decoder's header fill units (``u_rm_decoder.u_l1_fill.arrive_*`` and
``u_fh_fill.arrive_*``, 13 to 141 ps) at ss and tt, at 401.64 us in ``reset_core``, 1,291.89 us
in ``link_credits`` (its core reset, a run that release 1.9's bench did not have) and 5,737.93 us
in ``csi``, and, new on these layouts, setup on inputs of SRAMs 1t, 2t, 2b and 3b at ff (11 to 42
ps) at 1,291.88 us in ``link_credits`` and 5,737.93 us in ``csi`` of the ECO revision. The second
class is the first at the fast corner: the core reset clears the registers that drive the macros'
inputs asynchronously, a few ps ahead of the macros' clock edge. Neither was traced further.

``tdi_drop_readout`` fails its bench at every corner of both revisions, at the same place::

    INFO   1502013 ns  tdi: own reset for 36.5 ns
    ERROR  1502050 ns  tdi: tdi_out cell without a credit
    ERROR  1502050 ns  tdi: cell of a dropped link session after the link came up again: 480f5ef6 bad 0 set 0 frame 0 symbol 0

The run's first partner reset lasts 36.5 ns, three clk_core cycles. The partner drops peer-up less
than the input delay ahead of a clock edge, so with the input delayed (1.254 ns at ff and more at
the other corners) the first synchronizer stage takes the drop one edge later than with zero
delay, and ``l1d`` sees it three cycles late. The cell that it sends in that third cycle reaches
the partner at its fourth edge, after peer-up has risen again, and the partner counts it in the new
session. The interface allows transfers for up to three cycles after the fall, so a drop of three
cycles is too short once the inputs take time to arrive: the integration notes now ask a partner
for at least four cycles. The run's other five resets last 42.5 to 72.9 ns and pass. The run
itself was not changed and keeps its first reset at three cycles, which passes at zero delay.

Not checked
-----------

- Resets, ``scan_en``, ``test_mode`` and ``scan_in`` are driven without delay, and scan shift was
  not simulated with delays.
- The SRAM model has no timing of its own beyond the SDF's pin delays and checks. The simulator
  read 1,200 macro checks and reported one violation on a macro, so they act, but which pin it
  was is not in the report.
- Of the SDF's 130,763 wires (130,947 in the ECO revision) the simulator left 5 unapplied at ss
  and 25 at ff, with none unresolved. They were not traced.
- The runs use a single seed, and the input delays are fixed per interface for the whole run.
  Metastability is not modelled: a flop that misses a check keeps the value that the model gives.
