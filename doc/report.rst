Longan-PPT power and timing report
==================================

Longan-PPT is an ASAP7 hard macro at 935 MHz with sixteen instances of
``longan_tile`` under the control top ``longan``. This report gathers its
timing, power and implementation figures for the hand-off. Release 1.2
(191c641) holds the RTL of design review R24 (the loop phase advances with
the blocks that pass); ``make release`` from a clean clone of it gives
SIGNOFF PASS at both levels under the release bars, with every own check
and the target check passing.

Each figure names one of these runs. The tile's netlist is the same before
and after R24, so its layout and timing equal those of releases 1.0 and
1.1. The top was laid out again from the RTL of R24; ``make signoff`` at
7ea9994 and the release run gave the same figures.

.. list-table::
   :header-rows: 1

   * - run
     - what was run
   * - tile sign-off
     - the sign-off command on the tile, inside ``make release`` at 191c641 (release 1.2); the same figures in ``make signoff`` at 7ea9994
   * - top sign-off
     - the sign-off command on the top, tiles by their Liberty views, inside ``make release`` at 191c641; the same figures in ``make signoff`` at 7ea9994
   * - own checks
     - the project's own checks inside ``make release`` at 191c641
   * - release 1.1
     - ``make release`` at 1690559, for the figures that name it

Timing
------

Per level
~~~~~~~~~

Setup is at SS and hold at FF, with 5% OCV, in both modes. TNS is zero in
every case.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup WNS
     - hold WNS
     - worst path
     - run
   * - tile
     - func
     - +11.1 ps
     - +10.1 ps
     - setup inside the error unit
     - tile sign-off
   * - tile
     - shift
     - +6,743.1 ps
     - +10.1 ps
     -
     - tile sign-off
   * - top, tiles by their views
     - func
     - +52.7 ps
     - +4.3 ps
     - setup ``u_matrix.squares[17]`` to ``u_matrix.correction[1][9]``, hold ``eq_data[306]`` to ``u_in_bank.g_lane[9]``
     - top sign-off
   * - top, tiles by their views
     - shift
     - +704.1 ps
     - +4.3 ps
     - setup on the crossing from ``cfg_clk`` (``u_regs.mu_b[4]``), hold as in func
     - top sign-off

The top's flow sets its port windows from the references measured on the
layout, extracts as sign-off extracts, and repairs without spending met
slack (runs record "Top: port windows from the measured references,
extraction as sign-off's, and repair that spends no met slack"). Release 1.1
read +4.4 / +5.7 ps in func and +689.6 / +3.0 ps in shift.

Flat
~~~~

Both levels' routed netlists are timed together, each tile with its own
parasitics under its instance path (own flat timing check). The top's
parasitics come from its extraction in OpenROAD, the tile's from the
router's. 173 drivers have no parasitics, none with a load, and the check
fails on any driver without parasitics that has a load. The own check
``net_parasitics`` reads every loaded net of each level's routed netlist
against that level's SPEF: 35,532 in the tile and 45,416 in the top, all
annotated at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - func
     - SS
     - +21.2 ps
     - +23.9 ps
   * - func
     - FF
     - +182.1 ps
     - +9.8 ps
   * - shift
     - SS
     - +704.1 ps
     - +23.9 ps
   * - shift
     - FF
     - +857.4 ps
     - +8.4 ps

Worst path of each group in functional mode, flat. A crossing is bounded at
1.0 ns and has no hold check.

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS
     - path
     - hold at FF
     - path
   * - input to register, ``eq_``
     - +89.3 ps
     - ``eq_data[423]`` to ``u_in_bank.g_lane[13]``
     - +17.1 ps
     - ``eq_data[306]`` to ``u_in_bank.g_lane[9]``
   * - input to register, ``reg_``
     - +1,110.9 ps
     - ``reg_addr[11]`` to ``u_regs.reg_rdata``
     - +13.2 ps
     - ``reg_wdata[25]`` to ``u_regs.a_init_im``
   * - register to register
     - +21.2 ps
     - inside ``u_tile_5``, ``u_error.cos_10`` to ``w_im_11``
     - +9.8 ps
     - ``u_out_bank.g_lane[1].lane_data[4]`` to the scan-in of ``lane_data[9]``
   * - register to output, ``soft_``
     - +32.1 ps
     - ``u_out_bank.g_lane[10]`` to ``soft_data[258]``
     - +17.3 ps
     - ``u_out_bank.g_lane[11]`` to ``soft_data[268]``
   * - register to output, ``reg_``
     - +1,591.6 ps
     - ``u_regs.reg_rdata[13]``
     - +65.4 ps
     - ``u_regs.reg_rdata[27]``
   * - crossing, ``clk`` to ``cfg_clk``
     - +796.6 ps
     - ``u_bridge.snap_defaults`` to ``u_regs.snap_defaults``
     -
     -
   * - crossing, ``cfg_clk`` to ``clk``
     - +704.1 ps
     - ``u_regs.mu_b`` to ``u_bridge.mu_b``
     -
     -

The top's flow sets the port windows from both references, the flat
block's (a tile register at the mean clock arrival of all registers) and
sign-off's (the top's own register nearest the mean of the top's), measured
on the layout, and the timer takes the strictest of them. On the build of
7ea9994 the flat check's references lie within 0.5 ps of those the flow used
(``make port-reference-table``). Release 1.1's figures were +4.4 ps of
setup at the top and +24.5 ps on the ``soft_`` outputs flat.

Power
-----

Standard-cell power at TT over the last 1,024 cycles of each bench run
(own block power check):

.. list-table::
   :header-rows: 1

   * - part
     - workload
     - half rate
     - idle
     - half / full
     - idle / full
   * - sixteen tiles
     - 300.75 mW
     - 171.85 mW
     - 10.11 mW
     - 57.14%
     - 3.36%
   * - one tile, lane selected (0, 4, 8, 12)
     - 22.31 to 22.56 mW
     - 12.59 to 12.66 mW
     - 0.63 mW
     - 56.09 to 56.42%
     - 2.80 to 2.83%
   * - one tile, lane not selected
     - 17.43 to 17.65 mW
     - 9.71 to 10.19 mW
     - 0.63 mW
     - 55.69 to 57.97%
     - 3.58 to 3.63%
   * - top, its own cells
     - 32.41 mW
     - 22.05 mW
     - 2.44 mW
     - 68.05%
     - 7.52%
   * - block
     - 333.15 mW
     - 193.90 mW
     - 12.55 mW
     - 58.20%
     - 3.77%
   * - limit, block
     -
     -
     -
     - 60%
     - 15%

The bench runs each of the workload, half-rate and idle cases on the RTL
while a recorder writes every port of each of the sixteen tile instances on
every cycle. Each tile has its own symbols, its own neighbours' window
vectors and its own ``ctl_grad_en``, so only lanes 0, 4, 8 and 12 run their
error units under the default lane mask. Each recording is replayed on the
routed tile netlist from a random state, every output that the RTL defines
is compared from 32 cycles after reset, and the activity is taken over the
last 1,024 cycles. The top's own cells take the same bench runs on the
routed top netlist with the tiles as RTL, which the replays show to drive
the same values at every compared output. Their power is the top's report
less the tiles, read as their TT Liberty views. The block is the sum of the
sixteen tiles and the top for each run, and the ratios are ratios of those
sums. The sum leaves out the switching of the top's nets that the tiles
drive (3.38 mW on the workload, 2.15 mW at half rate, none in idle), which
the replays count only as the tile SDC's 5 fF port load. The own top power
check runs the bench on the whole routed block at once and reads 335.29,
195.11 and 12.54 mW, or 58.19% and 3.74%.

The top's own cells alone reach 68.05% at half rate. Which of its units keep
that power up was not traced. The limit applies to the whole block, which
meets it with 1.8 points to spare.

Sign-off reads 21.92 mW for the tile (tile sign-off, its own bench replaying
tile 0 of the block's workload) and 382.9 mW for the block on the workload
(top sign-off). The block figure counts every tile at the tile
run's 21.92 mW, near the 22.3 to 22.6 mW of a selected lane here,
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
     - 18,150
     -
     - tile sign-off, top sign-off
   * - cells, counted by sign-off
     -
     -
     - 436,992
     - top sign-off
   * - cells, routed, without fill
     - 30,339
     - 39,148
     - 524,572
     - own checks
   * - SLVT share of cells (at most 35%)
     - 18.1%
     - 10.5%
     - 17.5%
     - own checks
   * - flops behind clock gates (at least 92%)
     - 98.74% of 4,459
     - 96.51% of 4,072
     -
     - own checks
   * - utilization (58%)
     - 57.79%
     -
     -
     - tile sign-off, own checks
   * - die
     - 130.464 x 62.64 um
     -
     - 622.08 x 311.04 um
     - frozen outline

Clock insertion delay at SS, without derates (own clock checks):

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
     - 593.7 ps
     - 573.8 to 618.6 ps
     - 44.8 ps
     - 595 ps, skew at most 100 ps
   * - south bank
     - 514
     - 594.4 ps
     - 583.0 to 602.0 ps
     - 11.4 ps from its mean
     - at most 25 ps
   * - north bank
     - 430
     - 594.1 ps
     - 582.8 to 611.8 ps
     - 17.7 ps from its mean
     - at most 25 ps
   * - a tile's own tree
     - 4,459
     - 160.4 ps
     - 147.3 to 170.0 ps
     - 22.7 ps
     - at most 280 ps, skew at most 50 ps

At FF the flat mean is 401.7 ps with 43.3 ps of skew (own flat timing
check). The mean is held to 595 ps within 10 ps (Longan-PPT specification,
insertion delay). The tile sign-off reads 154.1 ps and 20.5 ps for the tile's tree.

Block Liberty view and flat timing at the ports
-----------------------------------------------

The block's Liberty views (hand-off) are timed alone under a wrapper, with
ideal 20 ps edges at the pins and 5 fF loads (``make view-ports`` on the
build of 7ea9994). The second column sets the SDC's BUFx4 port driver on
``clk`` and ``cfg_clk``, which the flat check counts and the views leave out
on purpose, because the chip drives those pins from its own tree.

.. list-table::
   :header-rows: 1

   * - figure
     - corner
     - Liberty view
     - view with the SDC's port driver
     - flat
   * - ``eq_`` setup time
     - SS
     - -133.5 ps
     - -135.4 ps
     - -134.9 ps
   * - ``reg_`` setup time
     - SS
     - 609.2 ps
     - 605.1 ps
     - 606.0 ps
   * - ``soft_`` clock-to-output, latest
     - SS
     - 819.4 ps
     - 826.8 ps
     - 826.3 ps
   * - ``reg_`` clock-to-output, latest
     - SS
     - 396.6 ps
     - 411.2 ps
     - 410.4 ps
   * - ``eq_`` hold time
     - FF
     - 345.6 ps
     - 337.5 ps
     - 340.8 ps
   * - ``reg_`` hold time
     - FF
     - 56.7 ps
     - 61.4 ps
     - 61.6 ps
   * - ``soft_`` clock-to-output, earliest
     - FF
     - 463.2 ps
     - 463.8 ps
     - 463.9 ps
   * - ``reg_`` clock-to-output, earliest
     - FF
     - 173.6 ps
     - 177.8 ps
     - 177.5 ps

The flat column is the flat check's worst port paths (pin to register with
the register's setup or hold time, or clock pin to output with the derate
divided out), from ``make flat-port-figures`` on the build of release 1.2.
The view with the port driver comes within 1 ps of it except the ``eq_``
hold time, 3.3 ps lower in the view; the views alone differ by up to 14 ps.
The view columns were worked out on the build of 7ea9994 and not again on
the release build.

Scope of the sign-off checks
----------------------------

The sign-off command prints what its checks leave out, and the figures above
stand within these limits. The notes are from the runs inside
``make signoff`` at 7ea9994.

- DRC runs the kit's deck on windows that a seed draws, not on the whole
  die: 36 of the tile's 98 windows and 404 of the top's 2,016 at the
  default draw. Markers in the rules that stock blocks also break (8 rules
  in the tile, 14 in the top) are not judged. Further draws are recorded
  in the runs (DRC windows by seed).
- LVS has no device extraction on ASAP7. The GDS's metal and vias are
  traced to the cells' pins, for shorts and opens, and at the top the tile
  is traced to its pins and not looked into.
- The RTL comparison runs with ``scan_en`` = 0 only, and the scan outputs
  are not compared. 1,101 of the tile's 13,717 compare points
  (``u_error.ey_12`` and others) and 85 of the top's 22,139
  (``u_matrix.correction`` and others) rest on 64 random runs of 20,000
  cycles, not on a proof.
- Power takes its activity from a simulation without cell delays, so glitch
  power is left out.

Not run
-------

- Power at SS or FF, and power with a lane mask other than the default
  (lanes 0, 4, 8 and 12 selected).
- The worst path of each group inside each level alone. The per-level
  table gives the sign-off command's worst paths, and the group table is
  flat.
