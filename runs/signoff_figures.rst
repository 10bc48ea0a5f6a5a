Sign-off figures
================

.. This file is written by scripts/signoff_table.py from the sign-off reports.

Worst slack and total negative slack of setup and hold for each mode and corner,
as read from each level's sign-off report. Setup includes output paths and reset
recovery, hold includes output paths and reset removal.

sfc_channel
-----------

Verdict: PASS.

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
     - +0.062
     - 0.000
     - +0.130
     - 0.000
   * - func
     - typ_1p20V_25C
     - +3.438
     - 0.000
     - +0.061
     - 0.000
   * - func
     - fast_1p32V_m40C
     - +4.723
     - 0.000
     - +0.003
     - 0.000
   * - shift
     - slow_1p08V_125C
     - +26.542
     - 0.000
     - +0.130
     - 0.000
   * - shift
     - typ_1p20V_25C
     - +27.800
     - 0.000
     - +0.061
     - 0.000
   * - shift
     - fast_1p32V_m40C
     - +28.528
     - 0.000
     - +0.003
     - 0.000
   * - mbist
     - slow_1p08V_125C
     - +0.062
     - 0.000
     - +0.130
     - 0.000
   * - mbist
     - typ_1p20V_25C
     - +3.438
     - 0.000
     - +0.061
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
     - 481,077
   * - utilization (%)
     - 79.837
   * - cells at synthesis
     - 17780
   * - placed cells
     - 27367
   * - full-load power (mW)
     - 91.165
   * - worst static drop (%)
     - 0.065
   * - DRC violations
     - 0
   * - router markers
     - 0
   * - wire length (um)
     - 1,227,455

Drop per rail: ``drop/VDD``: 0.06475 % (at most 0.5), 0.777 mV at clkbuf_4_13_0_g_lane[1].u_lane.clk_regs (1150.8, 608.072); ``drop/VSS``: 0.061 % (at most 0.5), 0.732 mV at clkload71 (1096.56, 596.85).

ramus_sfc
---------

Verdict: PASS.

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
     - +0.078
     - 0.000
     - +0.066
     - 0.000
   * - func
     - typ_1p20V_25C
     - +1.813
     - 0.000
     - +0.063
     - 0.000
   * - func
     - fast_1p32V_m40C
     - +2.616
     - 0.000
     - +0.052
     - 0.000
   * - shift
     - slow_1p08V_125C
     - +14.027
     - 0.000
     - +0.052
     - 0.000
   * - shift
     - typ_1p20V_25C
     - +16.477
     - 0.000
     - +0.063
     - 0.000
   * - shift
     - fast_1p32V_m40C
     - +17.824
     - 0.000
     - +0.052
     - 0.000
   * - mbist
     - slow_1p08V_125C
     - +0.078
     - 0.000
     - +0.066
     - 0.000
   * - mbist
     - typ_1p20V_25C
     - +1.813
     - 0.000
     - +0.063
     - 0.000
   * - mbist
     - fast_1p32V_m40C
     - +2.616
     - 0.000
     - +0.052
     - 0.000

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die area (um2)
     - 10,438,429
   * - cell area (um2)
     - 293,281
   * - utilization (%)
     - 58.993
   * - cells at synthesis
     - 5179
   * - placed cells
     - 13498
   * - full-load power (mW)
     - 391.676
   * - worst static drop (%)
     - 1.054
   * - DRC violations
     - 0
   * - router markers
     - 0
   * - wire length (um)
     - 2,254,816

Drop per rail: ``drop/VDD``: 1.0538 % (at most 1.1), 12.6 mV at u_channel1 (761.76, 509.04); ``drop/VSS``: 1.0105 % (at most 1.1), 12.1 mV at u_channel2 (2284.8, 529.2).
