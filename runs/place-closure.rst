Placement closure of the top
============================

The placed top missed the slow corner by 1,158 ps. Placement was
timing-driven, but no repair ran after it, and the long nets between the
tiles and the control column stood unbuffered or with buffers planned for
slew alone. Two causes stood apart in the reports.

- Scan ports in ``func``. The SDC gave the scan ports the budgets of the data
  ports on the same clock (480 ps in, 695 ps out), although the specification
  gives them no functional budget, and the SI arcs of the scan flops are timed
  in ``func`` as well. The worst endpoints were scan ports and SI pins of the
  top's own chains, whose ends lay up to 600 um from their east-edge pins.
- Long functional wires. The gradient bus of lane 10 into ``u_reduce``, the
  coefficient broadcast into the far tiles and ``win_next2`` into
  ``u_tile_9`` missed by up to 691 ps.

Worst endpoints before, slow corner, ideal clocks::

    scan_out[128] (output)                343.00 1501.13 -1158.13 (VIOLATED)
    u_out_bank.stage_quadrant[10][1]$_DFF_P_/SI  989.45 2064.61 -1075.16 (VIOLATED)
    scan_out[108] (output)                343.00 1362.82 -1019.82 (VIOLATED)

Fixes
-----

- The scan ports are bounded like asynchronous inputs in ``func``:
  ``set_max_delay 1000 -ignore_clock_latency`` from ``scan_in*`` and to
  ``scan_out*``, with ``set_false_path -hold``. A plain input delay of 0 was
  tried first, and the early sign-off run failed it, because no port entry of
  the limits gives the scan ports a functional ``input_ns``. Shift keeps its
  3.0 ns budget.
- Detailed placement now buffers the ports, repairs slew, load and long wires
  with ``scan_en`` freed from its case analysis (so it gets a buffer tree),
  legalizes, and repairs setup on placement parasitics before the final
  legalization.
- The top estimates signal wires with the M6 and M7 values, in global
  placement, repair and the placed report alike. The first repair ran with
  those values while the report used the kit's average, which read -72 ps on
  the same layout.
- The chain order now starts and ends each chain at the edge that holds its
  scan pins, and the pins of the top's three clk chains share the east edge
  in the order of their strips. The tile's chains end within 4 to 59 um of
  their pins. The cfg_clk chain and the middle clk chain of the top lie
  wholly in the control column, so their ends stay about 600 um from the
  east edge.
- Each tile's slice of ``eq_data`` and ``soft_data`` is pinned on the edge
  below or above the tile's column, a quarter of the column for each row.
  Before, the pins of one lane lay scattered over up to 540 um of the south
  edge, and the lane's registers and clock gate with them.
- The router's repairs buffer every net into or over a hardened block
  against crosstalk, which no limit asks for. At the top this added 38,500
  buffers in global placement alone and left the global routes congested
  after repair (13,254 overflows). It is now off at the top, and the placed
  top holds 31,871 cells in place of 71,215.

Results
-------

Slow corner, ideal clocks, 5% OCV and the setup uncertainty, with scan flops
and clock gates in.

==================  ===========  ============  ========  ============
layout              setup WNS    setup TNS     hold WNS  cells placed
==================  ===========  ============  ========  ============
tile, before          -21.1 ps     -102.6 ps   -11.3 ps        25,598
tile, after           +33.5 ps        0.0 ps    +3.4 ps        27,787
top, before        -1,158.1 ps  -93,153.7 ps    -8.5 ps        71,215
top, after            +47.6 ps        0.0 ps   +20.7 ps        31,871
==================  ===========  ============  ========  ============

The tile after is the one of nine test phases, which the RTL took up in the
meantime. The top after is placed against the routed tile of nine test
phases. Cells placed leave out taps and the tiles.

Worst endpoints after::

    u_reduce.total[4][18]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)        1000.02  952.41   47.61 (MET)
    u_matrix.squares[12]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)        1010.82  955.04   55.78 (MET)
    u_matrix.correction[3][17]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   995.65  938.93   56.72 (MET)
    scan_out[131] (output)                                       1000.00  752.32  247.68 (MET)

The worst paths of the top are now its own logic in ``u_reduce`` and
``u_matrix``, not wires. The normalization paths of ``u_matrix`` read
100 to 200 ps short on the global routes, but pass once the wires are
extracted (see the record of the top's routing).

Open points
-----------

- The M6 and M7 estimate holds only if the router keeps the long buses on
  those layers. With the kit's average wire values an earlier placement read
  -89 ps on the lane 10 gradient wires and -69 ps on ``scan_out[107]``. Only
  M6 and M7 are free over the tiles, so the buses cannot drop lower there.
  The same estimate is optimistic for the short nets inside the control
  column, which global routing puts on M2 to M4.
- The early sign-off run passes on the placed top with the routed tile's
  views (lock, placement, exceptions, constrained and sdc), and the
  crossings check passes on it with the entries of the top's configuration.
