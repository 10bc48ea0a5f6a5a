Interface
=========

This chapter gives what is seen at the ports and registers of ``ramus_sfc``
and of its partition ``sfc_channel``. The function behind them is in the
specification chapter. Cycle numbers count core clock (``clk``) cycles, and
cycle 0 of a sample is the cycle in which ``adc_strobe`` is high at the port.

Top-level ports
---------------

All ports are synchronous to the rising edge of ``clk`` unless the table says
otherwise. Buses carry writer, channel or chain ``i`` in bits
``[W*i+W-1:W*i]``, where ``W`` is the field width.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - Core clock, 115 MHz. Also the shift clock in scan shift.
   * - ``aclk``
     - in
     - 1
     - north
     - AXI clock, 57.5 MHz, divided from ``clk`` outside the block with rising
       edges aligned to every other ``clk`` edge.
   * - ``rst_n``
     - in
     - 1
     - north
     - Core reset, active low, asynchronous to the pins' timing. At least 4
       ``clk`` cycles long, with ``clk`` running.
   * - ``aresetn``
     - in
     - 1
     - north
     - AXI reset, active low. At least 4 ``aclk`` cycles long, with ``aclk``
       running.
   * - ``evt_valid``
     - in
     - 32
     - north
     - Writer ``i`` has a write-current transition in this cycle.
   * - ``evt_polarity``
     - in
     - 32
     - north
     - Polarity of writer ``i``'s transition: 0 rising, 1 falling.
   * - ``evt_phase``
     - in
     - 192
     - north
     - Sub-sample phase of writer ``i``'s transition, 6 bits, unsigned, in
       64ths of a sample period.
   * - ``adc_strobe``
     - in
     - 1
     - west
     - The four servo samples are valid. Starts a sample period.
   * - ``adc_sample``
     - in
     - 40
     - west
     - Servo sample of channel ``c``, 10 bits, two's complement.
   * - ``corr_valid``
     - out
     - 4
     - notch
     - Corrected sample of channel ``c`` is valid (one cycle).
   * - ``corr_sample``
     - out
     - 48
     - notch
     - Corrected sample of channel ``c``, 12 bits, two's complement.
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 16, 1, 1
     - south
     - AXI4-Lite write address channel, on ``aclk``.
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - south
     - AXI4-Lite write data channel, on ``aclk``.
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - south
     - AXI4-Lite write response channel, on ``aclk``.
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 16, 1, 1
     - south
     - AXI4-Lite read address channel, on ``aclk``.
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - south
     - AXI4-Lite read data channel, on ``aclk``.
   * - ``test_mode``
     - in
     - 1
     - south
     - Test mode. Enables every clock gate through its test pin and bypasses
       the reset synchronizers. Static.
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - south
     - Scan chains. Chain ``4c+j`` holds chain ``j`` of channel ``c`` and a
       segment of the top's own flip-flops.
   * - ``mbist_mode``
     - in
     - 1
     - south
     - Memory BIST mode. Static. While high, the march runs once after
       ``rst_n`` is released.
   * - ``mbist_done``
     - out
     - 1
     - south
     - The last march has finished.
   * - ``mbist_fail``
     - out
     - 1
     - south
     - The last march has finished, and some channel did not report done or
       reported a miscompare.

The AXI4-Lite slave has no ``AxPROT`` inputs and ignores address bits
``[1:0]``. ``s_axi_bresp`` and ``s_axi_rresp`` are OKAY (0), SLVERR (2) or
DECERR (3).

Modes
-----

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

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
     - Modes
   * - ``evt_*``
     - ``clk``
     - 4.3
     -
     - func, mbist
   * - ``adc_*``
     - ``clk``
     - 3.1
     -
     - func, mbist
   * - ``corr_*``
     - ``clk``
     -
     - 3.1
     - func, mbist
   * - ``s_axi_*``
     - ``aclk``
     - 7.8
     - 7.8
     - func, mbist
   * - other ports
     - ``clk``
     - 4.3
     - 4.3
     - func, mbist
   * - every port
     - ``clk``
     - 10.0
     - 10.0
     - shift

Every input is driven by ``sg13g2_buf_2`` and every output loaded with 20 fF.

Registers
---------

Registers are 32 bits wide and word aligned, so the two lowest address bits
are not decoded. Unlisted bits read 0 and ignore writes.
Register writes apply ``s_axi_wstrb`` per byte. A write to a read-only
register is ignored and answered OKAY. An address that is neither a register
nor in the table window is answered DECERR, for reads and writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x53464331
     - Block identifier.
   * - 0x0004
     - ``PARAM``
     - RO
     - see fields
     - [2:0] lanes per channel (``LANES``), [7:4] channels (4), [15:8]
       latency in cycles (17).
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - [0] march running, [1] march done, [2] march failed, [7:4] channel
       ``c`` passed the last march; [7:4] are cleared when a march starts.
   * - 0x000C
     - ``MBIST``
     - WO
     - 0
     - [0] write 1 to start the march. Reads 0.
   * - 0x0010
     - ``ERROR``
     - RW1C
     - 0
     - [0] an early strobe was ignored.
   * - 0x0100 + 0x10 c
     - ``CFG`` of channel ``c``
     - RW
     - 0
     - [0] enable, [1] freeze, [7:4] step shift ``mu``, [11:8] dropped-writer
       count ``a``, stored with either ``LANES``, used only with ``LANES`` =
       3.
   * - 0x0104 + 0x10 c
     - ``STATE`` of channel ``c``
     - RO
     - 0xC
     - [0] enable in effect, [1] ``CFG[1]`` in effect, also while the
       channel is disabled, [2] drained, [3] table open, [7:4] ``mu`` in
       effect, [11:8] ``a`` in effect, [16] reported done in the last march,
       [19:17] or [20:17] lane ``l`` miscompared in the last march; [16] and
       the lane bits are cleared when a march starts.
   * - 0x8000 to 0xFFFC
     - table window
     - RW
     -
     - Address bits [14:13] select the channel, [12:11] the lane and [10:2]
       the bank word ``{slot[2:0], age[5:0]}``. Data is
       ``{level[15:0], slope[15:0]}``.

Table access
~~~~~~~~~~~~

A table access goes through port A of the addressed bank. It is accepted
only while the channel's table is open, which means that the channel is
frozen or disabled in effect, drained, and no march is pending or running.
Otherwise it ends at once with SLVERR and changes nothing. A lane number of
``LANES`` or more is answered DECERR. A table write must have all four
``s_axi_wstrb`` bits set, or it ends with SLVERR and writes nothing.

A configuration written while a table access of that channel is in progress
takes effect only after the access has ended, so an access always finishes
under the state in which it was accepted.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI read and write presented in the same ``aclk`` cycle
     - The read is taken first. The slave can hold an accepted read and an
       accepted write at once and carries them out one at a time, the read
       first.
   * - Table write and a replica read of the same word on one edge (frozen
       channel)
     - The read returns the new word.
   * - Table write while an update of the same word is pending
     - Cannot happen, because the table is open only when drained and not
       adapting.
   * - Two updates of one word
     - They are at least 8 cycles apart, and the later one adds its delta to
       the result of the earlier one.
   * - ``CFG`` write between strobes
     - Takes effect at the next accepted strobe, or at once while the channel
       is drained.
   * - ``CFG`` write during a march
     - Stored. Takes effect after the march, as above. Channels stay disabled
       while the march is pending or running.
   * - Table access during a march
     - SLVERR.
   * - ``MBIST`` start while any channel is enabled in effect, not drained,
       or in a table access, or while a march runs
     - SLVERR, and no march starts.
   * - ``adc_strobe`` in the cycle in which ``mbist_done`` rises
     - That sample runs disabled or with the stored configuration; the order
       is free.
   * - ``adc_strobe`` less than 8 cycles after the last accepted strobe
     - Ignored. ``ERROR[0]`` is set.
   * - Event in the cycle of ``adc_strobe``
     - Belongs to the sample period that the strobe starts (age 0 at the
       next strobe).
   * - Several events of one writer in one sample period
     - The last one is kept.
   * - AXI transfer accepted, then ``rst_n`` asserted before it completes
     - Completes with SLVERR. A register write may or may not have taken
       effect; the reset clears the registers in any case.
   * - Write whose address and data are taken on either side of the core
       reset taking effect
     - Counts as accepted before the reset (SLVERR, no effect).
   * - AXI transfer accepted, then ``aresetn`` asserted before its answer is
       taken
     - No answer. A write may or may not take effect, a table access that
       has reached its channel completes there, and the next transfer gets
       its own answer.
   * - Any AXI request while ``rst_n`` or ``aresetn`` is in effect
     - Not accepted: ``s_axi_awready``, ``s_axi_wready`` and
       ``s_axi_arready`` are low.
   * - Events or strobes while ``rst_n`` is in effect
     - Ignored.

Partition ports (``sfc_channel``)
---------------------------------

The partition's ports are driven by the top's distribution registers and
read by the top's output registers, so every budget is about one register's
clock-to-output and the wire to the partition edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - The channel's gated root clock.
   * - ``rst_n``
     - in
     - 1
     - Core reset, released synchronously by the top.
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - Scan chains of the channel.
   * - ``bc_valid``
     - in
     - 1
     - A broadcast slot is present.
   * - ``bc_slot``
     - in
     - 3
     - Slot number ``k``.
   * - ``bc_active``
     - in
     - 4
     - Writer ``8j + k`` is unexpired, for position ``j`` = 0 to 3.
   * - ``bc_age``
     - in
     - 24
     - Age of writer ``8j + k``, 6 bits each.
   * - ``bc_phase``
     - in
     - 24
     - Phase of writer ``8j + k``, 6 bits each.
   * - ``bc_polarity``
     - in
     - 4
     - Polarity of writer ``8j + k``.
   * - ``bc_any``
     - in
     - 4
     - With slot 0: some writer ``8j + k`` of position ``j`` is unexpired in
       any slot of this snapshot.
   * - ``smp_sample``
     - in
     - 10
     - With slot 0: the channel's servo sample.
   * - ``cfg_enable``, ``cfg_freeze``, ``cfg_mu``, ``cfg_drop``
     - in
     - 1, 1, 4, 4
     - Configuration in effect. Read with slot 0 and held for that sample.
   * - ``corr_valid``, ``corr_sample``
     - out
     - 1, 12
     - Corrected sample, from the channel's output register.
   * - ``tbl_req``, ``tbl_we``, ``tbl_lane``, ``tbl_addr``, ``tbl_wdata``
     - in
     - 1, 1, 2, 9, 32
     - Table access request, one cycle.
   * - ``tbl_ack``, ``tbl_rdata``
     - out
     - 1, 32
     - Table access done, one cycle, 3 cycles after ``tbl_req``; read data
       with it.
   * - ``bist_active``
     - in
     - 1
     - A march is running. Opens every gate in the channel.
   * - ``bist_en``
     - in
     - 1
     - Drives the banks' ``A_BIST_EN`` and ``B_BIST_EN``.
   * - ``bist_men``, ``bist_we``, ``bist_re``
     - in
     - 1, 1, 1
     - March operation of this cycle.
   * - ``bist_addr``
     - in
     - 9
     - March address.
   * - ``bist_invert``, ``bist_checker``
     - in
     - 1, 1
     - Data background of this operation.
   * - ``bist_clear``, ``bist_end``
     - in
     - 1, 1
     - Start and end of a march.
   * - ``bist_done``
     - out
     - 1
     - The channel has seen ``bist_end`` since ``bist_clear`` or the core
       reset.
   * - ``bist_fail``
     - out
     - ``LANES``
     - Lane ``l`` miscompared since ``bist_clear`` or the core reset.

Every input of ``sfc_channel`` is registered before use, except ``clk``,
``rst_n``, ``test_mode`` and ``scan_en``, and every output comes from a
register.
