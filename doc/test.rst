Test
====

Both levels are full scan. Every flip-flop is a scan flip-flop
(``sg13g2_sdfrbpq``) on one of the level's chains, and ``test_mode`` holds
every clock gate open and bypasses the reset synchronizers. The banks are
tested by the memory BIST, not by scan. The chains and the stuck-at
coverage below are those of the second-pass layouts (``6_final.v`` of
``sfc_channel`` and ``ramus_sfc``).

Scan chains
-----------

``scripts/scan_table.py`` traces each chain from its ``scan_in`` port through
the ``SCD`` pins, buffers and inverters to its ``scan_out`` port, the same
way as the scan shift simulation, and lists every flip-flop with its chain
and position. A flip-flop or latch on no chain fails the check unless it
is a clock-gate latch, a bank or a reset synchronizer stage, each listed
with its reason. A chain over 2,000 flip-flops or one that ends on a reset
synchronizer's first stage also fails. The tables below were written by the
script (``--rst``) from the second-pass layouts.

``sfc_channel``
~~~~~~~~~~~~~~~

3775 flip-flops of its own, 3775 of them on its 4 chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Length
     - Route
   * - 0
     - 944
     - 944 own flops
   * - 1
     - 944
     - 944 own flops
   * - 2
     - 944
     - 944 own flops
   * - 3
     - 943
     - 943 own flops

.. list-table::
   :header-rows: 1

   * - Off chain
     - Cell
     - Count
     - Reason
   * - bank
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 4
     - A memory macro, whose registers the march of the memory BIST tests.
   * - clock-gate latch
     - ``sg13g2_slgcp_1``
     - 22
     - A latch inside a clock-gate cell, not a flip-flop. test_mode holds the gate open through its SCE pin.

``ramus_sfc``
~~~~~~~~~~~~~

2323 flip-flops of its own, 2323 of them on its 16 chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Length
     - Route
   * - 0
     - 1089
     - 145 own flops, then 944 u_channel0 chain 0
   * - 1
     - 1090
     - 146 own flops, then 944 u_channel0 chain 1
   * - 2
     - 1089
     - 145 own flops, then 944 u_channel0 chain 2
   * - 3
     - 1088
     - 145 own flops, then 943 u_channel0 chain 3
   * - 4
     - 1089
     - 145 own flops, then 944 u_channel1 chain 0
   * - 5
     - 1089
     - 145 own flops, then 944 u_channel1 chain 1
   * - 6
     - 1089
     - 145 own flops, then 944 u_channel1 chain 2
   * - 7
     - 1088
     - 145 own flops, then 943 u_channel1 chain 3
   * - 8
     - 1089
     - 145 own flops, then 944 u_channel2 chain 0
   * - 9
     - 1089
     - 145 own flops, then 944 u_channel2 chain 1
   * - 10
     - 1090
     - 146 own flops, then 944 u_channel2 chain 2
   * - 11
     - 1088
     - 145 own flops, then 943 u_channel2 chain 3
   * - 12
     - 1090
     - 146 own flops, then 944 u_channel3 chain 0
   * - 13
     - 1089
     - 145 own flops, then 944 u_channel3 chain 1
   * - 14
     - 1089
     - 145 own flops, then 944 u_channel3 chain 2
   * - 15
     - 1088
     - 145 own flops, then 943 u_channel3 chain 3

.. list-table::
   :header-rows: 1

   * - Off chain
     - Cell
     - Count
     - Reason
   * - clock-gate latch
     - ``sg13g2_slgcp_1``
     - 17
     - A latch inside a clock-gate cell, not a flip-flop. test_mode holds the gate open through its SCE pin.
   * - partition
     - ``sfc_channel``
     - 4
     - Its chains are traced through it as parts of the chains above.

Capture model
-------------

Coverage is counted for one capture cycle between a scan load and unload,
with ``test_mode`` at 1 and ``scan_en`` at 0. ``clk`` and ``aclk`` are
pulsed together once, or not at all, which each pattern chooses, so that an
asserted reset can be seen without a capture. The reset ports are
controlled like any other input, so a pattern may assert a reset between
the load and the unload, and the tester must release it before the
unload. The model is combinational.

.. list-table::
   :header-rows: 1

   * - Element
     - Model
   * - Input port
     - Controlled, except ``test_mode`` (1), ``scan_en`` (0) and the clocks
   * - Output port
     - Observed
   * - Scan flip-flop
     - ``Q`` is set by the load and ``RESET_B``, and the value captured
       (from ``D``, ``SCD`` and ``SCE`` through the cell's Liberty function,
       with its clock gates' enables) is observed at the unload
   * - Clock gate
     - Its enable, from ``GATE`` and ``SCE`` through the cell's state table,
       gates the capture of the flip-flops behind it
   * - Lockup latch (``sg13g2_dllrq``) on a chain link
     - Open while its clock is low, so the capture edge reads ``D`` through
       the cell's Liberty function. It holds no state and adds no observed
       net
   * - Bank
     - Outputs unknown (X), inputs observed
   * - ``sfc_channel`` at the top
     - A black box, outputs unknown, inputs observed except ``clk`` and
       ``scan_in``
   * - Tie cell, netlist constant
     - Constant

Cell functions come from the kit's typical Liberty. Values are three-valued,
and a fault is detected only where both the good and the faulty value of an
observed net are known and differ.

The fault list holds both stuck-at faults on every input and output pin of
every standard cell with a function (fill, decap and antenna cells have
none). Faults are collapsed by equivalence: a driver's output with the only
pin it drives, and a cell input with the output at the value that input
forces. Each collapsed fault ends in one of these classes.

.. list-table::
   :header-rows: 1

   * - Class
     - Meaning
   * - Detected
     - Found by a random pattern or by a pattern from SAT, in both cases by
       fault simulation, or by the chain test (below)
   * - Redundant
     - Proved undetectable by SAT even with the banks' and black boxes'
       outputs free, or with no path to any observed net
   * - Blocked
     - Proved undetectable while the banks' or black boxes' outputs are
       unknown, but detectable if they could be set
   * - Aborted
     - No answer within the conflict budget of the fault or the time limit
       of the run
   * - Shift timing
     - Changes only the timing of a scan link (a lockup latch's ``GATE_N``
       stuck-at-0), counted as undetected

Faults on the shift path (``SCD`` pins and the buffers that only carry scan
data) and on the clock network up to the pins of scan flip-flops are
counted as detected by the chain test, because a stuck value there stops the
shift of a chain, which a load and unload of alternating values shows. The
clock buffers that reach only the banks' clock pins are counted as blocked.

In shift a lockup latch passes the bit of the flip-flop in front of it half
a cycle later, so the chains keep their order and length in flip-flops. A
lockup latch is accepted only with ``RESET_B`` tied high and ``GATE_N`` on
the clock of that flip-flop through buffers alone, and any other, or one
behind a port or a partition, fails the run. ``D`` and ``Q`` are on the
shift path, ``GATE_N`` stuck-at-1 keeps the latch closed and ``RESET_B``
stuck-at-0 holds it cleared. Each of these stops the shift and is counted as
detected by the chain test. ``RESET_B`` stuck-at-1 is held by its tie cell
and is redundant. ``GATE_N`` stuck-at-0 leaves the latch open, which neither
the capture cycle nor a shift without delays shows (the link then fails hold
as it did before the latch was inserted), so it is counted as shift timing.

Coverage is detected / (all - redundant), and fault coverage is
detected / all. Blocked, aborted and shift-timing faults count against
both. The check fails below a coverage of 95%.

Random patterns, 64 a word, are fault simulated in C++ (``tools/atpg``)
until 32 words in a row detect nothing new. Each fault left is then given to
a SAT solver (Glucose through python-sat) with the fault's cone and the good
logic behind it. A pattern that SAT finds is fault simulated with the others
of its batch before the fault is counted, and a redundant or blocked fault
that a later pattern detects fails the run. Only patterns that detect a new
fault are kept.

Results
-------

The figures are from ``make analyses`` in the run of commit b8f1ece, on
the final layouts of both levels (the top with its four lockup latches),
one level after the other on one core each.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sfc_channel``
     - ``ramus_sfc``
   * - Faults (collapsed, of all)
     - 107,836 of 164,228
     - 44,319 of 75,458
   * - Detected by random patterns
     - 77,896
     - 26,447
   * - Detected by SAT patterns
     - 91
     - 1,116
   * - Detected by the chain test
     - 16,806
     - 10,408
   * - Redundant (at a held value)
     - 10,475 (9,332)
     - 5,674 (5,068)
   * - Blocked
     - 2,568
     - 670
   * - Aborted
     - 0
     - 0
   * - Shift timing
     - 0
     - 4
   * - Patterns kept
     - 2,020
     - 577
   * - Coverage
     - 97.36%
     - 98.26%
   * - Fault coverage
     - 87.90%
     - 85.68%
   * - Run time
     - 22 s
     - 12 s

Without the chain test's share the coverage of the capture cycle alone was
96.81% for the channel and 97.61% for the top on the second-pass layouts;
it has not been worked out again for this pass's top.

Most redundant faults are held at their stuck value in test mode. These
are the tie cells' outputs at their own value (4,310 in the channel, 2,003
at the top on the second-pass layout), ``SCE`` stuck-at-0 on every scan flip-flop, which ``scan_en``
holds at 0 in capture, and the buffers of the nets that test mode holds
(1,233 and 781 faults). The inputs of the clock tree's dummy loads (426 and
220) have no path to anything. Of the channel's blocked faults, 2,178 are
in the fanout of the banks' outputs, 510 of them on the registers that
capture the read data, and the rest are on logic whose effect meets read
data before it is observed. At the top, 661 of the 674 blocked faults are
in the fanout of the channels' outputs.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make scan-table``
     - Chain tables of both levels in ``build/atpg/scan_table.rst``, and the
       flip-flop lists in ``build/atpg/LEVEL/scan_flops.txt``
   * - ``make atpg``
     - Coverage of both levels, with the undetected faults in
       ``build/atpg/LEVEL/faults.txt`` and the kept patterns in
       ``patterns.txt`` (bit order in ``pattern_bits.txt``)
   * - ``make test-scan-table``
     - Fails the table on ``tests/cases/scan_table_cut.v``, a chain cut
       after its first flip-flop
   * - ``make test-atpg``
     - Finds the consensus term of ``tests/cases/atpg_small.v`` redundant,
       with and without random patterns, and fails the coverage on a cone
       seen only through a bank output (``atpg_blocked.v``), an unknown cell
       type (``atpg_unknown_cell.v``) and a SAT stage that times out

Both take the netlists from ``ATPG_CHANNEL`` and ``ATPG_TOP``, by default
``build/sfc_channel/6_final.v`` and ``build/ramus_sfc/6_final.v``, and the
limit from ``ATPG_MIN_COVERAGE``. The simulator is built into
``build/atpg/`` with ``g++ -O2``, and python-sat is installed into a virtual
environment there.

Not covered
-----------

- The banks' cells and internal registers, which the memory BIST tests.
- The channels inside the top's run, which are black boxes there. The
  channel's own run covers one copy, and the four are alike.
- Transition and path-delay faults, and faults between cells (bridges,
  opens on routing).
- The chain test itself, which is not simulated here. The scan shift
  simulation (``make scan-shift``) runs it.
- The patterns are not simulated on the gate-level netlist with the kit's
  Verilog models, so the capture model's reading of the Liberty (resets,
  clock-gate enables) is checked only against the small cases.
- The kept patterns are not compacted beyond dropping those that detect
  nothing new.
