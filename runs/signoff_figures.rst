Sign-off figures
================

.. This file is written by scripts/signoff_table.py from the sign-off reports.

Worst slack and total negative slack of setup and hold for each mode and corner,
as read from each level's sign-off report. Setup includes output paths and reset
recovery, hold includes output paths and reset removal.

sfc_channel
-----------

Verdict: OPEN.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - func
     - slow_1p08V_125C
     - +0.058
     - 0.000
     - +0.129
     - 0.000
   * - func
     - typ_1p20V_25C
     - +3.436
     - 0.000
     - +0.060
     - 0.000
   * - func
     - fast_1p32V_m40C
     - +4.723
     - 0.000
     - +0.003
     - 0.000
   * - shift
     - slow_1p08V_125C
     - +26.541
     - 0.000
     - +0.129
     - 0.000
   * - shift
     - typ_1p20V_25C
     - +27.799
     - 0.000
     - +0.060
     - 0.000
   * - shift
     - fast_1p32V_m40C
     - +28.528
     - 0.000
     - +0.003
     - 0.000
   * - mbist
     - slow_1p08V_125C
     - +0.058
     - 0.000
     - +0.129
     - 0.000
   * - mbist
     - typ_1p20V_25C
     - +3.436
     - 0.000
     - +0.060
     - 0.000
   * - mbist
     - fast_1p32V_m40C
     - +4.723
     - 0.000
     - +0.003
     - 0.000

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die area (um2)
     - 1,394,011
   * - cell area (um2)
     - 481,030
   * - utilization (%)
     - 79.834
   * - cells at synthesis
     - 17780
   * - placed cells
     - 27364
   * - full-load power (mW)
     - 91.163
   * - worst static drop (%)
     - 0.065
   * - DRC violations
     - 0
   * - router markers
     - 0
   * - wire length (um)
     - 1,227,283

Drop per rail: ``drop/VDD``: 0.06475 % (at most 0.5), 0.777 mV at clkbuf_4_13_0_g_lane[1].u_lane.clk_regs (1150.8, 608.072); ``drop/VSS``: 0.061 % (at most 0.5), 0.732 mV at clkload71 (1096.56, 596.85).

ramus_sfc
---------

Verdict: FAIL.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - func
     - slow_1p08V_125C
     - -1.093
     - -34.850
     - -3.306
     - -443.800
   * - func
     - typ_1p20V_25C
     - +1.722
     - 0.000
     - -2.097
     - -302.000
   * - func
     - fast_1p32V_m40C
     - +2.526
     - 0.000
     - -1.440
     - -245.700
   * - shift
     - slow_1p08V_125C
     - +16.508
     - 0.000
     - -3.306
     - -448.400
   * - shift
     - typ_1p20V_25C
     - +17.853
     - 0.000
     - -2.097
     - -304.500
   * - shift
     - fast_1p32V_m40C
     - +18.601
     - 0.000
     - -1.440
     - -246.800
   * - mbist
     - slow_1p08V_125C
     - -1.093
     - -34.850
     - -3.306
     - -443.800
   * - mbist
     - typ_1p20V_25C
     - +1.722
     - 0.000
     - -2.097
     - -302.000
   * - mbist
     - fast_1p32V_m40C
     - +2.526
     - 0.000
     - -1.440
     - -245.700

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die area (um2)
     - 10,438,429
   * - cell area (um2)
     - 270,837
   * - utilization (%)
     - 57.281
   * - cells at synthesis
     - 5189
   * - placed cells
     - 12213
   * - full-load power (mW)
     - 389.897
   * - worst static drop (%)
     - 1.784
   * - DRC violations
     - 2252
   * - router markers
     - 0
   * - wire length (um)
     - 2,346,703

Drop per rail: ``drop/VDD``: 1.7843 % (at most 1.1), 21.4 mV at u_channel2 (2284.8, 471.24); ``drop/VSS``: 1.6758 % (at most 1.1), 20.1 mV at u_channel2 (2284.8, 491.4).
