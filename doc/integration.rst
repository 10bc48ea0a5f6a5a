Integration notes
=================

``ramus_sfc`` is delivered as one hard block with an L-shaped outline of
4,569.12 um by 2,284.56 um, whose southeast cell (a third of the width, half
the height) is left to the servo demodulator. The outline is set by three
channel widths and is frozen with the RTL.

Clocks and resets
-----------------

``clk`` and ``aclk`` must come from one source, with ``aclk`` divided by two
and its rising edges aligned with every other ``clk`` edge. The block
crosses between them without synchronizers, so the chip must balance the
two clocks at the block's pins; inside, a chain of buffers at ``aclk``'s
root brings its registers to the mean arrival of ``clk``'s (3.17 ns at the
slow corner in the second layout). The flow of this pass sizes the chain
after legalizing, and on the closure runs' trees (placement parasitics)
``aclk``'s registers then arrived within 0.05 ns of ``clk``'s at the slow,
typical and fast corners; the top's registers are built to the
specification's clock tree plan, at the mean arrival of the partitions'
inner registers (about 4.6 ns at the slow corner). These are not yet
figures of a routed layout. ``clk`` must run while ``rst_n`` is low,
and ``aclk`` while ``aresetn`` is low, because both resets are synchronized
on both edges. The minimum lengths are 4 cycles of each reset's own clock.

Pins
----

Write events, clocks and resets enter on the north edge above the top
logic. Servo samples enter on the west edge. Corrected samples leave on the
two edges of the notch, next to the demodulator. AXI4-Lite and the test
pins are on the south edge. Port budgets are in the interface chapter.

Test
----

``test_mode`` and ``scan_en`` are static in functional use and must be tied
low. In scan shift both clock pins are driven together at 25 MHz. The 16
scan chains are 1,088 to 1,090 flip-flops long in the routed layouts,
145 or 146 of the top's own followed by one channel chain of 943 or 944.
Each scan port meets a buffer first.
``mbist_mode`` starts the march after ``rst_n`` is released; ``mbist_done``
and ``mbist_fail`` report the result.

Power
-----

The block takes ``VDD`` and ``VSS`` from the chip grid on TopMetal2 through
five taps a rail along the north edge, at one tenth, three tenths, half,
seven tenths and nine tenths of the width. Its own grid stops at TopMetal1.
The tap positions are given in the specification's power grid section. In
the second routed layout the static drop at full load is 1.784% on ``VDD``
and 1.676% on ``VSS`` (2.25% and 2.13% in the first), against the 1.1% share
of the top. Most of what is left is the spreading along the two north-edge
buses from the five taps, so a chip grid that feeds the block at more points
along its north edge lowers it most.

Views
-----

``make handoff`` writes the views of each level to ``build/handoff/``: the
GDS, an abstract LEF, Liberty at the slow, typical and fast corners, each
written in a session of its own, the routed netlist, the extracted SPEF,
the flow's written SDC and the SDC of each mode. The channel's views are
the ones that the top was built with. The views of the second routed
layout carry the open items listed in the README.
