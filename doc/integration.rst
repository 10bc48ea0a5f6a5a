Integration notes
=================

``ramus_sfc`` is delivered as one hard block. Its outline is an L of width
``W`` = 4,569.12 um and height ``H`` = 2,284.56 um, whose southeast corner
(``W/3`` by ``H/2``, 1,523.04 um by 1,142.28 um) is left to the servo
demodulator. The inner corner of that notch is at (3,046.08, 1,142.28) um
from the block's lower left corner. The outline is set by three channel
widths, as derived in the specification, section Floorplan, and is frozen
with the RTL. The block routes its signals and its own supply grid on Metal1
to TopMetal1, so the chip has TopMetal2 over it.

Both levels passed sign-off on the layouts that the flow of commit
b8f1ece builds, the top with the routed ECO in five rounds. The flow at the
README's commit adds antenna diodes at the partitions' edges and behind
the top's input ports, and its top layout is not yet signed off (the
README, Status). The top's figures
below are constraints, positions set by the floorplan script, or figures
of the b8f1ece layout or of earlier runs, and each is named as such. Known
limitations lists what is still open.

Pins
----

Clocks, resets and write events enter on the north edge above the top
logic. Servo samples enter on the west edge at the west end of the spine.
Corrected samples leave on the north edge of the notch, next to the
demodulator. The register interface and the test pins are on the south edge
under the plain channel between the two south partitions. The function of
every port is in the interface chapter, section Top-level ports.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Dir
     - Bits
     - Timed against
   * - north
     - ``clk``, ``aclk``
     - in
     - 1, 1
     - (clocks)
   * - north
     - ``rst_n``, ``aresetn``
     - in
     - 1, 1
     - no clock (see Resets)
   * - north
     - ``evt_valid``, ``evt_polarity``, ``evt_phase``
     - in
     - 32, 32, 192
     - ``clk``
   * - west
     - ``adc_strobe``, ``adc_sample``
     - in
     - 1, 40
     - ``clk``
   * - notch
     - ``corr_valid``, ``corr_sample``
     - out
     - 4, 48
     - ``clk``
   * - south
     - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_wdata``,
       ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_bready``,
       ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 73
     - ``aclk``
   * - south
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bresp``,
       ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rdata``,
       ``s_axi_rresp``, ``s_axi_rvalid``
     - out
     - 41
     - ``aclk``
   * - south
     - ``test_mode``, ``scan_en``, ``mbist_mode``
     - in
     - 1, 1, 1
     - static in each mode
   * - south
     - ``scan_in``
     - in
     - 16
     - ``clk``
   * - south
     - ``scan_out``, ``mbist_done``, ``mbist_fail``
     - out
     - 16, 1, 1
     - ``clk``

The block has 504 signal pins and the two supplies. Address bits
``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` are not read, since the
registers are word aligned.

Port budgets
~~~~~~~~~~~~

Every budget is an external delay against the clock at the block's
registers, not against the clock pin. The mode constraints
(``constraints/ramus_sfc_func.sdc``, ``ramus_sfc_mbist.sdc`` and
``ramus_sfc_shift.sdc``) set each input and output delay from the mean clock
arrival of the registers of that clock. The on-chip share below is the
period less the external delay. It holds the port's wiring and buffers inside
the block, the setup or clock-to-output of the register at the port, and the
setup uncertainty of 0.26 ns that every path carries.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Modes
     - External delay, max (ns)
     - External delay, min (ns)
     - On-chip share (ns)
   * - ``evt_*`` in
     - ``clk``, 8.695 ns
     - func, mbist
     - 4.3
     - 0.0
     - 4.395
   * - ``adc_*`` in
     - ``clk``, 8.695 ns
     - func, mbist
     - 3.1
     - 0.0
     - 5.595
   * - ``corr_*`` out
     - ``clk``, 8.695 ns
     - func, mbist
     - 3.1
     - 0.0
     - 5.595
   * - ``s_axi_*`` in and out
     - ``aclk``, 17.39 ns
     - func, mbist
     - 7.8
     - 0.0
     - 9.59
   * - ``scan_in`` in
     - ``clk``, 8.695 ns
     - func, mbist
     - 4.3
     - 0.0
     - 4.395
   * - ``scan_out``, ``mbist_done``, ``mbist_fail`` out
     - ``clk``, 8.695 ns
     - func, mbist
     - 4.3
     - 0.0
     - 4.395
   * - ``evt_*``, ``adc_*``, ``s_axi_*``, ``scan_in`` in, every output
     - ``clk``, 40 ns
     - shift
     - 10.0
     - 0.0
     - 30.0

A minimum of 0.0 ns means that an input must not change before the clock
edge has reached the block's registers, and that an output holds until that
edge. The chip's registers on these ports must therefore be clocked at the
block's register arrival (see Clock arrival) for the budgets to apply as
written. Note that the register interface is timed against ``aclk`` in func
and mbist but against the shift clock on ``clk`` in shift.

``rst_n`` and ``aresetn`` have no input delay. Their paths from the pin are
bounded instead, at half the ``clk`` period (4.3475 ns) in func and mbist and
at half the shift period (20 ns) in shift, with clock latency ignored and
hold not checked. ``test_mode``, ``scan_en`` and ``mbist_mode`` are held
constant by case analysis in each mode and have no budget.

The constraints drive every input with an ``sg13g2_buf_2`` and load every
output with 20 fF, under a transition limit of 1.0 ns and a fanout limit of 8.
A weaker driver or a heavier load at the chip takes its extra delay out of
the external budget.

The mode constraints take the register arrival from ``at_mean_arrival``, a
procedure of the sign-off environment. The hand-off carries each mode's SDC
as written by the tool from the final layout (``ramus_sfc_func.sdc``,
``_shift.sdc``, ``_mbist.sdc``), in which each budget is resolved to the
clock pin of a register at the mean arrival, so a chip flow needs no
procedure of its own.

Pin positions
~~~~~~~~~~~~~

Pins are placed by ``flow/ramus_sfc/floorplan.tcl`` (``place_pin_row``).
Each pin is 0.2 um wide and 1.0 um deep and is centred on the outline edge.
Within a row the ports are in dictionary order of their bit names, and
neighbours alternate between two layers, so that each layer keeps a free
track between its pins. The site is 0.48 um. Positions are the pin centres
in um from the block's lower left corner, along the edge.

.. list-table::
   :header-rows: 1

   * - Ports, in order
     - Edge
     - Layers
     - First to last
     - Pitch
   * - ``aclk``, ``aresetn``, ``clk``, ``rst_n``
     - north
     - Metal2, Metal4
     - x 2,284.80 to 2,286.24
     - 0.48
   * - ``evt_phase[0]`` to ``evt_phase[127]``
     - north
     - Metal2, Metal4
     - x 2,221.44 to 2,282.40
     - one site (below)
   * - ``evt_phase[128]`` to ``evt_phase[191]``, ``evt_polarity[0]`` to
       ``[31]``, ``evt_valid[0]`` to ``[31]``
     - north
     - Metal2, Metal4
     - x 2,288.64 to 2,349.60
     - one site (below)
   * - ``adc_sample[0]`` to ``adc_sample[39]``, ``adc_strobe``
     - west
     - Metal3, Metal5
     - y 1,152.90 to 1,169.70
     - 0.42
   * - ``corr_sample[0]`` to ``corr_sample[47]``, ``corr_valid[0]`` to
       ``[3]``
     - notch, north edge
     - Metal2, Metal4
     - x 3,056.08 to 3,080.56
     - 0.48
   * - ``mbist_*``, ``s_axi_*``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``test_mode``
     - south
     - Metal2, Metal4
     - x 1,487.04 to 1,559.04
     - 0.48

The clock and reset pins start at the middle of the width (``W/2`` on the
site grid) on the north edge. The event pins form two rows of 128, one west
and one east of them, each 2.40 um clear of the nearest clock or reset pin at
a one-site pitch. Their pitch is the width of the NC column fence divided by
272, rounded down to whole sites, so it is one site while the column is
narrower than 261.12 um. The specification, section Floorplan, puts
141,734 um2 of the top's logic in NC, which at 58% fills about 244,000 um2
of fence. Over the column's height of about 1,010 um, from the spine band to
the core top below the buses, that is about 240 um, so the pitch is one site
and the table holds. The column is sized again at each floorplan from the
synthesized cell area, and the LEF gives the pins as placed.

The sample pins start at y 1,152.90 um, the bottom of the spine band (``H/2``
rounded up to whole rows above the 7.56 um core margin), and run north.

The south row is centred on the middle of the plain channel between SW and
SC (x 1,523.28 um). In order from the west it holds ``mbist_done``,
``mbist_fail``, ``mbist_mode``, the AXI ports by name (``s_axi_araddr``
first, ``s_axi_wvalid`` last), ``scan_en``, ``scan_in[0]`` to ``[15]``,
``scan_out[0]`` to ``[15]`` and ``test_mode``. The LEF gives every pin.

Notch
~~~~~

The notch is the southeast cell of the L, from x 3,046.08 um to ``W`` and from
the south edge to y 1,142.28 um. The corrected samples leave on the notch's
north edge (y 1,142.28 um), facing south into the demodulator's area,
starting 10 um east of the inner corner. The output registers of the four
channels sit in the spine at this corner (the specification, section
Floorplan), so the demodulator's input registers belong next to these pins.
The notch's west edge carries no pins.

.. list-table::
   :header-rows: 1

   * - Pins
     - x (um)
     - Layers
   * - ``corr_sample[0]`` to ``corr_sample[47]``
     - 3,056.08 to 3,078.64
     - even bits Metal2, odd bits Metal4
   * - ``corr_valid[0]`` to ``corr_valid[3]``
     - 3,079.12 to 3,080.56
     - bits 0 and 2 Metal2, 1 and 3 Metal4

Channel ``c`` is ``corr_valid[c]`` with ``corr_sample[12c+11:12c]``. A
corrected sample is valid for one cycle, 17 ``clk`` cycles after its
``adc_strobe`` (the README's targets table, bench ``full_load``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Modes
   * - core
     - ``clk``
     - 8.695 ns (115 MHz)
     - func, mbist
   * - AXI
     - ``aclk``
     - 17.39 ns (57.5 MHz)
     - func, mbist
   * - shift
     - ``clk`` and ``aclk``, driven together
     - 40 ns (25 MHz)
     - shift

``clk`` and ``aclk`` must come from one source, with ``aclk`` divided by two
and each of its rising edges coincident with every other rising edge of
``clk``. The constraints define both with the default waveform, so both have
a 50% duty cycle. The block uses rising edges only, apart from the lockup
latches on four scan links, which are open while ``clk`` is low.

The register requests and their responses cross between ``aclk`` and ``clk``
without synchronizers, as level handshakes that each side holds until the
other answers (the specification, section Clocks and resets). The
constraints time these crossings as synchronous paths, and they define both
clocks at their pins with rising edges at time zero and no latency or skew
between them. They therefore assume that every ``aclk`` edge reaches the
``aclk`` pin at the same time as the matching ``clk`` edge reaches the ``clk``
pin. The margin that the constraints add to a crossing path is that of
every path, a clock uncertainty of 0.26 ns for setup and 0.05 ns for hold
and derates of 5% early and late, and none of it is set aside for skew
between the pins.

The project gives no tolerance for that skew. Any skew that the chip leaves
between the two pins comes straight off the setup or hold slack of the
crossing paths, and the top has no signed-off slack for them. The Liberty
views cannot show the effect, because the crossing paths lie inside the
block. It can be checked in a chip-level run on the hand-off netlists and
SPEF with the chip's own arrivals at the two pins.

Clock arrival
~~~~~~~~~~~~~

Inside the block a chain of buffers at ``aclk``'s root brings ``aclk``'s
registers to the mean arrival of ``clk``'s. On the closure runs' trees they
agree within 0.05 ns at the slow, typical and fast corners. The top's
registers are built to the specification's clock tree plan, at the mean
arrival of the partitions' inner registers. The figures below are from the
closure record of this pass (Closure, second steps, section Top: what
changed, and what each run showed), at placement parasitics. They are not
figures of a routed layout. The routed arrivals are in the Liberty views'
arcs.

.. list-table::
   :header-rows: 1

   * - Registers, mean arrival from the pin (ns)
     - slow
     - typical
     - fast
   * - partitions' inner registers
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
   * - tracker (event input registers)
     - 4.591
     - 3.129
     - 2.295
   * - ``aclk``'s registers
     - 4.548
     - 3.040
     - 2.208

Sign-off holds the port registers of each clock within 0.5 ns of their
mean arrival. The fortieth closure run's top with the routed ECO in five
rounds meets it: 0.425 ns at the worst, at the slow corner (sign-off's
port skew figure, recorded at commit 2151d23; the twenty-seventh run's
layout read 0.402 ns, the
nineteenth run read 0.442 ns for ``clk``, the fifteenth run's missed it by
0.105 ns).

Resets
------

``rst_n`` resets the core and ``aresetn`` the AXI slave. Both are active low
and asynchronous to the clocks at the pins. Each passes a two-stage
synchronizer in its own domain that samples the reset as data, so assertion
and release both take effect on clock edges, and the clock must run while
the reset is low. ``rst_n`` passes two more flip-flops after its
synchronizer, and the AXI slave drops its ready signals from the
synchronizer's output, so that no request is accepted once the core reset is
in effect. The lengths and edges below are those of the specification,
section Clocks and resets, and the interface chapter, section Top-level
ports.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - In effect
     - Released
     - Clears
   * - ``rst_n``
     - 4 ``clk`` cycles
     - just after edge ``E + 3``
     - just after edge ``F + 3``, first event or strobe captured at
       ``F + 4``
     - writer state, registers (``CFG`` to disabled), channel pipelines and
       pending updates, march state
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - just after edge ``G + 1``
     - just after edge ``H + 1``
     - AXI slave

``E`` and ``F`` are the first ``clk`` edges that sample ``rst_n`` low and high
again, and ``G`` and ``H`` the same for ``aresetn`` on ``aclk``. The core reset
keeps the table contents and the AXI slave's state. An AXI transfer accepted
before a core reset completes with SLVERR. The channels' clock gates stay
open while the core reset is held, so the channels see clock edges through
it. Either reset may be applied alone or both together (the verification
chapter, testbench run ``resets``).

The synchronizers' first stages absorb the asynchronous timing, and the
constraints only bound the on-chip path from each pin to them at 4.3475 ns.
In ``test_mode`` the synchronizers are bypassed and both resets reach every
register directly, bounded at 20 ns. They must then stay steady through each
shift.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - Clocks
   * - func
     - 0
     - 0
     - 0
     - ``clk`` 8.695 ns, ``aclk`` 17.39 ns
   * - shift
     - 1
     - 1
     - 0
     - ``clk`` and ``aclk`` 40 ns, driven together
   * - mbist
     - 0
     - 0
     - 1
     - ``clk`` 8.695 ns, ``aclk`` 17.39 ns

``test_mode``, ``scan_en`` and ``mbist_mode`` are static. In functional use
they must be held low. ``scan_en`` changes only between shift and capture,
and ``test_mode`` and ``mbist_mode`` only before and after a test.

Scan
~~~~

Both levels are full scan, and every flip-flop of the block is on one of the
16 chains from ``scan_in[i]`` to ``scan_out[i]``. ``test_mode`` holds every
clock gate open through its test pin and bypasses the reset synchronizers.
Chain ``4c + j`` is a segment of 145 or 146 of the top's own flip-flops
followed by chain ``j`` of channel ``c`` (943 or 944). The chains are 1,088 to
1,090 flip-flops long in the second-pass layouts (the test chapter, section
Scan chains), so a load or unload takes 1,090 shift cycles, 43.6 us at 40 ns.

During shift ``clk`` and ``aclk`` are driven together at 25 MHz, with
``test_mode`` and ``scan_en`` high. For capture ``scan_en`` is low and
``test_mode`` stays high, and ``clk`` and ``aclk`` are pulsed together once.
A pattern may assert a reset between load and unload, and the tester must
release it before the unload (the test chapter, section Capture model).

The stuck-at coverage of the capture model is 98.26% for the top and 97.36%
for the channel on the final netlists (the test chapter, section
Results). The top's 577 patterns treat the channels as black boxes and the
channel's 2,020 patterns are for its own ports, so there is no pattern set
for the whole block yet. The banks are tested by the memory BIST, not by
scan.

Memory BIST
~~~~~~~~~~~

The march runs once when ``mbist_mode`` is high as the core reset is
released, or when software writes 1 to ``MBIST[0]`` (offset 0x000C). A
register start is accepted only while every channel is disabled in effect,
drained and not in a table access, and no march runs. Otherwise the write
ends with SLVERR and no march starts. The march runs at the functional
clocks, under the same port budgets as func.

The controller runs March C- twice over every bank of every channel in
parallel, first on a solid background and then on a checkerboard. While the
march is pending or running every channel is disabled in effect,
``corr_valid`` stays low and table accesses end with SLVERR.

.. list-table::
   :header-rows: 1

   * - Result
     - Meaning
   * - ``mbist_done``
     - The last march has finished. Rises at the end of the march.
   * - ``mbist_fail``
     - Raised with ``mbist_done`` unless every channel reported done with no
       miscompare.
   * - ``STATUS`` (0x0008)
     - [0] march running, [1] march done, [2] march failed, [7:4] channel
       ``c`` passed the last march; [7:4] are cleared when a march starts.
   * - ``STATE`` of channel ``c`` (0x0104 + 0x10 c)
     - [16] reported done in the last march, [19:17] or [20:17] lane ``l``
       miscompared; cleared when a march starts.

Both outputs stay until the next march or core reset. The march takes
10,273 ``clk`` cycles (89.3 us) in the testbench, as recorded with the
channel's sign-off figures at commit 16797e2 (``bench_mbist_cycles``).

Supply
------

The block takes ``VDD`` and ``VSS`` from the chip grid on TopMetal2 through
five taps a rail on the north edge, at ``W/10``, ``3W/10``, ``W/2``,
``7W/10`` and ``9W/10``. Each tap is a 20 um wide pin on TopMetal1 over the
full height of its rail's bus, with its edges rounded outward to the 5 nm
grid. The chip drops its TopVia2 arrays on them. The block's own grid stops
at TopMetal1. The buses run along the whole north edge with ``VDD`` outside,
and they feed TopMetal1 straps that run north to south over the whole L.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bus (y, um)
     - Tap centres (x, um)
   * - ``VDD`` (outer)
     - 2,247.56 to 2,282.56
     - 456.912, 1,370.736, 2,284.56, 3,198.384, 4,112.208
   * - ``VSS`` (inner)
     - 2,208.56 to 2,243.56
     - 456.912, 1,370.736, 2,284.56, 3,198.384, 4,112.208

The bus extents follow from the settings in ``flow/ramus_sfc/setup.tcl``,
which make the buses 35 um tall, 2 um from the north edge and 4 um apart.
Each bus is drawn as two 16.5 um bars with a 2 um gap, and the flow
puts each tap on the northern bar only (``VDD`` taps y
2,266.06 to 2,282.56, ``VSS`` taps y 2,227.06 to 2,243.56), whose centres
(y 2,274.31 and 2,235.31 um) are the source points of the top's sign-off
configuration. The second pass's layout had 12 um buses (``VDD`` y 2,270.56
to 2,282.56, ``VSS`` y 2,254.56 to 2,266.56), and its ``VSS`` taps lie inside
the current ``VDD`` bus, so the chip's via arrays must be drawn to the LEF
actually delivered.

The static IR-drop limit is 2% at 1.25 times full-load power, which is 1.6%
at full-load power, shared as 1.1% for the top's grid and 0.5% inside a
channel (the specification, section Power grid). Sign-off measures the drop
from the five taps of each rail. The limit takes no share for the chip's own
grid up to the taps, and the project has no figure for that share.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Drop in the top, ``VDD``
     - 1.054% (12.65 mV), limit 1.1%
     - the README's targets table, the top's sign-off on the layout of commit b8f1ece
   * - Drop in the top, ``VSS``
     - 1.010% (12.13 mV), limit 1.1%
     - the README's targets table, the top's sign-off on the layout of commit b8f1ece
   * - Drop inside a channel, ``VDD`` and ``VSS``
     - 0.065% (0.78 mV) and 0.061% (0.73 mV), limit 0.5%
     - channel sign-off in the run of commit b8f1ece
   * - Full-load power
     - 391.68 mW by sign-off's count
     - the README's targets table, the top's sign-off on the layout of commit b8f1ece

The drop from a tap to the worst cell inside a channel is the top's drop at
that channel's supply pins plus the channel's own drop. ``make ir-budget``
adds the two from the sign-off runs' voltage files, rail by rail, and scales
the sum by 1.25, since a static drop is proportional to the current at a
fixed supply. The run of commit b8f1ece gave:

.. list-table::
   :header-rows: 1

   * - Rail
     - Top, at the channel's pins
     - Channel, own
     - Sum at full load
     - At 1.25 times full load
     - Limit
   * - ``VDD``
     - 1.054% (``u_channel1``)
     - 0.065%
     - 1.119%
     - 1.398%
     - 2%
   * - ``VSS``
     - 1.010% (``u_channel2``)
     - 0.061%
     - 1.072%
     - 1.339%
     - 2%

The channel's worst cell and the channel whose pins see the top's worst drop
are taken together, so the sums are upper bounds. ``make ir-map`` draws each
rail's drop over each level's die from the final DEF
(``runs/ir_ramus_sfc_VDD.png`` and the other three maps in ``runs/``).

The top's figures are from a 50.5 um VDD bus and a 29.5 um VSS bus,
straps 28 um wide over the partitions and jumpers as wide, and sit at
``u_channel1`` and ``u_channel2``; the sixteenth run's 45 um and 35 um buses
read 1.1024% on VDD; the
fifteenth run's 35 um buses and narrower straps read 1.488% and 1.195%, and
the second pass's 12 um buses 1.784% and 1.676%, most of it the spreading
along the buses from the five taps (the run records of the second pass and
of the fifth closure steps). At the typical corner's 1.2 V the full-load current is about
0.32 A.

Views
-----

``make handoff`` writes the views of each level to ``build/handoff/``
(``ramus_sfc/`` and ``sfc_channel/``). The top's LEF and Liberty are written
from its routed layout by ``flow/lib/abstract.tcl``, one corner a session.
Both levels' Liberty views are written without the SDC's driving cells
(the ports are driven ideally), so that the chip's own drivers are not
counted twice; views written with them held the clock port's
``sg13g2_buf_2`` in every clock-to-output arc, 0.10 ns at the fast corner.
The channel's views are the ones that the top was built and signed off
with.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Used by the chip team for
   * - ``ramus_sfc.lef``
     - Abstract: outline, signal pins, supply taps, obstructions
     - floorplanning, pin access, chip routing and grid
   * - ``ramus_sfc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing model of the routed block at each corner, from the func
       constraints, with arcs from the clock pins
     - chip-level timing in func and mbist
   * - ``ramus_sfc.gds``
     - Full layout, standard cells, banks and the four channels merged
     - chip GDS merge, DRC and LVS
   * - ``ramus_sfc.v``, ``sfc_channel.v``
     - Routed netlists of the top and the channel
     - chip LVS, gate-level simulation, flat timing
   * - ``ramus_sfc_slow.spef``, ``_typ.spef``, ``_fast.spef`` and the same
       for ``sfc_channel``
     - Extracted parasitics of each level at each corner's RC
     - flat timing with the netlists, including the ``clk`` to ``aclk``
       skew check
   * - ``ramus_sfc_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - Each mode's constraints as read on the final layout and written by
       the tool, with the budgets as numbers
     - the block's constraints in a chip flow
   * - ``sfc_channel.lef``, ``sfc_channel_*.lib``, ``sfc_channel_*.sdc``
     - The channel's views and constraints
     - flat timing and rebuilding the top, otherwise not needed

The Liberty views carry the func constraints only. Shift and mbist have the
same or looser budgets (see Port budgets) but other case values on the test
pins, which a chip run sets itself.

The top's LEF obstructs only the L, on every layer up to TopMetal1, and
leaves the supply taps open, so the notch is free for the demodulator and
TopMetal2 is free over the whole block for the chip's grid
(``scripts/check_handoff.py`` checks both). The second pass's LEF, written
before this, covered the whole bounding box up to TopMetal2.

Known limitations
-----------------

These are the items of the README's Open and Known weaknesses lists that
concern a chip team.

- The block's own input pins have an edge diode beside each gate behind
  them, on through the hold repair's delay cells up to the port buffer
  (``flow/lib/diodes.tcl``). At the north end of NC the column's rows are
  full, and those diodes stand in an apron of free rows beside the column:
  on the last global route of the clean clone of commit 61ba618, 1,061
  edge diodes at a median of 26 um from their nearest gate, all but four
  within 136 um and those four 223 to 348 um away. The chip's wires to the event pins
  count against those gates with the diode counted only in the part of a
  net built up to each layer. Read so on the block's final GDS of commit
  61ba618, two gates at the column's north-west corner reach 200.1 (the
  rule is 200; ``runs/closure_fourteenth_steps.rst``), and the same GDS
  has 5 gate shapes over 220 elsewhere (``runs/antenna_strict.rst``). The
  channels' inputs
  have their diodes inside the channel, and the top's gates behind the
  channels' outputs have theirs in the band.
- The top's signed-off layout rests on its routed ECO: five rounds, the
  first with 249 cells and 1.6% of the other nets rerouted (the check's
  limit is 3%). The top clock gate's net stayed within the ECO's margins
  on this layout, so no chain was put beside it.
- The tracker's event registers are clocked about 0.67 ns after the
  registers' mean at the slow corner; the event inputs' hold at the fast
  corner is met by delay cells that the routed ECO puts at the registers.
- Flat timing of the whole block reads each mode's port budgets from the
  hand-off SDC, as the top's sign-off counts them: on the signed-off layout
  (run of commit b8f1ece) it meets setup and hold in every mode at the
  slow, typical and fast corners (hold +0.014 ns at worst, +0.020 ns on the
  paths across a partition's boundary).
- The top's hold rests on delay cells: 1,148 from the flow's hold repairs
  and 186 put by the routed ECO's five rounds at the inputs and register
  paths whose capture registers the tree clocks late.
- The stuck-at coverage counts the chain test as detecting the shift path,
  and its patterns have not been simulated on the gate-level netlists.
