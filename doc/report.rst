Longan-PPT power and timing report
==================================

Longan-PPT is an ASAP7 hard macro at 935 MHz with sixteen instances of
``longan_tile`` under the control top ``longan``. This report gathers its
timing, power and implementation figures for the hand-off. The block is not
signed off, so every table will be filled again from the final sign-off
run.

Each figure names one of these runs:

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - layout
   * - tile sign-off
     - whole run of the sign-off command on the tile, as recorded at 7771663
     - tree of a5ef122
   * - top sign-off
     - whole run of the sign-off command on the top, tiles by their Liberty views, as above
     - 95bce81
   * - own checks
     - the project's own checks as in this commit, run one by one with their make targets
     - rebuild of both levels from 5d0e4a9, which holds the design, constraints and layout scripts of 95bce81

Timing
------

Per level
~~~~~~~~~

The whole runs keep one worst figure over both modes. Setup is at SS and
hold at FF, with 5% OCV.

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS
     - setup TNS
     - hold WNS
     - run
   * - tile
     - +11.1 ps
     - 0
     - +10.1 ps
     - tile sign-off
   * - top, tiles by their views
     - +37.1 ps
     - 0
     - +8.4 ps
     - top sign-off

The split by mode and the worst path of each group at each level were not
kept from those runs. They will be taken from the final run.

Flat
~~~~

Both levels' routed netlists are timed together, each tile with its own
parasitics under its instance path (own flat timing check, own checks run).
166 drivers have no parasitics, within the check's allowance of 400.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func
     - SS
     - -16.8 ps
     - -78.1 ps
     - +25.3 ps
     - 0
   * - func
     - FF
     - +166.8 ps
     - 0
     - +8.6 ps
     - 0
   * - shift
     - SS
     - +678.1 ps
     - 0
     - +25.3 ps
     - 0
   * - shift
     - FF
     - +854.4 ps
     - 0
     - +8.6 ps
     - 0

Worst path of each group in functional mode, flat (own checks run). A
crossing is bounded at 1.0 ns and has no hold check.

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS
     - path
     - hold at FF
     - path
   * - input to register
     - +39.5 ps
     - ``scan_in[7]`` to a tile 0 chain (1.0 ns bound)
     - +13.4 ps
     - ``eq_data[457]`` to ``u_in_bank.g_lane[14]``
   * - input to register, ``eq_``
     - +66.7 ps
     - ``eq_data[260]`` to ``u_in_bank.g_lane[8]``
     - +13.4 ps
     - as above
   * - register to register
     - +21.2 ps
     - inside ``u_tile_0``, ``u_error.cos_10`` to ``w_im_11``
     - +8.6 ps
     - ``u_out_bank`` scan path between lanes 4 and 9
   * - register to output
     - -16.8 ps
     - ``u_out_bank.g_lane[14]`` to ``soft_data[344]``
     - +11.5 ps
     - ``u_out_bank.g_lane[1]`` to ``soft_data[31]``
   * - crossing, ``clk`` to ``cfg_clk``
     - +773.7 ps
     - ``u_bridge.snap_coef`` to ``u_regs.snap_coef``
     -
     -
   * - crossing, ``cfg_clk`` to ``clk``
     - +678.1 ps
     - ``u_regs.a_init_im`` to ``u_bridge.a_init_im``
     -
     -

In shift every group has at least 678 ps of setup slack at SS, the least
on the crossing from ``cfg_clk`` to ``clk``, and the hold WNS is the same
8.6 ps as in functional mode.
The soft-symbol miss and its cause are in the run record on the flat timing
of the soft-symbol ports.

Power
-----

Standard-cell power at TT over the last 1,024 cycles of each bench run
(own block power check, own checks run):

.. list-table::
   :header-rows: 1

   * - part
     - workload
     - half rate
     - idle
     - half / full
     - idle / full
   * - sixteen tiles
     - 300.68 mW
     - 171.84 mW
     - 10.11 mW
     - 57.15%
     - 3.36%
   * - one tile, lane selected (0, 4, 8, 12)
     - 22.32 to 22.56 mW
     - 12.59 to 12.66 mW
     - 0.63 mW
     - 56.09 to 56.39%
     - 2.80 to 2.83%
   * - one tile, lane not selected
     - 17.43 to 17.65 mW
     - 9.71 to 10.19 mW
     - 0.63 mW
     - 55.69 to 58.01%
     - 3.58 to 3.63%
   * - top, its own cells
     - 33.63 mW
     - 22.53 mW
     - 2.20 mW
     - 67.00%
     - 6.54%
   * - block
     - 334.31 mW
     - 194.37 mW
     - 12.31 mW
     - 58.14%
     - 3.68%
   * - limit, block
     -
     -
     -
     - 60%
     - 15%

Each tile's routed netlist replays the ports that its instance saw in the
bench on the RTL, with every output compared. The top's own cells take the
bench with the tiles as RTL, and the tiles, read as their Liberty views, are
taken off its report. This leaves out the switching of the top's nets that
the tiles drive (2.83 mW on the workload, 1.82 mW at half rate, none in
idle), which the replays count only as the tile SDC's 5 fF port load. The
own top power check runs the bench on the whole routed block at once and
reads 335.92, 195.26 and 12.31 mW, or 58.13% and 3.66% (own checks run),
within 0.5% of the sum on the workload.

The top's own cells alone reach 67% at half rate. Most of their power is
combinational (24.2 mW of 33.6 mW on the workload, 16.3 mW at half rate),
and which units keep it up was not traced. The limit applies to the whole
block, which meets it with 1.9 points to spare.

Sign-off reads 21.98 mW for the tile (tile sign-off) and 384.5 mW for the
block on the workload (top sign-off). The block figure counts every tile at
the tile run's 21.98 mW, near the 22.3 to 22.6 mW of a selected lane here,
while twelve of the sixteen lanes are not selected by default.

Implementation
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top, own cells
     - block
     - run
   * - cells, synthesized
     - 26,187
     - 18,083
     -
     - tile sign-off, top sign-off
   * - cells, counted by sign-off
     -
     -
     - 436,925
     - top sign-off
   * - cells, routed, without fill and taps
     - 30,339
     - 40,087
     - 525,511
     - own checks run
   * - SLVT share of cells (at most 35%)
     - 18.10%
     - 9.93%
     - 17.48%
     - own checks run
   * - flops behind clock gates (at least 92%)
     - 98.74% of 4,459
     - 96.51% of 4,072
     -
     - own checks run
   * - utilization (58%)
     - 57.79%
     -
     -
     - own checks run
   * - die
     - 130.464 x 62.64 um
     -
     - 622.08 x 311.04 um
     - frozen outline

Clock insertion delay at SS, without derates (own clock checks, own checks
run):

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - mean
     - range
     - skew or spread
     - target
   * - every core register, flat
     - 75,131
     - 584.2 ps
     - 567.8 to 628.5 ps
     - 60.8 ps
     - 595 ps, skew at most 100 ps
   * - south bank
     - 514
     - 607.8 ps
     - 598.2 to 615.6 ps
     - 9.6 ps from its mean
     - at most 25 ps
   * - north bank
     - 430
     - 598.1 ps
     - 584.5 to 616.1 ps
     - 18.0 ps from its mean
     - at most 25 ps
   * - a tile's own tree
     - 4,459
     - 160.4 ps
     - 147.3 to 170.0 ps
     - 22.7 ps
     - at most 280 ps, skew at most 50 ps

At FF the flat mean is 392.3 ps with 44.0 ps of skew (own flat timing
check). The tile sign-off reads 154.1 ps and 20.5 ps for the tile's tree.

Block Liberty view and flat timing at the ports
-----------------------------------------------

The block's Liberty views (SS, TT, FF) are not built at 5d0e4a9. Their port
slack will be set beside the flat check's from the final run.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - Liberty view, setup at SS
     - flat, setup at SS
     - Liberty view, hold at FF
     - flat, hold at FF
   * - ``eq_`` in
     - 480 ps
     - to be filled
     - +66.7 ps
     - to be filled
     - +13.4 ps
   * - ``soft_`` out
     - 695 ps
     - to be filled
     - -16.8 ps
     - to be filled
     - +11.5 ps
   * - ``reg_`` in
     - 2.0 ns
     - to be filled
     - +1,148.1 ps
     - to be filled
     - +15.6 ps
   * - ``reg_`` out
     - 2.0 ns
     - to be filled
     - +1,595.4 ps
     - to be filled
     - +63.9 ps

Not run
-------

- No whole sign-off run was made on the rebuild. Its figures above come
  from the own checks alone.
- The split by mode and the worst path of each group per level, which the
  whole runs did not keep.
- The block's Liberty views and their port figures.
- Power at SS or FF, and power with the lane mask other than its default
  (lanes 0, 4, 8 and 12 selected).
