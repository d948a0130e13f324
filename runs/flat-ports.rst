Flat timing of the soft-symbol ports
====================================

The own flat check times both levels' routed netlists together, each tile
with its own parasitics (``make check-flat-timing``). On the top of 95bce81
it meets setup and hold everywhere except the soft-symbol outputs at the
slow corner:

::

   Startpoint: u_out_bank.g_lane[14].lane_data[8]$_DFF_P_
   Endpoint: soft_data[344] (output port clocked by clk)
    613.76  613.76   clock network delay (propagated)
    134.07  747.83 v lane_data[8]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
     23.83  771.66 ^ _25111_/Y (INVx1_ASAP7_75t_L)
     38.67  810.33 ^ hold31052/Y (HB1xp67_ASAP7_75t_R)
     88.11  898.44 ^ output17172/Y (BUFx2_ASAP7_75t_R)
    532.95 1602.95   clock network delay (propagated)    [reference register]
   -695.00  894.55   output external delay
            -16.81   slack (VIOLATED)

Sign-off times the top with the tiles' Liberty views, and the flow's last
repair read the same paths at +25.7 ps.

What was found
--------------

- The check itself read the SDC before the clocks were propagated, so the
  register that the port budgets count from was picked on ideal clocks.
  It now reads the constraints and parasitics a second time, and the flow's
  last repair at the top does the same. The figure above is after that fix;
  the +22.5 ps of the earlier flat run in the table came from the check
  before it.
- The register sits 11 um from its pin, but the inverter behind its QN and
  the port buffer stand 47 um away in the channel between the first two tile
  columns. Repair on the global routes put them there: at detailed placement
  they stood next to the pin.
- In flat timing the tiles' registers arrive at 583.2 ps and the top's own
  registers at 603.9 ps. The top's tree is balanced against the tile's own
  mean latency (154.7 ps, from the tile's routed run), but inside the top
  the tile pins arrive at 437.6 ps and the tile adds 145.6 ps, so the banks
  stand about 20 ps late against the block's mean, and the outputs lose it.

Trial, not adopted
------------------

In a separate build, the port buffers and the inverters behind the bank
registers joined their bank's placement region after ``buffer_ports``. The
slow-corner setup of the outputs came to +8.1 ps, but hold at the fast
corner failed by 7.0 ps on the same ports, which the flow's own view did not
see. The change was taken back, and the layout under sign-off is the one
above.

Next
----

Balance the top's tree against the tiles' arrival in the top's own context,
keep the port cells in their banks, and judge both by the flat check at both
corners before a whole sign-off run.

Fix
---

Three causes were taken on in one change (a7c1b79), judged by the flat
check at both corners in both modes on a trial build of both levels.

- The tile's final stage measures its latency in place, with the top's
  BUFx12f leaf buffer driving ``clk``: 142 to 147 ps late at SS, against
  154.7 ps with the SDC's BUFx4 port driver. The top pads its tree to that.
- The placement estimates of the top's tree put the tile pins about 14 ps
  late against the extracted wires. The ECO now trims the tree on the
  extracted wires by changing the threshold flavour of the pads and first
  buffers of each branch (same footprint, same routing). In the trial the
  tile branch's first buffer went to LVT (591.1 to 594.7 ps) and the own
  branch took two changes (579.2 to 594.9 ps).
- Every single-input cell between a bank register and its pin joins the
  bank's region, after each repair too, so legalization no longer pushes
  the port buffers into the channels.
- In the flat block the reference register of the port budgets is a tile
  register. At FF it arrives about 18 to 25 ps after the top's own
  reference, because the tile's tree shrinks less from SS to FF than the
  top's. Port hold is now repaired against the later of the two, to a
  5 ps margin, and port setup against the earlier.

The first trial measured the tile's latency midway between early and
late arrival, while the flat check counts the late arrival. It landed at
604.8 ps flat and missed hold at FF by 8.4 ps on ``soft_`` outputs, because
the hold offset was taken from midway arrivals too. Both now use the late
(hold) and early (setup) arrivals with the derates divided out.

.. list-table::
   :header-rows: 1

   * - flat figure
     - 95bce81
     - first trial
     - a7c1b79 (trial build)
   * - setup WNS at SS, func
     - -16.8 ps (soft_data)
     - +21.2 ps
     - +21.2 ps (inside a tile)
   * - hold WNS at FF, func and shift
     - +8.6 ps
     - -8.4 ps (soft_ outputs)
     - +7.2 ps (soft_ outputs)
   * - mean insertion delay at SS
     - 584.2 ps
     - 604.8 ps
     - 593.2 ps
   * - skew at SS
     - 60.8 ps
     - 42.2 ps
     - 40.0 ps
   * - port banks, south and north
     - 9.6 and 18.0 ps
     - not read
     - 11.9 and 17.7 ps

The worst ``soft_`` hold path of the trial build at FF runs from the bank
register (clock-to-output 38.3 ps) through an inverter (7.5 ps) and a delay
cell that took the port buffer's place (32.1 ps): 79.0 ps against the
window's lower bound of about 50 ps plus the flat reference's 25 ps offset
at FF, for 7.2 ps of slack.
