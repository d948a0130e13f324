Tile sign-off runs
==================

Timing first
------------

Before the first whole run we ran the timing groups alone on the routed tile
(``--only slack,clocks,electrical,sdc,constrained,corners,parasitics``). All
seven passed, with 29.7 ps of setup slack and 7.0 ps of hold slack, against
24.0 ps and 9.8 ps that the flow had read on its own extraction. Hold reads
about 3 ps lower at sign-off, which is why the ECO stage keeps the margin
that the repair adds for coupling.

First whole run
---------------

The first whole run ended in ``SIGNOFF FAIL`` with four failing checks:

.. code-block:: text

   FAIL  structure    fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
   FAIL  gatesim      fail synth/test=workload: ... cycle 29: soft_data symbol 9 x_q expected 03 seen 02
   ERROR power        the workload test=workload fails on the final netlist
   ERROR ir           the workload test=workload fails on the final netlist

The scan stitch moves each ``scan_out`` port from its tie cell to the end of
its chain, and deletes the tie when the tie drives the port directly. In this
netlist synthesis had put a buffer between the tie and the port, so the
buffer stayed behind on a net that kept the port's name. The sign-off netlist
then shows the port with two drivers. The clock tree stage now removes every
buffer, inverter and tie cell whose outputs reach no load or port, before the
tree is built. It finds the 8 buffers and the tie.

The gate simulations failed on the synthesized netlist as well as the final
one. The tile's RTL had changed after that synthesis (the search and decide
units), while the bench's expected data came from the new model, so the
netlist was stale. The next build synthesized it again.

Later whole runs
----------------

The second run, on a netlist of 25,886 cells, and the latest, on 26,307
cells, both ended in ``SIGNOFF FAIL`` with the same two failing checks. The
latest run read:

.. code-block:: text

   FAIL  mutants      fail control: 60 % (at least 70), 12 of 20 caught (2 others proved equivalent, 1 set aside)
   FAIL  ir           fail drop/VDD: 0.72729 % (at most 0.6), 5.09 mV at clkbuf_0__04468_ (24.516, 32.67)
                      fail drop/VSS: 0.793 % (at most 0.6), 5.55 mV at u_error.g_line[7].x_q[26]$_DFF_P_ (127.737, 51.3)
   figures: ... power_mw=21.986 period_ns=1.07 setup_slack_ns=0.02082 hold_slack_ns=0.009925 ...

The mutants are the bench's to catch. The other 24 checks passed, among them
structure, gate simulation, equivalence, the RTL match, timing in both modes
at both corners, routing, DRC and LVS.

In the second run the drop was worst at the west edge for VDD (0.716%) and
at the east edge for VSS (0.708%). The M5 straps come in pairs every 10.8 um,
so the first VDD strap stands 7.3 um inside the west edge of the core and the
last VSS strap 6.5 um inside the east edge. The rails there are fed from one
side only. Inside the core the drop still reached 4.5 mV, where the limit at
0.7 V is 4.2 mV, so moving the straps alone would not have been enough.

We built the tile again in a separate build folder with the M5 strap pitch
halved (``M5 0.12 5.4 2.00 2.58`` in the power grid settings), once on each
netlist, and ran ``--only ir,power`` on it:

=====================  ==========  ==========  ==========  ==========
netlist                25,886      25,886      26,307      26,307
M5 strap pitch         10.8 um     5.4 um      10.8 um     5.4 um
=====================  ==========  ==========  ==========  ==========
IR drop, worst net     0.716%      0.530%      0.793%      0.378%
IR drop, mV            5.01        3.71        5.55        2.65
power, mW              21.5        21.5        22.0        22.0
slow setup WNS, ps     +18.8       +18.2       +22.9       +17.3
fast hold WNS, ps      +9.4        +9.8        +10.2       +10.2
router markers         0           0           0           0
utilization            59.5%       59.3%       60.3%       60.3%
=====================  ==========  ==========  ==========  ==========

The halved pitch passes on both. The extra straps take about 7% of the M5
tracks, which carried 13 to 15% of the signal wire, and timing and routing
did not suffer. This change belongs to the power grid settings and has not
been made in the main build yet.

Not checked
-----------

- The drop with the halved pitch was read in the separate builds only. No
  whole run has been made on it.
