Top: setup repair on global routes
==================================

The release run at 01965c4 closed the top with +4.4 ps of setup slack,
against +37.1 ps at 95bce81. Its repair on global routes had ended at
-130.4 ps on ``u_matrix.state[0][19]`` to ``u_matrix.squares[17]``, a path
that met before the repair, where the run at 95bce81 had ended at +22.4 ps.
The ECO on extracted wires then had to win back most of the block, and its
last few picoseconds on the broadcast into ``u_tile_10``.

Cause
-----

We repeated the global-route stage of the release run from its own clock
tree database, at the same eight threads, and got the same figures and the
same path report, byte for byte. The repair's table shows what happened::

      Iter | Resized |  WNS     |  TNS    | Viol | Worst
         0 |       0 | -290.701 | -2963.3 |   43 | u_tile_10/coef_b_re[8]
        1s |    2141 | -191.971 | -7351.8 |  116 | u_tile_10/coef_b_re[8]
       2bx |    2141 | -191.971 | -7351.8 |  116 | u_tile_4/ctl_grad_en
        3r |    2141 | -191.803 | -7364.5 |  115 | u_tile_10/coef_b_re[8]
       30f |    2141 | -191.803 | -7364.5 |  115 | u_tile_10/coef_b_re[8]
   [INFO RSZ-0051] Resized 2170 instances: 998 up, 0 up match, 288 down, 884 VT
   [INFO LPN-0116] The worst path runs from u_matrix.state[0][19] to
                   u_matrix.squares[17], with slack -129.651.

(slacks before the row ``final`` are the repair's own aim, which adds wire
margin). The first step sizes every cell for slack and area together. It
lowered the worst end but nearly tripled the count of failing ends, from
43 to 116, because it moved 884 cells to a slower threshold and shrank 288
on paths that met. The cells of the failing ``u_matrix`` path show it: in
the clock-tree database ``_33990_``, ``_34044_``, ``_34045_`` and
``_34047_`` are ``FAx1_ASAP7_75t_L`` and ``_34046_`` is ``INVx1_ASAP7_75t_L``,
and after the repair all five are the RVT cells of the same size. The
buffering step that follows was taken back, the rebuild gained 0.2 ps, and
the repair ended by its own rule that further steps gained less than they
cost. At 95bce81 the same first step was followed by a rebuild that gained
20 ps, so the buffering steps after it were kept and mended the paths that
the first step had slowed. Which of the two happens depends on the start,
and the clock and port changes of a7c1b79 gave another start.

Trials
------

Each trial is the global-route stage alone, from a saved clock-tree
database, at eight threads. "Release" is the release run's database; "other
start" is the database of a full run with a lower price of area at every
stage, which gave a different placement and tree.

.. list-table::
   :header-rows: 1

   * - start
     - repair of setup on global routes
     - WNS after repair, ps
     - TNS, ps
   * - release
     - as released
     - -130.4
     - -4514.4
   * - release
     - area priced low (``set_opt_config -area_per_period 10``)
     - +14.1
     - 0
   * - release
     - changes of a few cells at a time (``-few_cells``)
     - -88.4
     - -2623.5
   * - release
     - no cell made smaller (``-skip_size_down``)
     - -124.6
     - -3470.5
   * - release
     - no cell made smaller, no threshold changed
     - -40.6
     - -342.0
   * - other start
     - as released
     - -140.5
     - -3800.4
   * - other start
     - no cell made smaller
     - -100.8
     - -2432.8
   * - other start
     - no cell made smaller, no threshold changed
     - -50.9
     - -225.7

The low price of area closed the release database but, set at every stage,
led to a start from which the same first step made the worst end worse
(-181.8 to -248.4 ps in the repair's aim) and the repair ended at -140.5 ps,
so it does not act on the cause. Keeping the first step from shrinking cells
and from changing thresholds acts on it directly, and gains about 90 ps at
both starts.

Trial of the fix, and why it was not taken
------------------------------------------

We ran the top again from its floorplan with the setup repair on global
routes given ``-skip_size_down -skip_vt_swap`` in ``flow/top_route.tcl``, so
that cells there can only grow. The stages up to the clock tree are
identical to the release run's. The repair then ended at -40.6 ps, the
routed layout at -19.1 ps before the ECO, and the sign-off command read the
finished top at +56.4 ps of setup, against +4.4 ps. The top's own cells
grew from 5,082.6 to 5,232.2 um2 and their SLVT share fell from 10.2% to
6.9%.

Hold at the ports at FF did not follow. The port windows of the flow take
both references from estimates (the tiles' pin arrival plus their latency
in place for the flat block, and the register nearest the mean with the
slow and fast corners loaded for sign-off). On the new layouts those
estimates were off by up to 12 ps, and the port paths, which the repair
pads to exactly their margin, missed by that much. Raising the margin
moved the miss to the soft_ outputs' setup, whose window is only about
30 ps wide flat:

.. list-table::
   :header-rows: 1

   * - layout
     - port hold margin, eq_ / soft_
     - sign-off setup / hold at FF
     - flat setup / hold at FF
   * - release run (01965c4)
     - 5 / 5 ps
     - +4.4 / +5.7 ps
     - +21.2 / +7.2 ps
   * - with the fix
     - 5 / 5 ps
     - +56.4 / -4.3 ps (``eq_data[293]``)
     - +21.2 / +5.2 ps
   * - with the fix
     - 15 / 5 ps
     - +54.8 / +7.7 ps
     - +21.2 / -6.4 ps (``soft_valid``)
   * - with the fix
     - 15 / 15 ps
     - not run
     - -0.8 (``soft_data[346]``) / +7.2 ps

Each of the three layouts with the fix fails one check that the release
layout passes, so release 1.0 keeps the flow of 01965c4 and its layout,
which meets every timing check after the ECO on extracted wires (+4.4 ps).
The cause stands in the flow. The change that removes it is the one above,
and it can be taken once the port windows are set from the flat reference
as the own check measures it, not from estimates, so that the repair meets
the soft_ window at both ends on any layout. The sign-off runs of the
trials were ``--only slack,electrical,clocks`` and ``--only slack,clocks``
with their own output folders. The power, IR and physical checks were not
run on them.
