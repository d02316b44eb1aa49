Synthesis: lane count and unit sizes
====================================

The block is sized for about 35,000 cells, and the decoder's lane count (``LANES``) is the one
parameter that moves it far. ``make synth-lanes`` synthesizes the block unit by unit at each
accepted count.

Lane trial
----------

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - area including the macros
   * - 16
     - 30,336
     - 3,217,314 um2
   * - 32
     - 35,862
     - 3,274,714 um2
   * - 64
     - 45,655
     - 3,372,115 um2

We kept LANES 32, the count nearest 35,000. Each doubling of the lanes adds about 5,500 and then
9,800 cells, nearly all in ``u_rm_decoder`` (9,152, 14,477 and 24,547 cells). LANES 16 would
also need 2,048 cycles per header before the pipeline latency. The trial ran on the RTL before
the slice and preamble read selects moved into the channels (8,913 registers), so its LANES 32
figure is not the current one below.

Current netlist
---------------

The flat netlist for layout (sha256 21af2ab60bbc70ee) has 35,991 cells, 9,036 of them
registers. ``make synth-units`` builds the same RTL with its hierarchy kept, 35,246 cells. Each
unit below is the sum of its own module and every module under it, from
``build/synth/units/units.txt``.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - modules under it
   * - ``u_rm_decoder``
     - 14,061
     - two FHT units of four stages each (3,125 and 3,206), two header stores (1,410 and
       1,340), peak search (3,078), clock gate
   * - ``u_l1_parser``
     - 8,199
     - 57 clock gates
   * - ``u_slice_buffer``
     - 4,940
     - two order generators (1,633 and 1,604), seven SRAM wrappers (37 each)
   * - ``u_cell_mapper``
     - 3,872
     -
   * - ``u_preamble_reader``
     - 1,656
     - three SRAM wrappers (35 each), clock gate
   * - ``u_header_tracker``
     - 1,007
     -
   * - ``u_preamble_writer``
     - 862
     -
   * - ``u_reg_bank``
     - 309
     - one synchronizer
   * - ``u_ring_node``
     - 262
     - reset synchronizer, two synchronizers
   * - top level
     - 78
     - two reset synchronizers, three synchronizers
   * - total
     - 35,246
     -

Each wrapper's count includes its macro, one cell of about 285,000 um2.
