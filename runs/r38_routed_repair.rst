r38: frozen RTL routed, and the repair of the routed design
===========================================================

r38 is the first layout of the frozen RTL (commit ``ff0e0b9``, with the flow of ``cf659a0``): the
trial global route of r36, then the route stage and the new last stage, which repairs the routed
design on extracted parasitics.

Cause
-----

In r28 the sign-off run found the routed func setup at ss 0.74 ns short (12 endpoints in the parser)
and 164 pins over the transition limit, where placement parasitics had shown +0.377 ns. Routes around
the crowded spine are longer than the estimate. In r38 the route stage first repaired on the global
routes (1,445 buffers, 430 hold buffers), which the global route's own detours made pessimistic
(-2.494 ns before, -1.187 ns after), and the detailed route then closed with no violation in 11
minutes. Extracted with the kit's max RC rules, the routed design read -1.881 ns.

Fix
---

``flow/timing.tcl`` opens the routed database with both corners and sources the tool layer's routed
repair (``tools/routed_repair.tcl``): fill out, extraction, repair of setup, hold, transition and
load a few cells at a time near where wires went round, the changed nets routed again, rounds that
lose undone, fill back. From its log::

    [INFO RCX-0910] Routed: setup slack -1.881, total -30.785, hold slack 0.145, pins at or over limits 94.
    [INFO RCX-0911] Round 2 kept: setup slack 0.058, total 0.000, hold slack 0.145, pins at or over limits 32.
    [INFO RCX-0911] Round 6 kept: setup slack 0.058, total 0.000, hold slack 0.145, pins at or over limits 0.

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after the repair
   * - setup at ss, func (repair's extraction)
     - -1.881 ns, TNS -30.8 ns
     - +0.058 ns, TNS 0
   * - hold
     - +0.145 ns
     - +0.145 ns
   * - pins over a transition or load limit
     - 94
     - 0
   * - router violations, antenna violations
     - 0, 0
     - 0, 0

Sign-off's own timing on this layout (``--only slack,electrical,clocks``): every slack item passes
in both modes at ss, tt and ff, and the clocks pass. ``electrical`` failed on one item, 44 dmp ports
that met logic with no buffer, because r38 still had the dmp output stage in the gap45 port rows
(r34 to r38: the spine overflow); that stage was taken out afterwards.

The ECO stage ran on this base for a trial: 50 cells added (8 flops), 14 removed, none moved, the
ECO routed with no violation.
