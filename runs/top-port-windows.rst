Top: port windows from the measured references, extraction as sign-off's, and repair that spends no met slack
==============================================================================================================

Release 1.1 closed the top at +4.4 ps of setup. The record "Top: setup repair
on global routes" traced the loss to the first sizing step of the setup repair
on global routes, and held back its fix because the port windows of the flow
came from estimates that were up to 12 ps off. This record covers the changes
of 599b543 and c9dd421 and the ECO changes after them, and the runs that
judged them. The layouts are built from the RTL, synthesis script and tile
flow of release 1.1, which did not change (the tile's sign-off figures equal
release 1.1's); every stage of the main build runs at eight threads.

What the timer does with a reference pin
----------------------------------------

A probe on the tile's routed netlist (one corner, the tile's SDC, a port delay
counted from the register that the SDC picks) showed how OpenSTA counts a port
budget from its reference:

- an input's setup counts from the reference's late clock arrival, its hold
  from the early one;
- an output's setup counts from the early arrival and its hold from the late
  one, and the pessimism of the clock path that the launching register shares
  with the reference is taken off;
- a second input or output delay with another reference pin, given with
  ``-add_delay``, stands beside the first, and the timer takes the strictest.

The flow of release 1.1 took the hold side of both port banks from the late
arrival at the fast corner, which is right for outputs and not for inputs,
and estimated both references instead of measuring them.

Port windows from the references of the layout (599b543)
--------------------------------------------------------

- After the clock tree and again before the ECO on extracted wires, the stage
  writes its netlist and the parasitics it times with, and a session of its
  own (``flow/port_reference.tcl``) reads them flat beside the tile's routed
  netlist and its parasitics for every copy, reads the project's SDC twice as
  the own flat timing check does, and writes the register that the SDC picks,
  its early and late clock arrival, and the arrival at the top-level driver of
  the clk pin of the tile that holds it. One session a corner.
- The flow cannot name a register inside a tile, so its flat delays count from
  that driver, plus the delay from the driver to the register that the flat
  session measured. The pessimism taken off an output's common clock path then
  ends at the tree's branch to that tile, as in the flat block.
- Beside them, each port gets a delay from sign-off's reference, the top's own
  rising-edge register nearest the mean of the top's registers at that corner,
  measured in the stage's session. The SDC's own entries, which count from the
  session's two-corner pick, are widened so that they never bind.
- The stage on global routes reuses the flat measurement of the clock-tree
  stage, with the driver's arrival on the global routes.

One delay serves both corners of a session. The flat entries are set for the
corner where they bind (setup at slow, hold at fast); at the other corner an
input's setup, an output's setup and an output's hold come out laxer than the
block, or stricter only at fast setup, where slack is ample. An input's hold
at slow came out stricter by the difference of the two corners' delays from
the driver to the register, about 40 ps, and the repairs padded the enables
of the south bank's clock gates for it (layout of 961e7f7). Since c9dd421 the
flat reference bounds an input's hold through sign-off's reference at the fast
corner, lowered by what the flat one lies earlier.

Extraction as sign-off extracts (c9dd421)
-----------------------------------------

The first layout of the new windows (961e7f7) read +7.5 ps of setup at SS in
``signoff run --only timing`` (``eq_valid`` into the south bank's clock gate
of lane 10) and +24.8 ps on the broadcast into tile 10, where the flow's own
timing of the same layout read +30.3 and +49.8 ps. The flow's timer given the
parasitics of that sign-off run read +7.3 and +24.5 ps, so the timer agreed
and the router's own extraction did not: it read the top's long buses 20 to
25 ps faster. The top is now extracted in OpenROAD from its DEF, with the
kit's rules and the kit's via resistance on each cut layer
(``flow/extract_def.tcl``), after routing and at the end, so that the ECO
mends what sign-off sees. (The +120.0 ps in the message of 599b543 was the
worst of the report's first path group, the scan_out bounds, not the block's
worst.)

Repairs that spend no met slack
-------------------------------

- Setup repair on global routes grows cells and changes no threshold
  (``-skip_size_down -skip_vt_swap``, 599b543), and since c9dd421 runs with
  area priced at 10 % of area for 1 % of the period, since at the default it
  stopped by its own rule with ends still failing and eight times the cells'
  area free.
- In the ECO, hold repair keeps 35 ps of setup on the ends it touches, and no
  repair there makes a cell smaller (``-skip_size_down``). The second start
  below showed why: the hold repair of scan shift, which runs with the
  functional constraints dropped, shrank a broadcast driver from
  ``CKINVDCx20`` to ``INVx2``, the slew repair behind it put a ``BUFx2`` on
  the long wire, and the broadcast into tile 10 read -75.4 ps.
- Setup repair also mends the hold that its own changes break, with no setup
  margin: on the layout of 961e7f7 that put a delay cell on ``eq_valid`` ahead
  of the south bank's clock gates, 35 ps of their setup, for a gating hold
  check at FF. The ECO now takes a delay cell out again where the path through
  it misses the setup margin and hold at both corners keeps its margin
  without it, one cell at a time, and fails if the block's worst setup came
  out worse.
- The hold margins at the ports and in the ECO are 7 ps, since sign-off now
  reads the same wires as the ECO and the job holds hold at FF to +5.7 ps.

Setup repair on global routes
-----------------------------

The repair's table on the build at 3ac0b60 (first start; slacks before
``final`` are the repair's own aim, which adds wire margin)::

      Iter | Removed | Resized | Inserted |  WNS     |   TNS   | Viol | Worst
         0 |       0 |       0 |        0 | -419.312 | -4235.1 |   53 | u_tile_10/coef_b_re[8]
        1s |       0 |    1399 |        0 | -284.529 | -2410.5 |   78 | u_tile_10/coef_b_re[8]
        2b |    1290 |    2307 |     2420 | -170.818 | -5039.4 |  156 | u_tile_10/coef_b_im[1]
        3r |    1290 |    2406 |     2420 | -117.919 | -4221.0 |  142 | u_in_bank.g_lane[4].u_gate.u_icg/ENA
       ...
     final |    1290 |    2443 |     2516 |  -47.637 |  -502.5 |   38 | u_matrix.correction[1][13]
   [INFO RSZ-0051] Resized 2443 instances: 2443 up, 0 up match, 0 down, 0 VT

No cell was made smaller or moved to another threshold. The count of failing
ends still rises after the first step, since grown cells load the stages
before them, but the buffering steps after it are kept. In release 1.1 the
same stage ended at -130.4 ps with 884 cells moved to a slower threshold and
288 shrunk. After global routing the stage reads -53.8 ps, the routed top
-29.0 ps on the new extraction, and the ECO's setup repair ends at +40.5 ps,
with 962 threshold changes and none smaller.

The tile's repair
-----------------

The tile's repair on global routes (``flow/route.tcl``, setup and hold in one
call) shows part of the same signature in this session's tile build::

      Iter | Resized |  WNS    |   TNS  | Viol
         0 |       0 |  -6.304 |  -14.6 |    4
       1sx |       0 | -13.390 | -255.1 |   32
        2b |    1546 |   3.137 |  -10.0 |    3
       ...
     final |    2749 |  13.372 |    0.0 |    0
   [INFO RSZ-0051] Resized 2749 instances: 617 up, 0 up match, 312 down, 1820 VT

The first sizing step raised the failing ends from 4 to 32, as at the top, but
the repair took it back by its own rule (``x``), so its damage was not kept;
later steps shrank 312 cells and changed 1,820 thresholds, in both directions.
We tried the same rule on the tile, each trial from the tile's placement in a
build folder of its own, with ``signoff run --only timing`` on the result:

.. list-table::
   :header-rows: 1

   * - tile flow
     - flow's final setup / hold at FF
     - sign-off setup at SS / hold at FF
     - cell area, SLVT share
   * - as released (1.1, and unchanged here)
     - +11.9 / +10.4 ps
     - +11.1 / +10.1 ps
     - 4,484.6 um2, 17.5%
   * - repair with ``-skip_size_down -skip_vt_swap``
     - +17.8 / +10.3 ps
     - +14.5 / +10.0 ps
     - 4,475.7 um2, 17.0%
   * - same, hold margin 11 ps before extraction
     - +7.7 / +11.0 ps
     - not run
     - 4,480.6 um2, 17.0%
   * - same, ECO hold margin 10.5 ps
     - +17.8 / +10.6 ps
     - +15.1 / +10.0 ps
     - not read

The rule gains 3.4 to 4.0 ps of setup at sign-off and takes 0.1 ps of hold:
the worst hold ends at FF are scan-in pins of the window unit's registers,
which the repair before extraction pads to its 10 ps margin and sign-off's
extraction reads 0.1 to 0.6 ps lower, whatever the ECO's own margin. A higher
margin before extraction moved the tile to another start and lost setup. The
tile's targets of this release are setup no worse than +11.1 ps and hold no
worse than +10.1 ps; the released flow meets both and the rule misses the
second by 0.1 ps, so the tile was left as it was, and its views, which the top
reads, are unchanged. The tile's ECO still works on the router's own
extraction (the top's change above was not carried into the tile, whose
sign-off passes on the sign-off command's extraction); that stays listed.

Results
-------

The first start is the main build at 3ac0b60, timed by ``make signoff``'s
run of the sign-off command on the top (``--record``; its full verdict is in
runs record "Release 1.2"). Figures in ps; setup at SS, hold at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - layout of 961e7f7 (windows and repair rule only)
     - 3ac0b60, first start
     - target of this job
   * - top sign-off, func setup
     - +4.4 (broadcast into tile 10)
     - +7.5 (``eq_valid`` into a south-bank clock gate)
     - +38.1 (``eq_data[268]`` into ``u_in_bank.g_lane[8]``)
     - >= +30
   * - top sign-off, func hold
     - +5.7
     - +12.1
     - +7.8 (scan-in of ``u_broadcast.reset_n_q``)
     - >= +5.7
   * - top sign-off, shift hold
     - +3.0
     - +12.1
     - +7.8
     - >= +3.0

The own flat timing check on that build (``make own-checks``): setup +21.2 ps
(inside ``u_tile_0``, as in release 1.1), ``soft_`` outputs +36.2 ps,
``eq_`` inputs +36.7 ps, hold at FF +7.8 ps in both modes (scan-in of
``u_broadcast.reset_n_q``). Its references against those the ECO set the
port windows from (``make port-reference-table``)::

   bank   ports          check  corner arrival   flow, ps  flat check, ps   diff
   south  eq_ inputs     setup  slow   late         622.6           622.6    0.0
   south  eq_ inputs     hold   fast   early        369.7           369.1    0.6
   north  soft_ outputs  setup  slow   early        540.5           539.9    0.6
   north  soft_ outputs  hold   fast   late         423.2           423.2   -0.0

They agree within 0.6 ps. The check picks other registers than the flow did
(``u_tile_1/u_decide.g_line[6].line_q[48]`` at slow and
``u_tile_9/u_error.grad_phase[12]`` at fast), since the ECO's cells and the
final extraction move every arrival a little and many registers lie within
a picosecond of the mean; their arrivals are what counts.

A second start
--------------

The same flow from another placement seed (``TOP_PLACE_SEED=2``, the global
placer's ``-random_seed``; the clock tree builder takes no seed), in a build
folder of its own from the same synthesized netlist and tile. Its floorplan,
grid and scan swap are byte for byte those of the first start. Its stages ran
at eight threads up to the routed stage and at four in the ECO, beside other
runs. Timed with ``signoff run signoff/longan.toml --only timing`` (own
``--out``):

.. list-table::
   :header-rows: 1

   * - figure
     - first start (seed 1)
     - second start (seed 2)
   * - repair on global routes, start and end in its own aim
     - -419.3 to -47.6
     - -205.9 to -5.5
   * - after global routing, setup at slow
     - -53.8
     - -42.1
   * - routed, before the ECO, setup at slow
     - -29.0
     - -1.3
   * - ECO's setup repair, end
     - +40.5
     - +23.3
   * - sign-off, func setup at SS
     - +38.1
     - -1.5 (``eq_valid`` into the clock gate of lane 10)
   * - sign-off, func hold at FF
     - +7.8
     - +4.3
   * - sign-off, shift hold at FF
     - +7.8
     - +4.3

The two starts differ by 39.6 ps of setup, more than the 15 ps that the job
allows before a release, so this layout is not released. Why, as far as read:

- Both starts' worst ends lie on ``eq_valid``, which enables the sixteen
  clock gates of the south bank and also reaches the bank's registers. The
  gates take their clock about 120 ps before the registers behind them
  (467 ps at SS in the first start, 449 ps in the second), so ``eq_valid``
  must reach every gate across the bank's 560 um in about 340 ps, while its
  hold to the bank's registers, which clock late, needs delay. In the second
  start hold repair put a delay cell (``HB1xp67``, 38.9 ps at SS) on the
  port's own net, ahead of both, which the ECO cannot take out without
  breaking that hold; in the first start no such cell stands there.
- The broadcast into tile 10, the tile farthest from the control column,
  reads +22.4 ps in the second start (flow's timing on the new extraction)
  against more than +50 in the first.
- The second start's ECO first read -75.4 ps on the broadcast into tile 10,
  which showed the hold repair of scan shift shrinking a broadcast driver;
  no repair of the ECO makes a cell smaller since 3ac0b60.

What would act on the first cause, not yet tried: hold padding of
``eq_valid`` on the branch to the bank's registers alone, or a tree for
``eq_valid`` from the middle of the bank. Both change the netlist around one
port and need their own runs.
