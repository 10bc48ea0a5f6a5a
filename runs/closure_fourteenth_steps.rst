Closure, fourteenth steps: diodes behind the top's input ports
==============================================================

On the top routed at commit 2952081, the strict antenna reading found 14
gate shapes over the ratio of 200, all at the top's own event inputs at
the north end of NC (``runs/closure_thirteenth_steps.rst``): the inputs of
the delay cells ``hold10627`` and ``hold10842`` on the port nets
``evt_phase[27]`` and ``evt_polarity[11]``, and the port buffer
``input196``. A scratch session on that routed database placed them:

.. code-block:: text

   hold10150 sg13g2_dlygate4sd3_1 at 2217.60, 2101.68 um   A on port net evt_phase[65]
   input196  sg13g2_buf_1         at 2256.48, 1890.00 um   A on net10149, driven by hold10150
   hold10627 sg13g2_dlygate4sd3_1 at 2209.44, 2184.84 um   A on evt_phase[27], 8 router diodes
                                                           at y = 1,859.76 to 2,086.56 um
   hold10842 sg13g2_dlygate4sd3_1 at 2219.52, 2188.62 um   A on evt_polarity[11], 6 router diodes
                                                           at y = 1,855.98 to 2,056.32 um

The hold repair puts its delay cells on the port net, ahead of the port
buffer, and where they are legalized far from it the net between them is
long as well.

Diodes behind the input ports
-----------------------------

Commit 4ef7f85 sets ``diode_input_ports`` at the top and adds
``diode_through_cells``: a port's net goes on through the cells that the
pattern names, here the kit's delay cells ``sg13g2_dlygate*``, up to the
port buffer. On that layout's last hold stage (``6_1_3_hold.odb``) the
top's edge diode pins went from 220 (the channels' outputs) to 609 with the
ports and 956 with the delay cells.

The first try, with commit 4ef7f85's flow on the build of the clean clone
of commit 2952081 from the top's tree onwards (the channel kept,
6 threads), failed:

.. code-block:: text

   electrical repair   956 edge diodes; legalizing: average 10.2 um, max 438.2 um
   last route          503 edge diodes; legalizing: average 12.2 um, max 552.3 um
   [ERROR DPL-0036] Detailed placement failed.   (8 cells: event registers and two leaf buffers)

After the electrical repair, a scratch script measured each diode's distance
to the nearest gate on its net: median 48.8 um, 578 over 25 um, up to
442.6 um. The column's top 400 um (y = 1,790 to 2,192 um) held cells over
94 to 104% of the column's width in each 50 um band. Of the pins that want a
diode, 503 had none within 25 um, 314 none within 200 um.

The diode apron
---------------

The core beside the column is blocked, so that placement keeps the top's
cells in the fences. Commit 61ba618 opens part of it after placement for the
cells that come later (``open_diode_apron`` in ``flow/lib/diodes.tcl``,
``diode_apron {60.0 420.0}`` in the top's setup): 60 um on each side of the
column over its top 420 um, at the start of the electrical repair, before
its diodes. The floorplan check reads the placement, so the apron is not
counted into the fences that hold the placed cells. The top's diode guard
is 170 um, half the column's width and the apron, so that a gate whose diode
stands in the apron gets no second one.

On the same hold stage, with 6 threads:

.. code-block:: text

   [INFO FLW-0215] Diode apron (2119.20, 1772.40) (2179.20, 2192.40) opened.
   [INFO FLW-0215] Diode apron (2390.40, 1772.40) (2450.40, 2192.40) opened.
   electrical repair   956 edge diodes; legalizing: average 2.8 um, max 108.4 um
                       diode to nearest gate: median 30.8 um, max 113.1 um
                       pins with no diode within 25 / 50 / 100 / 170 um: 535 / 350 / 37 / 9
   last route          9 edge diodes; legalizing: max 29.9 um
   last global route   2.46 m, no overflow, setup +0.034 ns, hold +0.106 ns
   detailed routing    0 faults after 44.5 minutes (one iteration 27.4 minutes);
                       31 nets in the first antenna round
   antenna rounds      31, 4, 3 nets, then 0; detailed routing 4,396 s in all

A GDS streamed from that routed DEF before the routed ECO (the flow's
``def2stream.py`` command, with the channel's GDS of commit 2952081) gave
the strict reading:

.. code-block:: text

   4 gate shapes reported, 0 over 220
   ANTENNA STRICT PASS

The four shapes are the inputs of two gates at the column's north-west
corner (x = 2,171 to 2,184 um, y = 2,174 to 2,184 um), each at a ratio of
203.3 to 203.4 from Metal1 and Metal2 alone, under the 220 that the check
allows and over the rule's 200.

.. list-table::
   :header-rows: 1

   * - Layout
     - Over 200
     - Over 220
     - Worst
   * - 2952081, routed, before the ECO
     - 14
     - 6
     - 427.0
   * - 61ba618 top on the 2952081 channel, routed, before the ECO
     - 4
     - 0
     - 203.4

make signoff in a clean clone of commit 61ba618
-----------------------------------------------

``make signoff`` ran in a clean clone of commit 61ba618 with ``build/``
empty and the ``Makefile``'s 8 threads, from 04:29 UTC on 2026-12-28. Once
the channel's views were written, the recipe was stopped in the top's
placement and started again as ``make ramus_sfc-gds handoff``; the content
digests kept every stage that had ended. The channel's ``signoff run`` was
started by hand beside it, with 4 cores, into ``build/signoff``, as the
recipe runs it.

The channel:

.. code-block:: text

   detailed routing                    2,403 s
   routed ECO                          10 cells and 20 nets changed; 2 port nets
                                       routed again (tbl_we, test_mode, FLW-0212)
   sign-off                            SIGNOFF PASS sfc_channel: 30 passed (record compared)
                                       setup +0.0826 ns, hold +0.0068 ns, 91.19 mW,
                                       484,976 um2 of cells, 1.240 m of wire
   strict antenna reading              0 gate shapes reported, 0 over 220, PASS

The figures equal those of the channel's routed ECO run at commit bd307e5
(``runs/closure_thirteenth_steps.rst``).

The top:

.. code-block:: text

   edge diodes                         1,045 before the repairs, 16 before the last route
   last global route                   2.51 m, no overflow, setup -0.152 ns, hold +0.100 ns
   detailed routing                    1,522 s; antenna rounds 30, 1 nets, then 0
   routed ECO, five rounds             197, 39, 11, 8 and 8 cells changed; 236, 64, 7, 0
                                       and 0 other nets rerouted (1.7% in the first,
                                       limit 3%); 1,379, 824, 434, 307 and 308 s
   own checks                          scan shift 4 and 16 chains PASS; reset X 7 and
                                       11 PASS; floorplan checks PASS (the top's fences
                                       59.7%)

``make ramus_sfc-gds handoff`` ended at 08:07. The top's ``signoff run``
was started with ``--record``, since the diodes change its cell area and
wire, and the strict antenna reading of the top's final GDS beside it.

Sign-off failed the top's setup at the slow corner:

.. code-block:: text

   FAIL  slack        58 of 60 items passed
           fail setup/func/slow_1p08V_125C: -0.073772 ns (at least 0), evt_valid[4] to
           u_tracker.evt_valid_q[4]$_DFF_PN0_/D; 2 of 5258 endpoints miss, by 0.1192 ns in all
           (the same in mbist)

The path runs from the port through the delay cells ``hold10927`` and
``hold9887``, the port buffer ``input293`` (``sg13g2_buf_1``, 108 fF of load,
0.68 ns of slew, 0.71 ns) and the delay cell ``hold9888`` (0.93 ns) to the
register. In each of its five rounds the routed ECO sized ``input293`` to
``sg13g2_buf_2`` for setup and then kept it at its former size, since
legalizing took the larger cell 109 um away (FLW-0200, over the ECO's
60 um). The column's rows beside it are full; the apron beside the column
is what legalizing reached.

The rest of the top's sign-off run:

.. code-block:: text

   SIGNOFF FAIL ramus_sfc (not signed off): 29 passed; failed: slack;
     not applicable: frozen, rebuilt, faults, record
   hold +0.053 ns, DRC 0, LVS clean, IR drop 1.054%, 390.52 mW,
   297,384 um2 of cells, 2.23 m of wire, mutants 90% (control 85%)

The ``--record`` run wrote the top's figures into the clone's
``runs/signoff.csv``; they are not committed, since the layout is not
signed off. Flat timing of both final netlists (``make flat-timing``) failed
setup at the slow corner by 0.073 ns in func and mbist, and passed hold at
every corner (worst +0.020 ns, fast). ``make power ir-map ir-budget bench-figures``
then passed:

.. code-block:: text

   full_load 387.793 mW (cells 241.181, banks 146.612); read 14.2%, idle 2.5% of it
   IR drop, top VDD 1.054%, VSS 1.008%; channel 0.065%, 0.061%
   IR budget at 1.25 times full load: VDD 1.399%, VSS 1.337% (limit 2%)
   bench figures: 8.00 cycles a sample, latency 17 cycles (147.8 ns)

``make analyses`` then ran: the memory BIST on the final netlists passed
(10,273 cycles from the pin, 10,271 from the register, 16 of 16 lanes
faulted alone), the scan table passed, and the stuck-at coverage of the
scan capture model read 97.37% at the channel and 98.26% at the top. The
power breakdown by class and the corners table passed; their tables were
not copied into ``runs/``, which keeps those of the b8f1ece layouts.

The strict antenna reading of the top's final GDS (``runs/antenna_strict.rst``):

.. code-block:: text

   7 gate shapes reported, 5 over 220
   FAIL gate shape at 2211.17, 1178.40 um: ratio 324.3
   FAIL gate shape at 2247.09, 978.00 um: ratio 320.7
   ANTENNA STRICT FAIL

A scratch session placed them. The 324.3 shapes are the input of
``eco_buffer11739``, which the routed ECO's last round added for slew on
``u_channel2/bist_fail[3]`` (FLW-0137) after its edge diodes; its net has no
diode. The 320.7 shapes are the input of ``hold13190`` inside ``u_channel2``
on the channel port ``tbl_addr[3]``; the channel's edge diode on that net
stands 14 um away, at 719.52, 15.12 um in the channel, and the channel's
GDS alone reads no gate shape. The two at 200.1 lie at the NC column's
north-west corner.

The trial of the top on the channel of commit 2952081 was stopped in its
routed ECO's fourth round when the clean clone's top was done. Its second
round took 2,340 s for 23 changed cells: six diode rounds, each a whole
detailed route of about 2.5 minutes, for one delay cell on
``ch_tbl_addr[22]`` that the router's check kept reporting at 314 on
Metal2.
