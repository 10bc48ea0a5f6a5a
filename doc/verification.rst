Verification
============

The design is verified against a bit-exact reference model in Python
(``model/sfc_model.py``), written from the specification alone. The model
generates the stimulus and the expected responses of every vector-driven
testbench run into ``tests/cases/`` (``model/gen_cases.py``). The
self-checking testbench (``tb/sfc_tb.sv``) plays them on ``ramus_sfc`` and
checks every corrected sample of every channel, every AXI response and
every table word that is read back. The channels are tested where they
stand, inside the top.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Review cases
   * - ``full_load``
     - Every writer transitions in every sample period, strobes every 8
       cycles, four channels adapting. Prints ``FIGURE sample_cycles`` and
       ``FIGURE latency_cycles``, and gives the activity for power.
     - R6, S5
   * - ``read``
     - Strobes every 8 cycles, every writer expired.
     -
   * - ``idle``
     - No events and no strobes, then an event and a strobe in the first
       cycles after the idle stretch.
     - S2
   * - ``table``
     - Table access to adapting, frozen, disabled and undrained channels,
       partial write strobes, missing lanes, readback of learned words, then
       two writes to one word of each lane, the second as soon as the first
       is answered.
     - R4, S4
   * - ``resets``
     - Each reset alone and both together in mid-traffic and mid-update, at
       the minimum length and longer, an access in the first cycle after
       each reset, resets in each cycle of an AXI transfer, readback. A core
       reset in each cycle of a table access; ``aresetn`` in each cycle of a
       table read and write from acceptance to answer, held 4 ``aclk``
       cycles or sampled low on one edge, each followed by a ``CFG`` write,
       a ``CFG`` read and reads of two table words of the channel.
     - R11, S1
   * - ``hazards``
     - Transitions in consecutive samples and two samples apart, strobe
       spacings of 8 to 16 cycles, tape stopped mid-load, a whole lane
       expiring, readback.
     - R1, R2
   * - ``errors``
     - Early strobes, unmapped addresses, writes to read-only registers.
     -
   * - ``random``
     - Mixed traffic, ages over the whole range, configuration changes,
       saturation, readback.
     - S4, S5
   * - ``mbist_pin``
     - March started by ``mbist_mode``, then readback of the background.
     - R3
   * - ``mbist_reg``
     - March started by the register, with the refused requests around it.
     - R3, S3
   * - ``mbist_fault``
     - Four register-started marches with stuck read bits in the banks. In
       the first every bank of channel ``c`` has one bit of byte group ``c``
       stuck on port A, in the second on port B, and every lane must fail.
       The third has one faulty bank (channel 2, lane 1) and the fourth
       none. ``mbist_fail``, ``STATUS`` and the lane bits of every ``STATE``
       are checked after each march.
     - R3
   * - ``lanes3``
     - Three lanes, with dropped-writer counts ``a`` of 0, 3, 8 and 12 and
       most writers unexpired. A change of ``a`` is written in the middle of
       a sample, in channel 1 from 3 to 6 and in channel 0 from 0 to 4, and
       acts from the next strobe. New counts are written while drained, and
       the tables are read back, with lane 3 answered DECERR. Built from a
       copy of the RTL (see below).
     - R5

The faults of ``mbist_fault`` are made by the bank model that the bench
and sign-off simulate, ``tb/sfc_bank_fault.sv``. It wraps the kit's
behavioural core of ``RM_IHPSG13_2P_512x32_c2_bm_bist`` and can hold single
bits of ``A_DOUT`` or ``B_DOUT`` at a stuck level, set by the bench through
the package ``sfc_bank_fault_pkg``. Each bank finds its channel and lane from
the ``u_channel`` and ``g_lane`` parts of its instance path, which are kept
in RTL and in the flat netlists, so the run works unchanged at gate level.
The run fails if any bank does not find its place. With ``+no_fault`` no bit
is held, and the run then fails at the end of the first march. The bench
itself does not reach inside the design.

Three lanes
-----------

Sign-off's bench builds the design once, at four lanes, and the ``lanes3``
run stops at once on a design whose ``PARAM`` reports four.
``make lanes3`` (``scripts/lanes3_bench.py``) copies the RTL into
``build/lanes3/``, sets the top's ``LANES`` localparam and the default of
``sfc_channel`` to 3 in the copy, and builds the bench with Verilator as
sign-off does, with the same bank model. The run passes as a sign-off run
does, on ``BENCH PASS`` with no error. ``rtl/`` itself is not changed.

``make test-lanes3`` applies ``tests/cases/sample_capture_inverted.patch``
to the copy. With it, ``sfc_channel`` loads ``sample_mu``, ``sample_drop``
and ``sample_x`` in every slot but slot 0, so slot 0 drops a writer by the
count in effect before the strobe. The run must then fail, on the first
sample after the counts are set. Both targets are part of ``make check``
and take about 75 seconds together on an empty build.

At four lanes the same patch shows at no output. The top changes the
configuration and the ADC sample only at a strobe or while drained, and the
replica copies ``sample_mu`` and ``sample_x`` four edges after the one that
takes slot 0, when the patched registers hold the same values as the true
ones. A bench of the channel alone could show it by changing ``cfg_mu`` in
the first slots of a sample, which the top never does.

Vector files
------------

Each line of a vector file is one record, with fields separated by spaces
and numbers in hexadecimal unless stated. Lines that start with ``#`` are
comments, and the comments ``# load_start`` and ``# load_end`` mark the
sustained part of a workload.

.. list-table::
   :header-rows: 1

   * - Record
     - Meaning
   * - ``C n valid polarity phase strobe adc``
     - ``n`` cycles (decimal) with these values on ``evt_valid``,
       ``evt_polarity``, ``evt_phase``, ``adc_strobe`` and ``adc_sample``.
   * - ``E c y``
     - The strobe of the last ``C`` record makes channel ``c`` send the
       corrected sample ``y``.
   * - ``W addr data strb resp``
     - AXI write with the expected response, while events and strobes are
       held low.
   * - ``R addr data mask resp``
     - AXI read, compared under the mask, with the expected response.
   * - ``X which n``
     - Hold ``rst_n`` (``core``), ``aresetn`` (``axi``) or both low for the
       next ``n`` cycles of ``C`` records.
   * - ``I``
     - Run idle cycles until no corrected sample is outstanding, then 40
       more.
