Closure, fifteenth steps: diodes at the channel's port pins
===========================================================

The layouts that ``make signoff`` builds at commit 61ba618 left two faults
at the top (``runs/closure_fourteenth_steps.rst``): the strict antenna
reading of its final GDS read 5 gate shapes over 220, and sign-off missed
setup at the slow corner by 0.074 ns behind ``evt_valid[4]``. Three
causes were read off that layout:

- the input of ``hold13190`` inside ``u_channel2`` on the channel port
  ``tbl_addr[3]`` read 320.7, with the channel's edge diode 14 um from the
  gate: the diode joins the gate's branch on a higher metal than the one
  on which the top's wire into the pin breaks the ratio;
- the input of ``eco_buffer11739``, which the routed ECO put on
  ``u_channel2/bist_fail[3]`` for slew, read 324.3 with no diode on its
  net: the diode that the ECO puts ahead of legalizing is taken out when
  legalizing takes it beyond the ECO's move limit of 60 um;
- the routed ECO sized the port buffer ``input293`` up for setup in each
  of its five rounds and kept it at its former size each time, since
  legalizing took the larger cell 109 um away in the full NC column.

The mends
---------

Commit 3858ed2:

- ``diode_port_pins`` (``flow/lib/diodes.tcl``, set in the channel's
  setup): a diode at each signal port pin of the channel, inputs and
  outputs, placed with the other edge diodes. It joins the pin's own shape
  from below, so every part of a port's net that holds the top's wire also
  holds a diode, whatever metal the channel's route took from the pin to
  its gates or from its driver to the pin.
- The routed ECO runs its setup sizing again, up to three passes, with the
  cells that legalizing took beyond the move limit held at their former
  size (``set_dont_touch``), so that it sizes other cells of the path; only
  the cells sized in a pass are legalized then.
- After legalizing, the routed ECO puts edge diodes again on the changed
  nets, at the changed cells' legalized places, and keeps them where
  legalizing takes them.

Commit 8cb7139, after the channel's first sign-off run below:

- ``eco_buffer_at_input_port`` (``flow/lib/eco_repair.tcl``, set in the
  channel's ECO): where an input port's net reaches a load within the ECO's
  slew margin, an ``sg13g2_buf_4`` goes at the port's pin and takes every
  load but the diodes beside the pin. Before it, the ECO left a net that a
  port drives as it was (FLW-0131).

The channel at commit 3858ed2
-----------------------------

The checkout's ``build/`` was empty at the start. ``make -j 2 views
ramus_sfc-synth`` ran from 22:21 UTC on 2026-12-28 with the ``Makefile``'s
8 threads, then ``make sfc_channel-gds build/handoff/sfc_channel/.done``:

.. code-block:: text

   electrical repair     719 edge diodes (the port pins' among them), 1,279 s
   last route            153 edge diodes more
   detailed routing      1,899 s
   routed ECO            2 cells sized for setup; 0 edge diodes put, before or
                         after legalizing; 942 s

A scratch session on its final database measured, for each of the 210
signal ports, the distance from the pin to the nearest diode on its net:
median 20.7 um, 67 over 30 um, at most 50.1 um (``tbl_addr[7]``).

Its ``signoff run`` (4 cores):

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
           fail slew/func/slow_1p08V_125C: 8 pins over; worst input13/A 1.164 ns
           (at most 1), ANTENNA_17/A 1.164 ns (the same in shift and mbist)
   FAIL  record       18 of 19 items passed
           fail wire_length_um: 1.2544e+06, recorded as 1.2274e+06 (within 2.45e+04)
   SIGNOFF FAIL sfc_channel (not signed off): 28 passed; failed: electrical, record
   setup +0.0080 ns, hold +0.0102 ns, 91.185 mW, 486,800 um2 of cells

The eight pins lie on two port nets, read in a scratch session with
sign-off's slow extraction and the func SDC:

.. code-block:: text

   input13/A, ANTENNA_17/A                 1.164 ns   net bc_age[17]
   bc_age[17], edge_diode_electrical_13/A  1.117 ns
   input89/A, edge_diode_electrical_703/A  1.158 ns   net rst_n
   rst_n, edge_diode_electrical_112/A      1.100 ns

The port buffer ``input13`` stands at 431.04, 238.14 um, 552 um from its
pin at 744.86, 0 um; the port's driving cell drives that wire, and the
diodes at the pin and beside the buffer add theirs. The strict antenna
reading of this channel's GDS reported no gate shape (PASS).

The channel at commit 8cb7139
-----------------------------

A clone of commit 8cb7139 took the channel's stages up to detailed routing
from that build (their digests matched) and ran the routed ECO again:

.. code-block:: text

   FLW-0222  Buffered 2 loads of the port rst_n with eco_port_buffer13583 at its pin.
   FLW-0222  Buffered 2 loads of the port bc_age[17] with eco_port_buffer13584 at its pin.
   ECO       16 cells and 23 nets changed, 0 other cells moved; 4 diodes from
             the router's antenna rounds; 100 of 27,489 other nets rerouted
             (limit 1%); 658 s

Its ``signoff run`` (4 cores, 1,850 s):

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   FAIL  record       18 of 19 items passed
           fail wire_length_um: 1.2521e+06, recorded as 1.2274e+06 (within 2.45e+04)
   SIGNOFF FAIL sfc_channel (not signed off): 29 passed; failed: record
   setup +0.0129 ns, hold +0.0101 ns, 91.186 mW, 486,840 um2 of cells, 1.252 m of wire

Every check but the record passed; the port diodes' connections took the
wire 2.0% over the recorded 1.227 m, against the record's 2% allowance. A
``signoff run --record`` on this layout was started and stopped unfinished,
so the channel's record is not renewed. The strict antenna reading of its
GDS reported no gate shape (PASS).

The top on the channel of commit 3858ed2
----------------------------------------

``make ramus_sfc-gds handoff`` ran in the same checkout from 23:39 UTC, on
the channel of commit 3858ed2 (before the port buffers of commit 8cb7139);
its routed ECO used the ECO script of commit 8cb7139, whose port buffers
the top does not ask for.

.. code-block:: text

   electrical repair     939 edge diodes; the apron opened on both sides of NC
   last route            6 edge diodes more; setup -0.017 ns, hold -0.055 ns
   detailed routing      4,300 s
   routed ECO, round 1   setup sizing: 1 cell (hold9982 to sg13g2_buf_1), worst
                         setup +0.173 ns in the session; 3 sized cells kept back
                         (place8447 68 um, fanout9462 121 um, place8423 340 um);
                         the second sizing with them held sized none (FLW-0217);
                         94 diodes put ahead taken out beyond 60 um; 12 edge
                         diodes put after legalizing (FLW-0218), on the nets of
                         the buffers at the partitions' outputs, among them
                         u_channel2/bist_fail[3]'s; 392 cells and 556 nets
                         changed; 45 diodes from the router's antenna rounds;
                         seven detailed routes; 6,618 s
   ECO wire check        FAIL wires: 738 of 13,699 nets outside the ECO rerouted,
                         over 3.00%

The recipe stopped there (``Makefile`` line 237, ``6_final.odb``). The top
of this flow has no final GDS, so neither its strict antenna reading nor
its sign-off has run.

What is left
------------

- The top must be laid out on the channel of commit 8cb7139, and its
  routed ECO's first round must stay within the wire check: the first
  round here changed 392 cells, where the top of commit 61ba618 changed
  197, and its diode rounds took seven detailed routes.
- The channel's record is to be renewed with ``signoff run --record`` on
  its layout of commit 8cb7139.
- Then ``make signoff`` at both levels on the same layouts, flat timing,
  the own checks with the strict antenna reading of both final GDS, and
  the analyses.
