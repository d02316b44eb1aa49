r22: units moved to their own channel halves
============================================

Netlist 21af2ab60bbc70ee on the outline of r18. The spine holds 72.3% after placement, 79.6% with
the tree and repair, against 65%, so about 84,000 um2 of cells would have to leave it. We tried the
units whose interface to the spine looked narrow, each in a region over the free rows of one
channel half beyond its group, towards the die edge (``channel_units`` in the placement
settings). The rows between the group and the mouth stay blocked. A unit takes its registers by
name and the logic that feeds them, as the unit regions do, and every other cell stays in the
spine region.

Each run below is placement only, from a clean layout directory, with one unit moved.

Size
----

.. list-table::
   :header-rows: 1

   * - run
     - unit
     - channel half
     - cells
     - area
     - rows beyond the group
     - density with tree and repair
   * - r22a
     - u_preamble_reader and u_preamble_writer
     - ch34 top
     - 2,168
     - 28,585 um2
     - 19,132 um2
     - 166% (global placement stops)
   * - r22b
     - u_preamble_writer
     - ch34 top
     - 864
     - 11,885 um2
     - 19,132 um2
     - 70.0%
   * - r22c
     - u_preamble_reader
     - ch34 top
     - 1,304
     - 16,700 um2
     - 19,132 um2
     - 97.7%
   * - r22d
     - u_header_tracker
     - east top
     - 1,000
     - 13,150 um2
     - 19,774 um2
     - 74.9%
   * - r22e
     - u_slice_buffer.u_write_order
     - ch12 bottom
     - 1,683
     - 11,682 um2
     - 17,490 um2
     - 75.2%
   * - r22f
     - u_slice_buffer.u_read_order
     - ch34 bottom
     - 1,737
     - 12,110 um2
     - 18,181 um2
     - 75.0%

A channel half holds about 42,000 um2 of rows, of which the group takes 7,000 to 10,000 um2 and
the part beyond it 17,500 to 19,800 um2. At 65% with the allowance that part takes about
11,000 um2 of cells. The two preamble units together are two and a half times that, and global
placement stops on them::

    [ERROR GPL-0301] Utilization 151.726 % exceeds 100% in region preamble.

Even the whole free half (about 33,000 um2 of rows) would hold only 19,000 um2 of them.

Mouths and spine
----------------

.. list-table::
   :header-rows: 1

   * - run
     - mouth
     - nets before
     - nets after
     - use after
     - spine, with tree and repair
   * - r21
     -
     -
     -
     -
     - 72.3%, 79.6%
   * - r22b
     - ch34 top
     - 71
     - 158
     - 113.3%
     - 70.4%, 77.5%
   * - r22c
     - ch34 top
     - 71
     - 195
     - 139.9%
     - 69.7%, 76.6%
   * - r22d
     - east top
     - 64
     - 236
     - 182.9%
     - 70.5%, 77.6%
   * - r22e
     - ch12 bottom
     - 90
     - 162
     - 115.1%
     - 70.6%, 77.6%
   * - r22f
     - ch34 bottom
     - 93
     - 231
     - 158.3%
     - 70.5%, 77.5%

Every move takes 1.7 to 2.6 points off the spine and puts its mouth far above 75%. By
``net_traffic.py``:

- ``u_preamble_writer`` in ch34 top: the writer hands its words to the reader in the spine
  (``pw_data`` 29, ``pw_word`` 11), and the shared write data still runs from the reader to the
  groups of ch34 top and east top (30). The mapper's cells arrive as before (28).
- ``u_header_tracker`` in east top: ``tdi_in_cell`` (32) arrives at the east edge beside the
  spine, not in the channel, and ``dmp_cell`` (32) leaves above gap45, which is reached only
  through the spine. The decoder's FEC store and result (``fh_*``, 33) and the active set add
  the rest.
- ``u_write_order`` in ch12 bottom: besides its count, mode and handshake (17), its address and
  index (24) go to the spine, where the bank stage and the reader compare them. The cell data
  and the merge data of 1B/2B cross as before.

All five together (a probe with the reader placed in ch12 top, which its rows cannot hold) leave
the spine at 62.5%, 68.8% with the allowance, still above 65%, with five mouths between 113% and
207%. Widening the channels does not help enough, since ch34 would need about 100 um for the
writer's 158 nets and only 26 um of spare width is left in the fit.

Result
------

No unit is moved. ``channel_units`` stays empty, so placement is as in r21. The units that the
spine has to give up are the large ones (``u_rm_decoder`` 171,000 um2, ``u_l1_parser``
132,000 um2), whose interfaces are wider still, so the miss cannot be closed by regions at this
outline and utilization.
