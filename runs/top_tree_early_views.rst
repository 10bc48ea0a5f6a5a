Top clock tree on the placed channel's views
============================================

The first clock tree of ``ramus_sfc`` was built on the channel views
written from the placed channel (``4_place``), before the channel was
routed. The run was stopped during timing repair, and the top's tree now
waits for the routed channel's views.

The tree builder balanced every register of the top to the partitions'
``clk`` pins plus the insertion delay that the channel's view states. The
placed channel has no clock tree, so its view carried the delay of one
unbuffered clock net with every flip-flop on it:

.. code-block:: text

   timing_type : max_clock_tree_path;
   cell_rise(scalar) { values("11.87643"); }

The top's registers then sat behind chains of more than a hundred delay
buffers:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock clk
     3.110         network latency u_channel0/clk
            15.580 network latency ch_bc_age[74]$_DFF_P_/CLK
   [INFO RSZ-0094] Found 2010 endpoints with setup violations.

The views for the top are therefore written from the routed channel
(``6_final``) only, so that the stated insertion delay is that of the real
tree. CI keeps early views from the placed channel for sign-off's early run
of the top, which reads no clock tree.

.. list-table::
   :header-rows: 1

   * - Views
     - Channel insertion delay in the view
     - Top register latency
     - Setup misses before repair
   * - placed channel
     - 11.88 ns (unbuffered net)
     - 15.58 ns
     - 2,010 endpoints, WNS -9.27 ns
   * - routed channel
     - see the top's first pass
     - see the top's first pass
     - see the top's first pass
