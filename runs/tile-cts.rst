Tile clock tree and hold repair
===============================

The tile's tree must stay at or below 280 ps of insertion delay at the slow
corner with at most 50 ps of skew, so that the top can deliver the rest of the
595 ps. We build it from strong buffers with the clock wires estimated on M5
(``set_wire_rc -clock -layer M5``) and ``-max_skew`` at 35 ps. After the tree
the SDC is read again with ``clock_tree_built`` set, so the port budgets count
from the mean arrival, and setup and hold are repaired with the slow and the
fast libraries loaded together.

First tree
----------

The first run used LVT buffers (``BUFx12f``, ``BUFx16f``, root ``BUFx24``),
a hold margin of 15 ps and the kit's bar on slim cells, which also bars the
``HB`` delay cells. The tree itself met its targets:

.. code-block:: text

   Clock clk
   rise -> rise
       min     max
     152.3         network latency u_search.g_phase[4].cand_q[2]$_SDFF_PP0_/CLK
             203.0 network latency u_decide.half_q[4]$_DFF_P_/CLK
   cts_built slow_hold_wns_ps -54.1 tns_ps -11950.8
   cts_built fast_hold_wns_ps -39.9 tns_ps -10293.9
   [INFO RSZ-0032] Inserted 3986 hold buffers.

The latencies above include the 5% derates. Without them the tree spanned
173 to 193 ps with 20 ps of skew.

Hold repair then added almost one buffer per flop and 7.5% of area. The worst
paths were the port inputs and the scan paths. An input has a minimum delay
of 0 from the mean clock arrival, so its register loses the spread of the tree
under the 5% derates (about 20 ps at 190 ps of latency) plus the 10 ps of
uncertainty and the flop's hold time. A scan path from one flop's QN to the
next flop's SI has no logic at all. Neither can be mended by the tree, and
every picosecond had to come from plain ``BUFx2`` cells.

Fix
---

We made two changes for the second run:

- The tree is built from the SLVT versions of the same buffers. The shorter
  latency shrinks the share that the derates take out of hold. The tree has
  about 230 cells, so the SLVT share of the tile hardly moves.
- The ``HB`` delay cells are freed for repair in every stage after the tree.
  One of them gives the delay of several buffers in less area.

The hold margin went down to 10 ps, because the ECO stage repairs hold again
on extracted wires.

Results
-------

Both runs are on the netlist of 25,598 cells, before the RTL changes of the
same day.

======================  ==========  ===========
figure                  first tree  second tree
======================  ==========  ===========
latency at SS, ps       173 to 193  156 to 172
tree skew, ps           20.4        16.8
hold buffers            3986        1734
utilization             59.6%       57%
slow setup WNS, ps      +6.6        +24.3
fast hold WNS, ps       +15.0       +9.9
SLVT share of cells     not read    19.5%
======================  ==========  ===========

The same settings on the current netlist (26,307 cells) gave 152 to 172 ps
and 20.2 ps of skew before derates, and a mean arrival of 151 ps at the
registers after routing and extraction. With the derates the timer reads the
arrivals as 127 to 174 ps (46.7 ps apart), still inside the 50 ps allowed in
a tile.

Not checked
-----------

- The tree's latency at the fast corner was not recorded here. The tile's
  Liberty views carry it to the top.
