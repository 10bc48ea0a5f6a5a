Specification
=============

ramus-sfc cancels write feedthrough in the four servo channels of a 32-track
tape drive. Each write-current transition couples into all four servo
readers. For every writer, each channel keeps a learned response as a table
of levels and slopes by age. It builds a replica of the coupled signal from
the writers' recent transitions, subtracts the replica from the servo sample,
and adapts the table by least mean squares on the corrected sample.

The block is built in IHP SG13G2 at 115 MHz. The top level ``ramus_sfc``
holds the writer tracker, sample input, register interface, memory BIST
controller and root clock gates, and four copies of the hardened partition
``sfc_channel``, one per servo channel. Ports and registers are listed in the
interface chapter.

Operation
---------

A sample period starts with ``adc_strobe``, which flags all four servo
samples together. Strobes are at least 8 cycles apart (14.375 MS/s at most).
A strobe that comes less than 8 cycles after the last accepted strobe is
ignored and sets ``ERROR[0]``.

Writer state
~~~~~~~~~~~~

For each writer the tracker keeps the state that the next snapshot will
show: expired, or an age of 0 to 63 with the phase and polarity of the
writer's last transition. After a core reset every writer is expired.

An event (``evt_valid[i]`` high) sets writer ``i`` to age 0 with the event's
phase and polarity. Of several events of one writer in one sample period the
last one is kept. At an accepted strobe the tracker takes the snapshot and
then advances every writer that had no event in that cycle: age ``g`` becomes
``g + 1``, and age 63 becomes expired.

An event presented in the cycle of ``adc_strobe`` belongs to the period that
the strobe starts. It is not in that strobe's snapshot. It shows age 0 at the
next strobe and age 1 at the one after. The phase of an event counts from the
start of its own period, so an event in the strobe's cycle has a phase
measured from that strobe.

Broadcast
~~~~~~~~~

The snapshot is broadcast to all channels over 8 cycles, one slot a cycle.
Slot ``k`` (0 to 7) carries the four writers ``8j + k`` for positions
``j`` = 0 to 3. With slot 0 go the channel's servo sample, the channel's
configuration in effect, and for each position ``j`` a flag that some writer
``8j + k`` is unexpired in any slot of the snapshot.

Lanes
~~~~~

A channel has ``LANES`` lanes, 4 or 3. With ``LANES`` = 4, lane ``l`` takes
position ``l`` of every slot. With ``LANES`` = 3 the channel drops one writer
of each slot and gives the other three to lanes 0, 1 and 2 in position
order. The field ``a`` (``CFG[11:8]``) selects the dropped writer: slot ``k``
drops position 0 (writer ``k``) when ``k < a`` and position 3 (writer
``24 + k``) otherwise. Values of ``a`` from 8 to 15 act as 8. A dropped
writer is neither looked up nor adapted. Changing ``a`` moves writers
between lanes, so software reloads the tables after it.

Each lane owns one bank of 512 words. Word ``{k, g}`` (9 bits, slot ``k`` in
the upper 3 bits, age ``g`` in the lower 6) holds the response of the lane's
writer of slot ``k`` at age ``g`` as ``{level[15:0], slope[15:0]}``.

Number formats
~~~~~~~~~~~~~~

All values are two's complement unless stated. ``>>>`` is an arithmetic
shift right (rounding toward minus infinity), ``sat_n`` clamps to the range
of an ``n``-bit signed number.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Unit
   * - servo sample ``x``
     - 10
     - 1 LSB of the ADC
   * - phase ``p``
     - 6, unsigned
     - 1/64 of a sample period
   * - level ``L``, slope ``S``
     - 16
     - 1/256 LSB
   * - lane term ``t``
     - 23
     - 1/16384 LSB
   * - replica ``R``
     - 28
     - 1/16384 LSB
   * - corrected sample ``y``
     - 12
     - 1 LSB
   * - step-scaled residual ``r``
     - 20
     - 1/256 LSB
   * - step shift ``mu``
     - 4, unsigned
     -

For a looked-up writer with word ``{L, S}``, phase ``p`` and polarity
``s``::

    u = (L << 6) + p * S
    t = s ? -u : u

An expired or dropped writer gives ``t = 0`` and its bank is not read. The
replica of a sample is the sum of ``t`` over every lane and slot, and the
corrected sample is::

    y = sat_12(x - ((R + 8192) >>> 14))

Update
~~~~~~

When the channel is enabled and not frozen for a sample, the corrected
sample ``y`` of that sample is the residual for the update of every word that
the sample looked up::

    r  = (y << 8) >>> mu
    dL = s ? -r : r
    dS = s ? -((r * p) >>> 6) : ((r * p) >>> 6)
    L' = sat_16(L + dL)
    S' = sat_16(S + dS)

Every intermediate value is exact, so ``dL`` needs 21 bits, and only
``sat_16`` limits the result. Here ``p`` and ``s`` are the writer's phase
and polarity in that sample, and
``{L, S}`` is the word as it stands in the table when the update is written.
The update therefore includes every earlier write to the word, updates and
table writes alike.

Table hazard
~~~~~~~~~~~~

Port B of each bank serves lookups and port A serves updates and table
access. A lookup of slot ``k`` is read at the edge that ends cycle ``4 + k``
of its sample, and its update is written at the edge that ends cycle
``19 + k``, so the write offset ``W`` is 15 cycles. With strobes 8 cycles
apart, the update of sample ``n`` lands after sample ``n + 1`` has read slot
``k`` and before sample ``n + 2`` does. The replica of sample ``n`` then uses
the updates of samples up to ``n - 2``. With strobes further apart, a sample
sees every update written at or before its read edge.

The rule for every read and write of the table is:

- A read sees every port A write whose edge is at or before the read's edge.
- An update writes ``sat(current word + delta)``, where the current word
  includes every port A write before the update's edge.

The bank has no collision handling, and its model returns the old word when
a read meets a write. A lane therefore keeps each word that it read, from
the capture register until its update (13 words a lane, one a cycle), and
applies every port A write to any held copy of the same address. It compares
each port A write with the port B read issued on the same edge and with the
word captured on that edge, and substitutes the write data in logic.

Writer selection, enable and freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel is enabled (``CFG[0]``) or disabled. An enabled channel is frozen
(``CFG[1]``) or adapting. A disabled channel reads and writes no table word
and sends no corrected sample. A frozen channel reads and sends samples but
writes no update. A channel is drained when the last accepted strobe is at
least 32 cycles old, or no strobe has come since the core reset. Every
accepted strobe counts for every channel, enabled or not.

A ``CFG`` write takes effect at the next accepted strobe, whose sample is the
first to use it, or as soon as the channel is drained, whichever comes
first. While the channel is drained it takes effect at once. While a table
access of the channel is in progress, or a march is pending or running, it
waits. During a march every channel is disabled in effect. Enable, freeze
and ``mu`` apply per sample: a sample's updates are written under its own
configuration, also after a later strobe has disabled or frozen the channel
or changed ``mu``.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Each row gives the cycle in which a register's output is valid.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Register
   * - 1
     - top
     - sample, strobe and event input registers (not gated)
   * - 2
     - top
     - snapshot and broadcast slot 0
   * - 3
     - top
     - distribution register of the channel
   * - 4
     - channel
     - input register, drives the port B address
   * - 5
     - channel
     - bank output
   * - 6
     - channel
     - capture register at the bank pins
   * - 7
     - channel
     - lane term
   * - 8
     - channel
     - replica after slot 0
   * - 15
     - channel
     - replica after slot 7
   * - 16
     - channel
     - output register, corrected sample ``y``
   * - 17
     - top
     - output register at the notch, ``corr_valid`` high at the port
   * - 17
     - channel
     - step-scaled residual ``r``
   * - 18 + k
     - channel
     - deltas of slot ``k``
   * - 19 + k
     - channel
     - port A write of slot ``k``, written at the end of the cycle

Slot ``k`` runs ``k`` cycles behind slot 0. The latency from ``adc_strobe``
to ``corr_valid`` at the ports is 17 cycles for every channel, against the
limit of 20. The last update of a sample is written at the end of cycle 26,
which is inside the 32 cycles after which a channel counts as drained.

The running replica is a one-cycle loop: the register of cycle ``8 + k``
loads the sum of the four lane terms of slot ``k`` plus, for ``k > 0``, its
own value. The bank's clock-to-output is 6.6 to 6.9 ns at the slow corner,
so the capture register is loaded from the bank pins through nothing but
the substitution multiplexer
and its clock must not arrive before the bank's.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Use
   * - ``clk``
     - ``clk``
     - 8.695 ns
     - core, and the shift clock in scan shift
   * - ``aclk``
     - ``aclk``
     - 17.39 ns
     - AXI4-Lite slave; rising edges aligned with every other ``clk`` edge
   * - shift
     - ``clk`` and ``aclk``
     - 40 ns
     - scan shift, both ports driven together

``clk`` and ``aclk`` are synchronous. Requests from the AXI slave to the
registers and their responses cross between them without synchronizers, as
level handshakes that each side holds until the other answers, so both
clock trees must be balanced at the crossing registers.

Each domain has its own reset. Both are active low and are synchronized in
their own domain on both edges, so that every register, bank enable and
crossing request changes on a clock edge. ``aresetn`` passes a two-stage
synchronizer. ``rst_n`` passes a two-stage synchronizer and two more
flip-flops, and the AXI slave drops its ready signals from the
synchronizer's output, so that no request is accepted once the core reset
is in effect, whichever ``aclk`` phase it starts in. In ``test_mode`` the
synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 4 ``clk`` cycles
     - writer state, broadcast, registers (``CFG`` back to disabled),
       every channel pipeline and its pending updates, march state
     - table contents, AXI slave state
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - AXI slave and its half of the handshake
     - registers, channels, tables

Let edge ``E`` be the first ``clk`` edge that samples ``rst_n`` low. The
core reset is in effect from just after edge ``E + 3``. Updates and table
writes at edges up to ``E + 3`` are written whole, and later ones are not
written, so no table word is ever partly written or written at a wrong
address. Let edge ``F`` be the first edge that samples ``rst_n`` high again.
The core reset ends just after edge ``F + 3``, and edge ``F + 4`` is the first
that captures an event or a strobe. Let edge ``G`` be the first ``aclk`` edge
that samples ``aresetn`` low. The AXI reset is in effect from just after
edge ``G + 1`` and, counted alike from its release, ends just after an edge
``H + 1``. A transfer that the AXI slave
accepted before a core reset completes with SLVERR. A transfer cut by the
AXI reset gets no answer; a table access that has reached its channel
completes there, and the next transfer gets its own answer (the interface
chapter, section Where requests meet). While either reset is in
effect the AXI slave accepts no request, and while the core reset is in
effect events and strobes are ignored.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Use
   * - func
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_mode`` 0
     - normal operation
   * - shift
     - ``test_mode`` 1, ``scan_en`` 1, ``mbist_mode`` 0
     - full-scan shift
   * - mbist
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_mode`` 1
     - memory BIST at the functional clocks

Memory BIST
~~~~~~~~~~~

The march runs once when ``mbist_mode`` is high after the core reset is
released, or when started by writing ``MBIST[0]``. A register start is
accepted only while every channel is disabled in effect, drained and not in
a table access, and no march is running. Otherwise the write ends with
SLVERR.

The controller drives every bank of every channel in parallel through the
banks' BIST ports. It runs March C- twice, first with a solid background of
zeros and then with a checkerboard (``0x55555555`` at even addresses,
``0xAAAAAAAA`` at odd ones)::

    up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); down (r0)

Writes go through port A and reads through both ports, and each channel
compares what both ports return with the expected word. The bank enables
(``MEN`` and ``BIST_MEN``) are low in the cycle before and the cycle after
every change of ``BIST_EN``, as the bank datasheet requires. While the march
is pending or running, ``bist_active`` opens every gate, every channel is
disabled in effect, ``corr_valid`` stays low and table accesses end with
SLVERR.

Each channel reports done when it has seen the end of the march, and a fail
bit for each lane. ``mbist_done`` rises at the end of the march.
``mbist_fail`` is raised with it unless every channel reported done with no
miscompare. Both stay until the next march or core reset.

Test
~~~~

Full scan at both levels. Each channel has 4 chains on its own scan ports.
The top has 16 chains: chain ``4c + j`` is a segment of the top's own
flip-flops followed by chain ``j`` of channel ``c``. No chain is longer than
2,000 flip-flops, and none ends on a synchronizer's first stage.

Clock gating
------------

The top has five root clock gates on ``clk``, one per channel and one for
its own logic. The input registers of events, samples and strobe, the reset
synchronizers and the AXI side are not gated.

- The top's own gate opens in any cycle in which an input register holds an
  event or a strobe, a broadcast or register access is in progress, a table
  access is open (also once the AXI reset has withdrawn its request), a
  channel is not drained, a ``CFG`` write waits to take effect, or a march
  is pending or running. Its enable is formed from the input registers
  in the same cycle, so the first event or strobe after an idle spell is
  captured at the edge that ends cycle 1.
- A channel's gate is open from each accepted strobe whose sample, or the
  sample before it, is enabled until the channel is drained, and during a
  table access of the channel or a march. It has its
  enable register beside it, which holds the gate open while the core reset
  is held, so that the channel sees clock edges through the reset.
- Inside a channel each lane and the update logic have their own gates. A
  lane's gate is open while any of its writers is unexpired in the current
  snapshot or either of the two before it, so the updates of its last
  samples are written, and during table access and a march. The update gate
  is open from the residual to the last write of an adapting sample.

In ``test_mode`` every gate is enabled through its test pin. Every cell with
a clock gate, the bank and its enables included, is idle when its gate is
closed.

Clock tree plan
~~~~~~~~~~~~~~~

The top's tree is built to the latencies below, at the slow corner. ``T`` is
the later of two arrivals: the mean arrival at the partitions' inner
registers (the arrival at a partition's ``clk`` pin plus the insertion delay
of its timing view, 2.31 ns at the slow corner for the routed channel), and
the arrival that 90% of the top's registers reach on the builder's tree.
Delay cells can only make a register later, so a target at the mean left the
registers that the builder reaches late (the event input registers at the top
of NC) up to 0.8 ns after it. Every register of the top that
exchanges data with a partition, or with another register of the top, is
clocked at ``T``, so that setup and hold across the hierarchy see little skew
and every nanosecond of insertion that launch and capture do not share (5% of
it in on-chip variation) is kept small. The flow places the root gates, builds
the tree, and then delays each subtree whose registers all arrive early, as
high in the tree as its latest register allows, with delay cells and one
buffer (``flow/lib/tree_pad.tcl``).

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Target at the slow corner
     - How
   * - Root buffer and the five root gates
     - 5 gates
     - as early as the trunk from the ``clk`` pin allows (about 0.7 ns)
     - together where NC meets the spine, on one net
   * - Enable registers of the channel gates
     - 4
     - the arrival at their gate's clock pin
     - on the gates' input net; each scan link out of them passes a lockup
       latch that opens while their clock is low
   * - Partition ``clk`` pins
     - 4
     - ``T`` minus the view's insertion delay, matched within 0.2 ns
     - one branch from each channel gate
   * - Partitions' inner registers
     - about 3,800 each
     - ``T``, about 5.0 ns
     - the partition's own tree, stated by its view
   * - Tracker (NC, below the event pins)
     - 1,152
     - ``T`` within 0.1 ns
     - below the top's gate; delay cells where early
   * - Distribution and sample registers (spine)
     - about 820
     - ``T`` within 0.1 ns
     - below the top's gate; delay cells where early
   * - Port registers of each edge
     - about 360
     - ``T``; every one within the port-skew window of their mean
     - as the registers above
   * - Configuration, status and BIST registers; reset synchronizers
     - about 210
     - ``T`` within 0.1 ns
     - as the registers above
   * - ``aclk``'s registers
     - 133
     - mean equal to the mean of ``clk``'s registers, at every corner
     - a chain of buffers at ``aclk``'s root, sized after the ``clk`` tree

Power targets
-------------

.. list-table::
   :header-rows: 1

   * - Workload
     - Definition
     - Target
   * - full_load
     - every writer transitions in every sample period, strobes every 8
       cycles, four channels adapting
     - reference
   * - read
     - no writer transitions for more than 64 samples, strobes every 8
       cycles, four channels adapting
     - block power with banks at most 35% of full_load
   * - idle
     - no events and no strobes
     - standard-cell power at most 15% of full_load's

Floorplan
---------

The outline is an L in a 2:1 bounding box of width ``W`` and height
``H = W / 2``. Its southeast corner (``W/3`` by ``H/2``) is left to the servo
demodulator. The L divides into five cells of ``W/3`` by ``H/2``.

.. list-table::
   :header-rows: 1

   * - Cell
     - Contents
     - Orientation of ``sfc_channel``
   * - NW
     - ``u_channel0``
     - R0, ports facing south
   * - NC
     - top logic: tracker below the event pins, registers, AXI, BIST, root
       clock gates
     -
   * - NE
     - ``u_channel3``
     - R0, ports facing south onto the strip above the notch
   * - SW
     - ``u_channel1``
     - MX, ports facing north
   * - SC
     - ``u_channel2``
     - MX, ports facing north

A channel is two banks wide. The upper pair of banks faces down (R0) and the
lower pair faces up (MX), so every bank's pin edge faces one central logic
band that holds the lanes and the replica. The channel's ports leave through
a corridor at least 100 um wide between the two lower banks to the middle of
its south edge. A bank is 685.49 um by 219.77 um, so the channel is at least
2 x 685.49 + 100 = 1,471 um wide plus its edge margins.

A horizontal spine between the channel rows runs from the west edge to the
notch. It holds the distribution registers, the sample input registers at
its west end and the output registers at the notch corner. The top's logic
is placed at 58% in fenced regions in NC and the spine, and its utilization
is counted over those fences. The channel between SW and SC, and any other
plain channel between partitions, is at most 40 um wide. Event pins sit on
the north edge above the tracker.

Utilization is standard-cell area over the core area not covered by macros,
and for the top over the fenced regions. A channel starts at 53%.

At RTL freeze the channel synthesizes to 17,785 cells with 312,950 um2 of
standard cells beside its four banks (602,600 um2). With scan flip-flops
and ties counted, 53% sets the channel at 1,487.04 um by 937.44 um. Three
channel widths, the 36 um plain channel and the edge margins set the
outline:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - ``W``
     - 4,569.12 um
   * - ``H``
     - 2,284.56 um
   * - 2:1 bounding box
     - 10.44 mm2, of which the L covers 8.70 mm2
   * - each of the five cells
     - 1,523.04 um by 1,142.28 um
   * - spine between the channel rows
     - 321.30 um
   * - top logic in the fences at 58%
     - 77,224 um2 in the spine and 141,734 um2 in NC, scan, ties and
       repair counted

Power grid
----------

Supplies are ``VDD`` and ``VSS``. The chip grid on TopMetal2 feeds each rail
through five taps along the north edge, at ``W/10``, ``3W/10``, ``5W/10``,
``7W/10`` and ``9W/10``. A TopMetal1 bus for each rail along the north edge
collects the taps and feeds TopMetal1 straps that run north to south over
the whole L. The outer rail's straps cross the inner rail's bus on stacked
Metal4 and Metal5 jumpers, so NW and NE sit 30 um south of the buses.
A channel's grid is Metal1 rails, Metal4 straps in the logic band and Metal5
straps that also cross the banks' Metal4 supply pins. Its Metal5 straps are
its supply pins, joined to the top's TopMetal1 straps.

The five taps of each rail are 20 um wide on its 35 um TopMetal1 bus, which
is drawn as two 16.5 um bars with a 2 um gap for the kit's slit rule. A tap
lies on the bus's northern bar. The taps' centres along the edge are fixed;
their height follows the buses' width. In um from the die's lower left
corner:

.. list-table::
   :header-rows: 1

   * - Rail
     - Tap centre ``y``
     - Tap centres ``x``
   * - ``VDD`` (outer bus)
     - 2,274.31
     - 456.912, 1,370.736, 2,284.56, 3,198.384, 4,112.208
   * - ``VSS`` (inner bus)
     - 2,235.31
     - 456.912, 1,370.736, 2,284.56, 3,198.384, 4,112.208

The static IR-drop limit of 2% at 1.25 times full-load power is 1.6% at
full-load power, shared as 1.1% for the top grid and 0.5% inside a channel.
Signals route on Metal1 to Metal5 in the channels and up to TopMetal1 at the
top.

RTL freeze
----------

The RTL is frozen after the first full pass to GDS, at the outline and tap
positions given above. The last change before the freeze opened the channel
gates during the core reset, for the gate-level runs of that pass. A later
change to ``rtl/`` needs a reason from a report, a review or a failing
test, and the change names it.
