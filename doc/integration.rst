Integration notes
=================

Longan-PPT is delivered as a hard macro with its GDS, an abstract LEF, a
Liberty view for each corner (SS, TT and FF), the netlist, parasitics and
the SDC of each mode. This note covers what the chip must provide around it.
The ports, the register map and the behaviour at them are in the interface
notes.

Placement and pins
------------------

- The macro is a 2:1 rectangle. Equalizer data enters on the south edge in
  sixteen 32-bit lanes, lane t under tile column order, so the equalizer's
  outputs should be placed to the south. Soft symbols leave on the north
  edge toward the FEC demapper.
- The register port, both clocks and both resets are on the west edge, and
  the scan ports on the east edge.
- Signal pins are on M6 and M7. The macro uses M1 to M7 for signals inside;
  the chip may route over it on M8 and M9 only where the power mesh leaves
  room.

Clocks and timing
-----------------

- ``clk`` runs at 935 MHz (1,070 ps). The mean insertion delay from the
  ``clk`` pin to every core register is 595 ps at the slow corner, to match
  the demapper's clock. The Liberty views carry the macro's port timing
  against that arrival.
- ``cfg_clk`` runs at 250 MHz and is asynchronous to ``clk``. The macro
  synchronizes every crossing itself.
- The budgets that the macro was closed against are 480 ps of input delay on
  ``eq_``, 695 ps of output delay on ``soft_`` and 2.0 ns on the register
  port, all against the mean clock arrival at the port registers. The
  soft-symbol bus leaves 375 ps from the north bank's flops to the pins, so
  the demapper must sample it directly, with no further logic.
- In scan shift both clocks run at 100 MHz and every port has 3.0 ns.

Resets
------

- ``rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and synchronized
  inside. ``rst_n`` must be held low for at least 8 cycles of ``clk``, and
  ``cfg_rst_n`` for at least 4 cycles of ``cfg_clk``, with both clocks
  running.
- Symbols are accepted from the fifth rising edge of ``clk`` after ``rst_n``
  rises, and register transfers from the third edge of ``cfg_clk`` after
  ``cfg_rst_n`` rises.

Power
-----

- VDD and VSS are taken from bumps on the macro's M9 straps. Each bump
  stands on a crossing of its own net's M8 and M9 straps, which run every
  10.8 um per net, and the bumps of each net form a 43.2 um lattice, the
  two lattices offset by (27, -16.2) um (98 bumps a net, 22.9 um apart at
  the closest). ``flow/bumps.py`` lists them. The macro's static IR drop is
  budgeted at 2.4% in the top's grid and 0.6% in each tile, 3% in all, so
  the chip's own drop to the bumps must be counted separately.

Test
----

- 132 scan chains: eight in each tile (``scan_in[8t+c]`` to
  ``scan_out[8t+c]``), three on ``clk`` and one on ``cfg_clk`` in the top.
  The kit's scan flops have only an inverted output, so a chain returns the
  shifted pattern inverted when it holds an odd number of flops.
- ``scan_en`` is 0 in functional operation. Every clock gate opens while it
  is 1.

Quadrant handling
-----------------

The soft symbols come out in a frame that is a whole number of quarter turns
from the carrier. ``soft_qjump`` marks the first valid output after the frame
turned. The demapper's differential quadrant decoding removes the frame, as
in the synchronous QPSK receiver of Noé et al., "Realtime synchronous QPSK
transmission with DFB lasers", section 2.
