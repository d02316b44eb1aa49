Unit benches of the preamble writer and the ECO noise bit
=========================================================

Two rules could not be seen at the ports of ``l1d``. The preamble writer writes a word that is
left incomplete when the next cell goes to another word, but the mapper's store addresses break
only at word boundaries, so ``word_first`` stuck at 1 survived the top-level bench. In the ECO
revision, a STATUS write that clears bit 4 in the cycle in which the 65th flagged cell sets it
must leave the bit set, and the ECO bench cannot place a ring write to the core cycle.

We added a bench for each unit. ``make pw-bench`` drives ``rtl/preamble_writer.v`` alone with
breaks inside words, wrapped symbols that start at lane 1 and lane 2, whole symbols 0 and 1,
cells that are not stored, quantizer edges and 40 random preambles. The expected store words are
built in the bench from the packing that the specification gives (store address, word and lane,
the held first word, whole-word writes) and compared in order, with the two flushes at a
symbol's end taken in either order. ``make eco-unit`` drives the patched ``rtl/reg_bank.v``
through its request and acknowledge ports and places the noise set at each core edge from five
before to five after the clearing write's access edge.

Both benches ran on the frozen RTL (commits ``a838212`` and ``155ee86``) with four threads::

    cells: 10650 sent, 2057 not stored
    writes: 3626, 1273 left incomplete within a symbol, 101 flushed at a symbol's end
    marks: 100; latency at most 9 cycles (limit 18); writes at least 3 cycles apart
    BENCH PASS

    access 2 edges after req rises
    noise     set at access edge -1: bit 4 reads 0
    noise     set at access edge +0: bit 4 reads 1
    status reads checked: 133, set pulses -5 to 5 edges from the access edge
    BENCH PASS

Each bench was then run on copies of its unit with one fault, kept under the build folder and
named by ``PW_RTL`` or ``ECO_UNIT_RTL``. Every copy fails with ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - fault
     - first error
     - result
   * - writer, ``word_first`` read as 1 where a word is left
     - ``[breaks] word 1 data 0009f58e (breaks) not written within 18 cycles``
     - fail
   * - writer, ``word_first`` loaded with 1
     - the same
     - fail
   * - writer, held word matched without its index
     - ``[wrap_lane1] unexpected write of word 334 data 2f7c5e88``
     - fail
   * - writer, held word kept after the wrap completes it
     - ``[wrap_lane2] unexpected write of word 333 data 2f7c5c00``
     - fail
   * - writer, lane 2 adds nothing to the word's mask
     - ``[aligned] word 0 data 27bde179 (aligned) not written within 18 cycles``
     - fail
   * - register bank, the clear wins over a set in the same cycle
     - ``[noise offset 0] after the clearing write: STATUS 00, expected 10``
     - fail
   * - register bank, any STATUS write clears bit 4
     - ``[write zero] a write of 0 to bit 4: STATUS 00, expected 10``
     - fail
   * - register bank, bit 4 cleared by bit 3 of the write
     - ``[noise offset -5] after the clearing write: STATUS 10, expected 00``
     - fail
   * - register bank, bit 4 kept through a core reset
     - ``[core reset] after a core reset: STATUS 10, expected 00``
     - fail

Both benches also build and pass in Verilator, run by hand. A missing simulator or RTL file makes
either target fail.

Noise count with cells lost to the write walk
---------------------------------------------

A cell lost to the write walk is not counted toward the 65 flagged cells of STATUS.NOISE. At the
ports of ``l1d`` no slice of 63 cells or more loses a cell, so a symbol that loses one never has
65 flagged cells, and the rule cannot be seen there. ``make eco-unit`` now also drives the patched
``rtl/slice_buffer.v`` alone with a 70-cell slice in mode 4096, nine cycles a cell, in linear and
H order by turns. That mode's H order has gaps of 382 and 428 positions, which the walk cannot cross
within two cells even at its fastest pace, so the cells at write positions 8 and 54 are lost. The
bench plans each loss with three cycles to spare for a walk of 8 to 16 positions a cycle and reads
``st_slice_overrun`` to see that exactly the planned cells were lost. It checks the setting of the
bit against the written flagged cells, its cycle (after the 65th written flagged cell arrives and
before the next cell), and each symbol on ``tdi_out`` (full count, the bad mark exactly when a
cell was lost, and the cells before the first lost one, with CSI zero where flagged). From its run
on the commit that adds this section, with four threads::

    symbol  1 H order flagged 65, lost 1 (1 flagged), written flagged 64: NOISE not set
    symbol  3 H order flagged 66, lost 1 (1 flagged), written flagged 65: NOISE set 1 cycles after cell 65 arrived
    symbol  5 H order flagged 65, lost 1 (0 flagged), written flagged 65: NOISE set 1 cycles after cell 65 arrived
    symbol  9 H order flagged 67, lost 2 (2 flagged), written flagged 65: NOISE set 1 cycles after cell 68 arrived
    symbol 11 H order flagged 66, lost 2 (2 flagged), written flagged 64: NOISE not set
    cells: 14 symbols of 70 cells, data compared up to the first lost cell
    BENCH PASS

The other symbols hold 64, 65 and 70 flagged cells with none lost, one with the tdi link down, and
one of 65 right after one of 64, so that the count must restart. Each copy of the slice buffer
below, named by ``ECO_UNIT_SLICE_RTL``, fails with ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - fault
     - first error
     - result
   * - a lost flagged cell is counted
     - ``[65 flagged, a flagged cell lost] ... NOISE set in cycle 1767 by 64 written flagged cells``
     - fail
   * - the bit is set by the 64th flagged cell
     - ``[64 flagged] ... NOISE set in cycle 579 by 64 written flagged cells``
     - fail
   * - the count never restarts at a symbol start
     - ``[65 flagged, a flagged cell lost] ... NOISE set in cycle 941 by 64 written flagged cells``
     - fail

The bench also builds and passes in Verilator, run by hand.

Not checked here
----------------

- The sign-off command's mutant check runs the top-level bench alone, so it still lists
  ``word_first`` as a survivor.
- The writer's behaviour after a core reset in the middle of a symbol, which the interface does
  not define at this level.
- The ring reset, which lies outside the register bank.
- Both unit targets run in ``make signoff`` and in CI.
