Integration notes
=================

Longan-PPT is delivered as a hard macro with its GDS, an abstract LEF, a
Liberty view for each corner (SS, TT and FF), the netlist, parasitics for
each corner and an SDC for each mode and corner. These notes cover what the
chip must provide around it. The ports, the register map and the behaviour at them are in the
interface notes (Longan-PPT interface).

Every figure comes from the release run, one ``make signoff`` from a clean
checkout of 01965c4 (sign-off of the tile and the top, and the own checks),
unless it names another run. Releases 1.0 (de49e48) and 1.1 (1690559)
rebuilt the same layouts, and their runs read the same timing and layout
figures.

Outline and pins
----------------

The die is 622.08 x 311.04 um (193,492 um2), a 2:1 rectangle, frozen at
RTL freeze. Sixteen tiles of 130.464 x 62.64 um stand in a 4 by 4 array in
ring order, with the control column along the west edge and a port bank
along each of the south and north edges (Longan-PPT specification,
floorplan).

Pins sit on the die edge, on M7 along the south and north edges and on M6
along the west and east edges. The pin map below is read from the routed
top's DEF of 5d0e4a9, whose floorplan and pin scripts the release run
kept.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - place along the edge
   * - south
     - M7
     - ``eq_valid``, ``eq_data``
     - 513
     - x = 39.2 to 591.6 um, in lanes (table below)
   * - north
     - M7
     - ``soft_valid``, ``soft_data``, ``soft_qjump``
     - 386
     - x = 34.7 to 562.2 um, in lanes (table below)
   * - west
     - M6
     - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``reg_*``
     - 83
     - ``clk`` at y = 181.3 um, the rest at y = 118.0 to 144.4 um
   * - east
     - M6
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 265
     - y = 4.1 to 302.6 um

``reg_wdata`` bits 29 to 31 are read by no register, so the pin placer
left them at the ends of the west edge (y = 4.1, 306.8 and 307.0 um).

Each tile's slice of a symbol bus stands straight below or above that
tile's column. A column holds four tiles, one per row, so its width is
split in four slices of 32.6 um, the southmost row first. Lane t is
``eq_data[32t+31:32t]`` and ``soft_data[24t+23:24t]``.

.. list-table::
   :header-rows: 1

   * - column (x of its slices, um)
     - row 0 slice
     - row 1 slice
     - row 2 slice
     - row 3 slice
   * - 0 (34.1 to 164.6)
     - lane 0
     - lane 15
     - lane 14
     - lane 13
   * - 1 (176.5 to 307.0)
     - lane 1
     - lane 6
     - lane 7
     - lane 12
   * - 2 (318.9 to 449.4)
     - lane 2
     - lane 5
     - lane 8
     - lane 11
   * - 3 (461.4 to 591.8)
     - lane 3
     - lane 4
     - lane 9
     - lane 10

The equalizer's outputs should therefore be placed to the south in the
same order, and the demapper's inputs to the north.

Layers
------

.. list-table::
   :header-rows: 1

   * - layer
     - inside a tile
     - in the top
     - left to the chip
   * - M1 to M5
     - signals, rails, M4 and M5 supply straps
     - signals, rails, M5 straps
     - none
   * - M6, M7
     - not used
     - signals, pins, supply straps
     - none
   * - M8, M9
     - not used
     - supply mesh only, 1.9 um straps every 10.8 um per net
     - none (the bumps land on M9)

No signal of the macro runs above M7, and M8 and M9 carry only its supply
mesh and bumps. The chip should route no signal across the macro.

Clocks
------

``clk`` runs at 935 MHz (1,070 ps) and ``cfg_clk`` at 250 MHz, asynchronous
to it. The macro synchronizes every crossing itself, and the chip needs
no timing relation between the two clocks.

The macro is built so that the mean insertion delay from the ``clk`` pin
to every core register is 595 ps at the slow corner, to match the
demapper's clock. The Liberty views carry the port timing against that
arrival. The figures below are at the slow corner, without derates.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
   * - mean insertion delay, every core register
     - 595 ps within 10 ps
     - 593.2 ps (own clock check)
   * - skew over every core register
     - at most 100 ps
     - 40.0 ps over 75,131 registers
   * - south bank registers, spread about their mean
     - at most 25 ps
     - 11.9 ps about 600.9 ps
   * - north bank registers, spread about their mean
     - at most 25 ps
     - 17.7 ps about 591.4 ps
   * - tile's own tree, pin to registers
     - at most 280 ps, skew at most 50 ps
     - 154.1 ps, skew 20.5 ps (tile sign-off); 170.0 ps at the latest register (own tile clock check)

At the fast corner the flat mean is 396.4 ps with 44.5 ps of skew. The
tolerance of 10 ps is the share of the chip's clock uncertainty that an
error of our mean may take (Longan-PPT specification, insertion delay). The
mean is measured with the SDC's BUFx4 driver on ``clk``. A sharper edge
from the chip's tree arrives up to about 8 ps earlier.

``cfg_clk`` has a small tree of its own in the control column, with no
latency target.

Port budgets
------------

The budgets are counted from the mean clock arrival at the port registers
of each clock. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every
output loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay
     - output delay
     - inside the macro
   * - ``eq_valid``, ``eq_data``
     - func
     - 480 ps
     -
     - 558 ps from the pin to the south bank's registers
   * - ``soft_valid``, ``soft_data``, ``soft_qjump``
     - func
     -
     - 695 ps
     - 343 ps from the north bank's registers to the pin
   * - ``reg_*``
     - func
     - 2.0 ns
     - 2.0 ns
     - the rest of the 4.0 ns ``cfg_clk`` period
   * - every port
     - shift
     - 3.0 ns
     - 3.0 ns
     - the rest of the 10 ns shift period

The demapper must sample ``soft_`` directly with no logic before its
registers, because the 695 ps outside leave only 343 ps inside after the
32 ps setup uncertainty. ``rst_n``, ``cfg_rst_n``, ``scan_in`` and
``scan_out`` have no functional budget. They are bounded at 1.0 ns from or
to their pins, which keeps the wire to their first or last stage short.

Reference arrival in the hand-off SDC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Our own constraints take the reference register from an SDC procedure of our
sign-off command when they are read. It is the register whose clock arrival
lies nearest the mean of its clock. A chip's timer has no such procedure, so
the hand-off SDC states that register's arrival as figures, measured on the
extracted wires of the same layout with one corner loaded at a time. There
is one file per mode and corner (``longan_func_SS.sdc``,
``longan_tile_shift_FF.sdc``), because the arrival moves with the corner.
Each file names the register and the commit it was measured on, and sets an
early and a late arrival for each clock. Max delays add the late arrival and
min delays the early one, which is how OpenSTA times a reference pin. The
file propagates the clocks itself and must be read with the SPEF of its own
corner. The figures of release 1.0 (de49e48), whose layouts are those of
01965c4 and of release 1.1, are:

.. list-table::
   :header-rows: 1

   * - level and mode
     - clock
     - SS, early and late
     - TT, early and late
     - FF, early and late
   * - block, func
     - ``clk``
     - 546.0, 624.1 ps
     - 419.8, 479.5 ps
     - 350.4, 399.8 ps
   * - block, func
     - ``cfg_clk``
     - 146.8, 172.8 ps
     - 108.3, 127.7 ps
     - 89.0, 104.2 ps
   * - block, shift
     - ``clk``
     - 539.8, 613.4 ps
     - 420.9, 477.5 ps
     - 352.2, 399.0 ps
   * - block, shift
     - ``cfg_clk``
     - 142.1, 163.4 ps
     - 108.8, 124.6 ps
     - 92.1, 105.2 ps
   * - tile, func
     - ``clk``
     - 140.9, 168.5 ps
     - 108.4, 128.9 ps
     - 92.0, 108.5 ps
   * - tile, shift
     - ``clk``
     - 132.5, 157.8 ps
     - 103.0, 121.8 ps
     - 88.3, 103.8 ps

``make check-handoff-sdc`` times each level from the hand-off's own files in
two clean OpenSTA sessions, one with our constraints and that procedure and one
with the hand-off SDC. The worst setup and hold slack of every port group
must agree within 1 ps at SS and FF. TT is written but not checked.

Supply
------

VDD and VSS are pins on M9 (57 straps of VDD and 58 of VSS, 1.9 um wide
and 306.7 um long). They are fed from bumps of 12 um pads. Each bump stands
on a crossing of its own net's M8 and M9 straps, and the bumps of each net
form a 43.2 um lattice, 98 per net:

.. list-table::
   :header-rows: 1

   * - net
     - bump centres x, um
     - bump centres y, um
   * - VDD
     - 20.36 + 43.2 i, i = 0 to 13
     - 31.16 + 43.2 j, j = 0 to 6
   * - VSS
     - 47.36 + 43.2 i, i = 0 to 13
     - 14.96 + 43.2 j, j = 0 to 6

The two lattices are offset by (27, -16.2) um, so no two pads come closer
than 22.9 um. The sign-off command feeds each bump at five points along
10 um of its M9 strap. ``flow/bumps.py`` writes these sites from the strap
settings of the top.

The static IR drop is limited to 3% per rail. The tile takes 0.6% of it and
the top's grid 2.4%, because the top's mesh carries the whole block's
current to the bumps and the two drops add. The chip's drop from its
supply to the bumps is outside this budget.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - sign-off
   * - tile
     - 0.6%
     - 0.45%, 3.1 mV
   * - top, VDD
     - 2.4%
     - 1.99%, 13.9 mV
   * - top, VSS
     - 2.4%
     - 2.01%, 14.0 mV

Resets
------

Both resets are asynchronous at their pins and active low. Each is
synchronized by a two-flop chain in its own domain, and everything behind
it is reset synchronously. The chip must keep both clocks running while a
reset is asserted.

- ``rst_n`` must be held low for at least 8 cycles of ``clk``. If it rises
  between two edges and the next rising edge is E1, the core registers are
  still held at E4 and run from E5. The first ``eq_`` transfer accepted is
  the one presented at E5.
- ``cfg_rst_n`` must be held low for at least 4 cycles of ``cfg_clk``. If it
  rises between two edges and the next rising edge is F1, the register port
  takes its first request at F3.

Either reset may be asserted alone. The core reset clears the loop to its
reset coefficients and the core's copy of the configuration, and holds a
commit or snapshot in flight until the core has left reset. The
configuration reset drops a transfer in progress without an acknowledge
and returns the shadow registers to their defaults, while the core keeps
running with its configuration. The interface notes (Longan-PPT interface,
resets) give the full behaviour of each.

Test
----

The macro has 132 scan chains:

- eight in each tile, ``scan_in[8t+c]`` to ``scan_out[8t+c]`` for chain c of
  tile t, each of 557 or 558 flops,
- three through the top's own flops on ``clk``, on bits 128 to 130, of
  1,262, 1,263 and 1,262 flops,
- one through the top's own flops on ``cfg_clk``, on bit 131, of 285 flops.

The lengths are traced through the routed netlists, and all 132 chains
shifted clean in simulation (own scan shift check).

In scan shift ``scan_en`` is 1 and both clocks run at 100 MHz. While
``scan_en`` is 1 every clock gate is open. The flops have no asynchronous
set or reset, so the chains shift whatever the reset pins do. The kit's
scan flops have only an inverted output, so a chain returns the shifted
pattern inverted when it holds an odd number of flops. ``scan_en`` must be
0 in functional operation, and the functional constraints hold it there.

Sign-off status
---------------

The block is signed off. Under the release bars of release 1.1 (1690559)
the tile gives SIGNOFF PASS with its own bench at its ports, which replays
the block's traffic at the tile's pins against a tile model, and then the
top gives SIGNOFF PASS (runs record "Release 1.1"). Every own check passes.

Quadrant handling
-----------------

The soft symbols come out in a frame that is a whole number of quarter turns
from the carrier. ``soft_qjump`` marks the first valid output after the frame
turned. The demapper's differential quadrant decoding removes the frame, as
in the synchronous QPSK receiver of Noé et al., "Realtime synchronous QPSK
transmission with DFB lasers", section 2.
