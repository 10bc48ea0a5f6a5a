Closure, seventh steps: the nineteenth run's margins, and the routed ECO as sign-off times
=========================================================================================

What the nineteenth run's database says
---------------------------------------

Three readings of the nineteenth run's stages (``4_place`` to ``6_final``),
by scratch scripts on the databases, changed the picture of runs 20 to 23.

**The hold repair's own count is not the number of cells.** ``RSZ-0032``
printed "Inserted 53 hold buffers" at the slow corner and 8 at the fast
one, while the database gained 746 and 705 cells (11,653, 12,399 and
13,104 standard cells after the setup, slow hold and fast hold stages of
the twenty-seventh run, which repeats the nineteenth's flow; the
nineteenth's own counts were 749 and 649 by the cells named ``hold*``).
The "154 and 181 cells after the tree" of the twentieth to twenty-third
runs are the same message and undercount as much.

**Where the cells stand.** Standard-cell area inside each fence, by cell
centre:

.. code-block:: text

   stage     fence   cells   area (um2)  fence (um2)  utilization
   4_place   band     2,528     54,644      117,936      46.3%
             NC       8,025    173,203      260,147      66.6%
             strip      201      3,270       18,888      17.3%
   6_final   band     3,046     68,842      117,936      58.4%
             NC      10,398    223,235      260,147      85.8%
             strip      229      3,896       18,888      20.6%

NC ends at 85.8%: 1,303 of its cells are hold cells (21,277 um2), the
rest of its growth the tree (about 300 clock buffers and loads) and
repair buffers. The fences' total is held by the requirement of 58% at the
start (``scripts/check_floorplan.tcl`` reads 58.2% on the placement), so
room for the hold cells can only come from fewer of them.

**Why so many.** The top's registers on the nineteenth run's slow
extraction (func constraints, arrivals midway between early and late as
sign-off measures them):

.. code-block:: text

   group                           registers   min     mean    max (ns)
   tracker                            1,152    4.285   4.564   4.873
   distribution and sample              248    4.294   4.748   4.984
   register file                         76    4.285   4.374   4.755
   mean of all (the port budgets' reference)   4.542
   partition clk pins                     4    2.293 to 2.497, plus the view's 2.31

Within the tracker the spread is not a matter of place: every 100 um band
of NC's height holds registers from about 4.29 to 4.85 ns. The builder's
tree spread the registers from 3.956 to 5.179 ns, the tree plan padded the
21 subtrees whose registers were all early, and what is left is skew
inside the builder's subtrees, which hold repair then mends register by
register.

The routed ECO, timed as sign-off times it
------------------------------------------

The routed ECO's hold lists read the flow SDC, which leaves ``test_mode``
and ``scan_en`` free. On the nineteenth run's routed layout it picked
another register for the port budgets than sign-off and read the worst
input at the fast corner -0.087 ns, where sign-off read -0.232 ns. The func
SDC read on the same extraction gave -0.232 ns on the same path, register
for register (reference ``g_channel[3].u_distribution.corr_valid`` at
1.824 ns, capture ``g_channel[3].u_distribution.sample[2]`` at 2.292 ns).
Since commit 471b3bb the ECO stage extracts the routed layout once, writes
it at each corner's RC, and lists the hold endpoints in one session for
each corner (slow, typical, fast) and mode (func, shift, mbist), each
reading that mode's SDC on the extraction. On the nineteenth run's routed
layout the lists' worst figures were sign-off's: -0.166 ns slow, -0.197 ns
typical, -0.232 ns fast.

The ECO on a copy of the nineteenth run's routed database (commit
8f2f25b's scripts): 229 hold cells, 52 drivers sized and 13 partition
outputs buffered, 294 cells in all; hold on the final extraction at the
flow's corners +0.087 ns and no slew within 5% of the limit. The wire check
failed on 345 of 13,723 other nets rerouted (2.5%, over its 1%): 248 of them
within 30 um of a changed cell, none farther than 191 um. The router's
repair of the neighbours grows with the number of changed cells in full
fences; the top's limit is 3% since that commit, the channel's stays 1%.

A first version lifted the placement blockages for the ECO's legalization,
so that the partition outputs' buffers could stand in the free rows at the
pins; the placement check then failed on the 94 cells that stood there once
the blockages were drawn again (``DPL-0004``), and fill would have filled
those rows. The ECO's cells stay inside the fences.
