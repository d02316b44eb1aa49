r29 to r38: the spine overflow, three attempts
===============================================

The criterion is the specification's: after the tree and repair, the trial global route has no
overflow in the spine, in any channel half or in gap23 and gap45 (``make check-overflow``). Each
attempt below was judged at the trial global route. None met the criterion in the spine, so it stays
listed (``groute_overflow`` in ``signoff/pending``) with its best figure and cause, and the full pass
went on from r38.

Attempt 1: repair growth, mouths and narrow interfaces (r29 to r31)
-------------------------------------------------------------------

One mouth crossing per net, data nets at 1.0 ns (r29), the write data across the mouths a byte or a
cell at a time (r30, commit ``f7fcb65``) and the active set delivered to the mapper a word at a time
(r31, commit ``3c96ed8``). Repair growth fell from 9% to 4% of S, every mouth came to 66% or less
after the tree, the channel halves fell to 25 tracks of overflow in all, and the parser's 569 nets to
the mapper and tracker to 18. The spine fell from 19,785 to 9,638 horizontal overflow, still under
the decoder (x = 1,400 to 2,100 um) and the parser (x = 400 to 700 um).

Attempt 2: output stages in the feedthrough port rows (r34, r35)
----------------------------------------------------------------

The fec and dmp output registers and their hold gates in the port rows at the north ends of gap23
and gap45 (``port_stage_rows``). Only 2,200 um2 left the spine. With both stages the spine read
5,795 and with the dmp stage alone 10,460, so the difference between runs is mostly the placement's
own spread. The fec stage took gap23 top to 96% of its tracks, because its registers' outputs also
feed logic in the spine, and in r38 the dmp stage left 44 dmp ports meeting logic with no buffer
(sign-off's ``port_buffers``). Neither is kept.

Attempt 3: the decoder's store copies in each transform unit (r33, r36, r37)
----------------------------------------------------------------------------

The plan's decoder change keeps the wide store buses inside each transform unit. In its first form
(r33, commit ``183e82f``) every copy read its own values back for the add of the second half, the
copies spread along the spine, and the widest cut rose from 575 to 1,085 nets (spine 22,522). With
the add done once in the central fill and write-only copies (r36, commit ``ff0e0b9``) the widest cut
fell to 704 and the spine to 13,187. The decoder grew by about 14,000 um2, and the spine's densest
window rose from 68.5% to 72.3% (79.5% with the tree and repair allowance). Holding each transform
unit in its own region under columns 4 and 5 (r37) dropped the spine region that keeps other cells
out of the channels, and the spine rose to 25,854, so that was not kept.

Best figures
------------

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - spine H / V
     - channel halves H + V
     - widest cut
     - spine window
   * - r27
     - ``21af2ab6``
     - 19,785 / 2,008
     - about 2,700
     - 743 nets at x 1,900 um
     - 72.4%
   * - r31
     - ``3c96ed8``
     - 9,638 / 566
     - 25
     - 575 nets at x 1,900 um
     - 68.5%
   * - r36, r38
     - ``ff0e0b9`` (frozen)
     - 13,187 / 2,841
     - 92 (gap45 top 67, gap45 bottom 17)
     - 704 nets at x 1,825 um
     - 72.3%

The widest cuts after the changes, from ``scripts/net_traffic.py`` on r38 (budget 492 nets)::

    1800    677    83%  over u_rm_decoder 567, u_header_tracker / u_rm_decoder 25, port / u_slice_buffer 24
    1825    704    86%  over u_rm_decoder 596, port / u_slice_buffer 24, u_header_tracker / u_rm_decoder 24
    worst cut at x 1825 um: 704 nets, 86% of the tracks; 13 of 93 cuts over the budget

and before them, on r27: 743 nets at x 1,900 um, 24 of 93 cuts over the budget. Every cut over the
budget lies inside the decoder, whose two transform units overlap along the spine, and the
overflow sits there: 11,300 of the 13,187 between x = 1,600 and 2,000 um.

The detailed router closes this layout all the same (r28 and r38: no violation after 7 and 12
iterations), with 37.8% of the wire off the tracks, and DRC and LVS pass on it (r28). The overflow
is a miss of the global route's capacity model, which the criterion names, not of the routed
layout.
