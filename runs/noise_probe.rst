Noise probe: the ECO bench on the routed ECO netlist
====================================================

An earlier run of the ECO bench on the routed ECO netlist, with 1 ns clock-to-Q on every flop,
was reported to read STATUS.NOISE set where the RTL clears it, and it also tripped the bench's
check that the links fall at a core reset. The sign-off command's gate simulation of the same
netlist, which has no cell delays, passes. We rebuilt the probe to settle which of the two
disagrees and why.

Set-up
------

The probe runs the bench on the routed base and ECO netlists of commit ``c395d91`` with the
kit's functional cell models and the project's SRAM model. Every flop of the kit's models switches
1 ns after its clock or reset, while clock buffers, the clock gates and all logic switch at once.
The bench holds scan_en and test_mode at 0, as the equivalence proof holds scan_en. It is now
``make gate-sim`` for the base revision and ``make eco-gate-sim`` for the ECO revision (the
project's tool notes give the simulator's options). Both name the netlist by ``GATE_NETLIST`` or
``ECO_GATE_NETLIST``.

Cause
-----

The netlist reads STATUS.NOISE exactly as the RTL does. In the ECO bench's ``csi`` run every read
of the bit agrees: the five reads of the clearing-write sweep, the set read before the core reset
and the clear read after it, and the script's reads in the noise case. The ECO's registers
(``u_slice_buffer.noise_count``, ``u_slice_buffer.cell_noise``, ``u_reg_bank.status_noise``) are
reset flops in the netlist, and ``status_noise`` is never unknown after the first 2 ns::

    RTL      clearing write 0.0 / 6.0 / 12.0 / 18.0 / 24.0 ns later: NOISE 1 / 1 / 1 / 0 / 0
    netlist  clearing write 0.0 / 6.0 / 12.0 / 18.0 / 24.0 ns later: NOISE 1 / 1 / 1 / 0 / 0

The one failure is in the bench. Its core reset task asserts ``rst_core_n`` and checks the three
``*_link_up`` outputs 0.2 ns later. In the netlist the reset first passes the reset
synchronizer's flop and then reaches the link flops, so the links fall 2 ns after the port::

    5737928.071 ns  rst_core_n 0
    5737930.071 ns  tdi_link_up 0
    ERROR  5737928 ns  a link stays up after the core reset was asserted

The base netlist with the base bench trips the same check three times in ``reset_core``, so it is
not part of the ECO. The check now waits ``+link_drop_ns`` (0.2 ns unless set), and the gate
targets set it to 2.5 ns. The RTL runs and the sign-off command's runs keep 0.2 ns.

The sweep depends on the ring-to-core crossing, and the flop delay moves it. A clearing write
lands in the core cycle after the ring edge that raises ``u_ring_node.req``. We swept the write in
0.5 ns steps from 12 to 18 ns:

.. list-table::
   :header-rows: 1

   * - model
     - last write that leaves NOISE set
     - first write that clears it
     - margin of the 12 ns and 18 ns points
   * - RTL
     - 15.5 ns
     - 16.0 ns
     - 3.65 ns, 2.35 ns
   * - netlist, 1 ns flops
     - 14.5 ns
     - 15.0 ns
     - 2.65 ns, 3.35 ns

At 15.0 ns the RTL's ``req`` rises at 3868553.275 ns and the core edge at 3868553.925 ns takes it,
so the access falls on the edge at which the 65th flagged cell sets the bit and the bit stays set.
In the netlist ``req`` rises 1 ns later, after that edge, and the write clears the bit one cycle
after the setting. A delay on the ring side can therefore only make the netlist read clear where
the RTL reads set, and it does so only for writes within 1 ns of the switch, none of which the
bench makes. The reverse, set at 18 ns, would need the write to reach the core 2.35 ns earlier
than in the RTL, which no flop delay gives.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - netlist and bench
     - before (check at 0.2 ns)
     - after (``make gate-sim``, ``make eco-gate-sim``)
   * - routed ECO netlist, ECO bench
     - 10 of 12 runs pass; ``csi`` 1 and ``reset_core`` 3 link errors
     - 12 of 12 pass in about 3 minutes
   * - routed base netlist, base bench
     - 11 of 12 runs pass; ``reset_core`` 3 link errors
     - 12 of 12 pass
   * - ECO netlist with ``eco_50977_`` (``a211oi_1`` into ``noise_count[0]``) made ``o211ai_1``
     - not run
     - ``csi`` fails: STATUS reads 0x40 where 0x10 is expected under mask 0x10, the sweep reads
       NOISE 0 five times, and the reset read misses the set bit
   * - RTL, base bench (``make sim``)
     - 12 of 12 pass
     - 12 of 12 pass

Not checked
-----------

- The earlier probe's own command was not recorded, so we could not tell which setting made it
  read the bit set where the RTL clears it. Delays on the clock buffers were not tried. A core
  clock tree with more levels than the ring's would move the core's capture later against the
  ring edge, which is the direction that reading needs.
- The gate targets use unit delays, not the routed design's delays. The sweep's outcome in silicon
  follows the two clock trees' real insertion and is not checked by any run.
- The gate targets are not part of ``make signoff`` or CI.
