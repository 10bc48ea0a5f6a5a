Closure, second steps: the channel signed off, the top's tree plan
==================================================================

Channel: the routed ECO made to work
------------------------------------

The first routed ECO (``runs/closure_first_steps.rst``) cleared the channel's
electrical misses but left its three new nets open and every net without its
Metal2 to Metal4 area patches. Two causes were found, each by a run:

* ``extract_parasitics`` rewrites every wire of the database it runs on. A
  session that loaded ``6_2_route.odb``, recorded each net's wire and
  extracted found 27,030 of 27,406 nets changed; the ECO had extracted in the
  session that then saved the database. The extraction now runs in a session
  of its own (``flow/lib/eco_extract.tcl``), which also writes the routed DEF,
  and the ECO reads its SPEF. With that, the router's refusals of diagonal
  jogs at the bank pins (DRT-1010) are gone too.
* ``insert_buffer`` ran before ``global_route -start_incremental``, so the new
  buffers' output nets had no guides and detailed routing left them without a
  wire (the second attempt's ``6_final.def`` held no routing for
  ``eco_net13497`` to ``eco_net13499``). The incremental global route now
  starts before any edit, and the stage stops if a changed net is left
  without a wire.

The stage's own check (``scripts/eco_wire_check.py``, run by make after the
stage) compares the routed DEF before the ECO with the final DEF: no cell
other than the ECO's may move, no other net may change its pins, and at most
1% of the other nets may be rerouted. ``make test-eco-wire-check`` shows it
failing on a moved cell, on a rewritten net and on a change without an ECO
report. On the channel:

.. code-block:: text

   [INFO FLW-0134] Sized place10935 from sg13g2_buf_1 to sg13g2_buf_2 (place10935/X).
   [INFO FLW-0137] Buffered 3 of 3 loads of _21727_/X with eco_buffer13498.
   [INFO FLW-0137] Buffered 1 of 1 loads of _24197_/Y with eco_buffer13499.
   [INFO FLW-0137] Buffered 1 of 2 loads of g_lane[3].u_lane.u_bank.u_sram/A_DOUT[5] with eco_buffer13500.
   [INFO FLW-0138] ECO: 5 cells and 14 nets changed, 0 other cells moved.
   [INFO FLW-0140] 0 pins within the ECO's margins on the final extraction.
   PASS cells: none moved outside the ECO's 5
   PASS connections: no net outside the ECO changed its pins
   PASS wires: 77 of 27406 nets outside the ECO rerouted (limit 1.00%), 13 of them within 100 um of a changed cell and 64 farther

The 64 far nets are short segments at pins whose access point the router
chose again (for example ``_12254_``, one Metal1 via moved by 0.84 um), and
clock nets whose only change was the loss of the ``TAPER`` mark on the same
geometry; the check ignores that mark.

Channel sign-off
----------------

``signoff run signoff/sfc_channel.toml --record`` on the flow of commit
f84cd49 (RTL 3aba4e6), recorded in ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 138 s
   PASS  slack        63 of 63 items passed, 138 s
   PASS  routing      6 of 6 items passed, 174 s
   PASS  lvs          10 of 10 items passed, 273 s
   PASS  drc          3 of 3 items passed, 873 s
   SIGNOFF PASS sfc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.062 ns at the slow corner, hold +0.003 ns at the fast corner (both in
func, shift and mbist alike), clock latency 2.171 ns at the slow corner, port
skew 0.137 ns, drop 0.065%, 91.16 mW at full load, mutants 90% (control
75%). The bench included the gate-level and RTL memory BIST runs with one
faulty bank in each lane in turn.

The channel's views for the top were written again from this layout, one
corner a session; the view's insertion delay is 2.271 ns (slow), 1.460 ns
(typical) and 1.008 ns (fast) on the rising edge.

Top: what changed, and what each run showed
-------------------------------------------

None of these runs reached detailed routing; the top's sign-off figures in
the README stay the second pass's. Every run below is the main build at 8
threads.

Tree plan (``flow/lib/tree_pad.tcl``, the specification's clock tree plan).
After the builder's tree, every subtree whose registers all arrive early is
delayed at its root by delay cells and a buffer, towards ``T``, the mean
arrival of the partitions' inner registers (pin arrival plus the view's
insertion delay). The channel gates' enable registers stay on their early
branch, and their four scan links pass lockup latches
(``flow/ramus_sfc/stitch.tcl``). ``-balance_levels`` was given to the builder.
On the third and sixth runs, at the slow corner on placement parasitics:

.. code-block:: text

   [INFO FLW-0156] Tree target 4.583 ns: partition pins plus the view's 2.271 ns.
   [INFO FLW-0154] clk registers: 2202 sinks, 4.320 to 5.345 ns, mean 4.610 ns.
   [INFO FLW-0153] 7 subtrees of clk delayed towards 4.583 ns, 7 cells.
   [INFO FLW-0154] clk registers: 2202 sinks, 4.343 to 5.345 ns, mean 4.617 ns.
   [INFO FLW-0158] 121 registers of clk later than 4.883 ns: u_tracker.evt_phase_q[142]$_DFF_P_/CLK 5.345, ...

The second pass's top registers ran from 3.53 to 5.45 ns (mean about 4.05 ns)
against partitions at 4.6 to 4.8 ns. With the plan they run from 4.34 to
5.35 ns around a mean of 4.62 ns, and by group (``scripts/clock_groups.tcl``
on the fourth run's tree, placement parasitics, one corner a session; the
sixth run's placement and tree are the third's, with the same figures):

.. list-table::
   :header-rows: 1

   * - Group (mean, ns)
     - slow
     - typical
     - fast
   * - partitions' inner registers (pin plus view)
     - 4.505
     - not loaded
     - 2.16
   * - configuration and status registers
     - 4.503
     - 3.028
     - 2.186
   * - distribution registers
     - 4.529
     - 3.098
     - 2.278
   * - tracker (latest 5.192, 3.784, 2.987)
     - 4.591
     - 3.129
     - 2.295
   * - ``aclk``'s registers
     - 4.548
     - 3.040
     - 2.208
   * - early enable registers
     - 1.063
     - 0.738
     - 0.548

``aclk`` tracks ``clk`` within 0.05 ns at every corner once its balance chain
is measured after legalizing. Measured before legalizing (the runs before),
the chain read 0.028 ns and was about 1 ns late once placed, and at the fast
corner ``aclk``'s registers then arrived 0.9 ns before the ``clk`` registers
they feed (``ch_tbl_wdata[46]``, hold -0.557 ns). The latest registers are the
event input registers at the top of the NC column, which the builder reaches
after the root gates in the spine; they are about 0.75 ns after ``T``.

Hold repair, one corner a session, is on again: 426 to 597 cells at the slow
corner and 803 to 1,244 at the fast one on these runs (table below), against
1,392 and 1,712 on the trial of the first steps with the builder's tree.

Flow SDC. The bound on the test pins' paths was half the core period, and
with ``test_mode`` free in the flow the resets also reach the registers
through the synchronizers' test bypass. Repair chained ``sg13g2_buf_16`` cells
from the south edge to the AXI read data for them (-1.99 ns at the tree,
``test_mode`` to ``s_axi_rdata[2]``; -2.25 ns at global route, ``rst_n`` to
``req``). Those paths exist only in test mode, which the shift mode times at
40 ns, so the flow bounds them at half the shift period; the synchronizers'
first stages keep the functional bound. The mode SDCs are unchanged.

Floorplan. The buses are 35 um and the north row 30 um below them (the
architecture's "about 40 um" within the floorplan check's 10 um), which keeps
97.6 um between the NE partition and the notch; the first steps' trial with
50 um buses kept 48 um there and overflowed 4,963 edges. The port strip has 12
rows: with 10, global routing was left with 4 overflowing edges at the
strip's entrance to the plain channel. At global route that run read a clock
net of ``aclk`` with 0.750 pF and 4.2 ns of slew at ``u_axi_slave``'s
registers in the strip: the tree's last buffer stood in the band, 1.1 mm away,
since the plain channel between SW and SC had no rows. The channel now has
rows (26.4 um wide) and a Metal4 strap pair of its own
(``flow/lib/grid_top.tcl``); ``check_power_grid`` finds both rails connected.
With them, global routing converged (0 overflow), but the antenna repair's
incremental reroutes then ran 100 extra iterations a round, about 12 s each,
and the run was stopped after 45 minutes in that stage. Global placement had
filled the column with register-interface logic. With the column kept at 20%
density during global placement, the first global route itself did not
converge: after 234 extra iterations, in which the router took the
non-default rule off ``aclk``'s nets one after the other
(``GRT-0273 Disabled NDR (to reduce congestion) for net: clknet_1_0_1_aclk``),
the run was stopped. The plain channel's vertical tracks (Metal2 held back for
pin access, Metal4 less its strap pair) are fewer than the nets that cross
it, and the runs without rows there routed because the signal nets crossed
SW and SC on TopMetal1. The column is therefore taken out again, and the
clock nets may use TopMetal1 too, so that ``aclk``'s branch to the strip
crosses the partitions on the thick metal instead of 1.1 mm of Metal3 to
Metal5.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers (slow, fast)
     - Global route
     - Setup at global route
   * - 1
     - tree plan, lockups, 35 um buses, strip of 10 rows
     - 439, 937
     - 4 overflowing edges (strip entrance)
     - not reached (stopped by the overflow)
   * - 2
     - strip of 12 rows
     - 597, 1,108
     - converged
     - -4.003 ns, then stopped in repair: test-mode paths under the core bound
   * - 3
     - test-mode bound, ``aclk`` measured placed
     - not read, 1,244
     - converged
     - -3.797 ns: the ``aclk`` leaf net into the strip (4.2 ns slew)
   * - 4
     - rows and straps in the plain channel
     - not read, 880
     - converged; antenna reroutes did not
     - -1.469 ns after repair
   * - 5
     - the column sparse in global placement
     - 426, 803
     - not converged after 234 extra iterations; stopped
     - not reached
   * - 6
     - no column; clock nets up to TopMetal1
     - 501, 1,244
     - converged
     - -3.265 ns before repair, -1.241 ns after

The sixth run shows the cause behind the ``aclk`` misses more plainly. The
tree builder clusters the registers of the port strip with leaf buffers that
legalizing leaves in the band, 1.1 mm north, for example:

.. code-block:: text

   clkbuf_5_17_0_aclk sg13g2_buf_16 (1698, 1164)
      ld g_channel[0].u_distribution.tbl_we$_DFF_PN0_ (1709, 42)
      ld s_axi_rresp[1]$_DFF_P_ (1689, 26)
      ld s_axi_wready$_DFF_PN0_ (1667, 23)
      ld u_axi_slave.aw_held$_DFF_PN0_ (1727, 15)

and global routing did not take those leaf nets onto TopMetal1 though it was
allowed: ``tbl_we``'s clock pin read 3.729 ns of slew at global route and its
path to ``u_regs.cfg_word[38]`` -3.957 ns. The fix is in the tree, not in
repair: a buffer for the strip's registers in the strip, driven from the band
over TopMetal1, or the strip's registers kept off the strip so that only the
port buffers sit there. Neither is in this pass.

The sixth run went on through both hold sessions (501 and 1,244 delay cells)
into the last electrical repair, whose first global route, with every hold
cell in, ran past 100 extra iterations and started again; it was stopped
there, in the session's last two hours, so that this pass lands. Before the
fast corner's repair on the third run's tree, 930 endpoints missed hold at
that corner, 466 of them in the tracker and 114 at ``ch_tbl_wdata``; why the
fast corner needs so many more than the slow one has not been read yet. The
next run should start from the strip's clock leaves above.
