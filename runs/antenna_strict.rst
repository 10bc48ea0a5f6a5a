Antenna ratios at the partitions' edges
=======================================

The kit's antenna deck was run on the release run's GDS of both levels
with three edits, which ``scripts/antenna_strict.py`` now makes at run
time. A gate's ratio on each layer counts a diode only when the part of the
net built up to that layer holds it, and the net-wide diode flag is set to
none. The unedited deck clears a gate whose net holds a diode anywhere, also
one that only a higher metal joins, and sign-off's antenna check reads the
layout the same way. KLayout ran with 4 threads, 8.5 minutes on the top
and 4 minutes on the channel.

.. code-block:: text

   ramus_sfc:    90 gate shapes reported, 90 over 200, 68 over 220
   sfc_channel:   2 gate shapes reported, 2 over 200,  0 over 220

The unedited deck, run the same way on the top's GDS, reported nothing.

A scratch script placed each reported gate in the top's and the channel's
final DEF. The worst cells are the first cells behind the channels' input
pins and the top's cells that the channels' outputs drive:

.. list-table::
   :header-rows: 1

   * - Ratio
     - Where
     - Cell
   * - 607.4
     - ``u_channel2``
     - ``hold13133`` (``sg13g2_dlygate4sd3_1``)
   * - 520.1
     - ``u_channel1``
     - ``scan_in_buffer_0`` (``sg13g2_buf_2``)
   * - 493.1
     - ``u_channel1``
     - ``hold13046`` (``sg13g2_dlygate4sd3_1``)
   * - 487.0
     - ``u_channel2``
     - ``hold13033`` (``sg13g2_dlygate4sd3_1``)
   * - 384.9
     - top, spine
     - ``g_channel[2].u_distribution.tbl_rdata[25]`` register
   * - 382.4
     - top, spine
     - ``place7702`` (``sg13g2_buf_2``)
   * - 355.7
     - top, spine
     - ``corr_sample[43]`` register
   * - 296.9
     - ``u_channel0``, ``u_channel1``
     - ``input89`` (``sg13g2_buf_2``)

Of the 45 or so gates, all but two lie inside a channel near its port
corridor or in the spine in front of one. The two others are multiplexers
of the top's own logic in NC, at 202. In the channel alone the same input cells read under 200, since the
top's wires are not there. The one channel gate over 200 reads 202.8.

The cause is the channel's abstract LEF, which has no antenna values. The
top's router and its ``check_antennas`` see no gate area behind a channel's
input pin and no diffusion behind an output pin, so the top's long wires
on Metal2 and up to the pins get no diode. The fix, not yet made, is a
diode beside each channel input and each gate that a channel drives before
the top's global route, or antenna values written into the channel's
abstract so that the top's antenna repair sees the gates. Either changes
the top's layout, which then needs its sign-off and a release run again.

``make antenna-strict`` now runs in ``make own-checks`` and fails on the
top. ``signoff/pending`` lists it under ``antenna_strict``. The check's
limit is 220, the ratio that the sign-off command's notes on this reading
let stand, against the rule's 200.

The top laid out again for the table-access mend
------------------------------------------------

On the layout that ``make signoff`` builds at commit b8f1ece, the same
check read:

.. code-block:: text

   ramus_sfc:    80 gate shapes reported, 80 over 200, 57 over 220, up to 553.8
   sfc_channel:   2 gate shapes reported, 2 over 200,  0 over 220

Sign-off's antenna check passed the top with the note ``not checked, for
want of ANTENNAGATEAREA in the LEF: the inputs of sfc_channel``. So it left
the channels' inputs out, rather than reading them as the kit's unedited deck
does, as the first section above supposed. The two
fixes tried on the new layouts, and why each was taken out again, are in
``runs/closure_twelfth_steps.rst``.

Edge diodes
-----------

The flow now puts an antenna diode beside each gate behind a partition's
edge (``runs/closure_thirteenth_steps.rst``). With them the channel's GDS
reports no gate shape, on the layouts of commits 2952081 and bd307e5.
On the top laid out on the channel of commit 2952081, a GDS streamed from
the routed DEF before the routed ECO read:

.. code-block:: text

   ramus_sfc:    14 gate shapes reported, 6 over 220, up to 427.0

The 14 shapes are the inputs of three cells at the north end of NC.
``hold10627`` and ``hold10842`` sit on the top's input port nets
``evt_phase[27]`` and ``evt_polarity[11]``, which hold 8 and 6 of the
router's diodes, legalized away from the gate in the full column.
``input196`` is the port buffer behind the hold cell ``hold10150``, and its
net has no diode. None lies at a channel's edge.

Diodes behind the top's input ports
-----------------------------------

The flow now also puts an edge diode beside each gate behind the top's
input ports, on through the hold repair's delay cells up to the port
buffer, with an apron of free rows for them beside the NC column
(``runs/closure_fourteenth_steps.rst``). A trial of the top of commit
61ba618 on the channel of commit 2952081, routed, before its ECO, read:

.. code-block:: text

   ramus_sfc:     4 gate shapes reported, 0 over 220, up to 203.4

The four shapes are the inputs of two gates at the column's north-west
corner, at 203.3 and 203.4 from Metal1 and Metal2 alone.

The final GDS of the top that ``make signoff`` built in a clean clone of
commit 61ba618 read:

.. code-block:: text

   ramus_sfc:     7 gate shapes reported, 5 over 220, up to 324.3
   sfc_channel:   0 gate shapes reported

.. list-table::
   :header-rows: 1

   * - Ratio
     - Where
     - Cell
   * - 324.3 (3 shapes)
     - top, band, 2,211, 1,177 um
     - ``eco_buffer11739`` (``sg13g2_buf_4``) on ``u_channel2/bist_fail[3]``,
       put by the routed ECO's last slew round; no diode on its net
   * - 320.7 (2 shapes)
     - ``u_channel2``, 2,247, 977 um
     - ``hold13190`` (``sg13g2_dlygate4sd3_1``) on the channel port
       ``tbl_addr[3]``; its edge diode stands 14 um away
   * - 200.1 (2 shapes)
     - top, NC column's north-west corner
     - not placed
