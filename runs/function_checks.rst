Function and early sign-off checks
==================================

These are the checks of the sign-off command that run before a routed layout exists. The CI
lines come from a run of ``.ci/run`` in a fresh clone of commit ``aa3dc04`` (7 passed, 0 failed,
18 minutes 46 seconds). Coverage and size ran on the netlist of commit ``8b3fcff``, and gate
simulation on the synthesized netlist of the same RTL. The whole sign-off has not been run,
because there is no routed layout.

CI, function group::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 78 s
    PASS  mutants      2 of 2 items passed, 916 s
            note: survivor 1 (all): rtl/header_tracker.v:302: u_header_tracker.outstanding_full is never reset
            note: survivor 2 (all): rtl/rm_header_store.v:42: u_rm_decoder.u_fh_store.entry[21].value_im is never reset
            note: survivor 5 (all): rtl/preamble_writer.v:295: u_preamble_writer.word_first stuck at 1 ...
            note: survivor 13 (all): rtl/rm_fht_unit.v:66: ... signs[1].slot[1].registered.held is never reset
            note: survivor 108 (control): rtl/l1d.v:135: fec_link_up stuck at 1 in 'fec_link_up && fec_peer_sync' ...
    figures: bench_header_cycles=1037

The survivors are explained in "Mutants the bench cannot catch".

CI, early sign-off on the placed design::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 66 s
    PASS  exceptions   3 of 3 items passed, 96 s
    PASS  constrained  19 of 19 items passed, 97 s
    PASS  sdc          21 of 21 items passed, 98 s
    figures: timed_endpoints=55411 exceptions=12 excepted_endpoints=17688 max_delays_ns=26.15

Coverage and size::

    PASS  size         2 of 2 items passed, 10 s
    PASS  coverage     3 of 3 items passed, 38 s
    lines 97.3%, branches 95.6%, synthesized cells 35,969

Gate simulation::

    ERROR gatesim      12 of 13 items passed, 229 s
            error final/build: files.def: there is no file build/layout/final.def

All twelve runs pass on the synthesized netlist from the random starts and from all ones. The
item that fails is the final netlist, which needs the routed layout.
