Tile routing and ECO
====================

The tile routes its signals on M2 to M5, and clock trunks on M4 and M5. M2
and M4 run horizontally, M3 and M5 vertically. After global routing we repair
setup and hold on the global routes, then route in detail, fill the rows, and
run the ECO stage on the extracted layout. Its database is the final one.

Layer adjustments
-----------------

The first global route used the platform's cut of 25% on every layer, and
ended with this usage:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              164396         61441           37.37%             1 /  0 / 22
   M3              274725         72399           26.35%             0 /  0 /  0
   M4              203015        119129           58.68%             2 /  0 / 42
   M5              199427         31148           15.62%             0 /  0 /  0

Overflow against the adjusted capacity stayed on 62 gcell edges (64 tracks),
all of them within the layers' real tracks, and the tightest area near
(53, 48) um was at 109% of what detailed routing can fill.

The congestion report put the crowded edges on M2 and M4 beside the west and
east edges, where the ``win_`` buses (about 100 bits each) run from their pins
into the tile, and under the centre group of the north edge. The tile is
wider than it is high, so horizontal demand is almost twice the vertical, and
only M2 and M4 carry it. M5 was barely used.

We tried three sets of adjustments on the same tree, each judged at global
route:

====  ====  ====  ====  ======================  ================
M2    M3    M4    M5    edges over (tracks)     tightest area
====  ====  ====  ====  ======================  ================
0.25  0.25  0.25  0.25  62 (64)                 109%
0.30  0.15  0.10  0.10  9 (10)                  112%
0.40  0.15  0.05  0.10  12 (12)                 110%
0.20  0.15  0.10  0.10  1 (1)                   114%
====  ====  ====  ====  ======================  ================

Pushing work from M2 to M4 did not help, because the crowded edges are on M2
at the pins themselves. We kept the last set. The remaining edge lies within
the layer's real tracks, and detailed routing has taken it without a marker in
every run since. Setup at the slow corner did not move between the sets (7.1
to 7.4 ps on estimated wires).

Detailed route, fill and ECO
----------------------------

The numbers below are from the current netlist (26,307 cells, 4,459 flops)
on the placement of the latest build.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2795.
   [INFO DRT-0199]   Number of violations = 65.
   [INFO DRT-0199]   Number of violations = 0.

Fill uses the plain filler cells of all three threshold flavours, because a
gap takes the filler of its neighbours' implant. Decap is left out. Placed
after routing it can break spacing to the wires, and the static drop check
gains nothing from it. The router's check after fill finds nothing.

On extracted wires the routed tile met setup with 22.9 ps at the slow corner
and hold with 1.0 ps at the fast one. On an earlier netlist, hold at the fast
corner had failed by 3.0 ps there, which the ECO stage mended. The stage
removes the fillers, repairs on the extracted parasitics, routes what changed
and fills again.

==========================  ============  ========  ============
figure                      global route  routed    after ECO
==========================  ============  ========  ============
slow setup WNS, ps          +12.6         +22.9     +22.9
fast hold WNS, ps           +10.0         +1.0      +10.2
hold buffers added          870           0         442
router markers              .             0         0
==========================  ============  ========  ============

The ECO's buffers go to ends that meet hold by only a few picoseconds, which
the repair pads against coupling. We keep that padding because sign-off read
hold 2.8 ps lower than the flow did on the previous netlist.

Final figures
-------------

=============================  ========
figure                         value
=============================  ========
cells (no fillers)             31,461
registers                      4,459
clock tree buffers             216
hold buffers, all stages       2,123
cell area, taps included       4,479 um2
utilization                    60.3%
mean clock arrival at SS       151 ps
slow setup WNS (extracted)     +22.9 ps
fast hold WNS (extracted)      +10.2 ps
router markers                 0
antenna violations             0
SLVT share of cells            17.7%
=============================  ========

Utilization is above the 58% target by 2.3 points. The core needs 7,720 um2
for 58%, which an outline of 134.784 um by 60.48 um gives (57.9%, 5.184 um
wider than now). The outline should only change once the RTL stops moving.

Hold buffers are 7% of the cells. 1,244 of the 2,123 delay only scan inputs,
because neighbours in a chain often hang on different clock gates, and the
5% derates then act on the whole tree below the root. Ordering each chain by
its clock leaves after the tree could save many of them. We have not tried
it, because the chains belong to the scan stitch.

Not checked
-----------

- The kit's LEF has no antenna rules, so the antenna checks find nothing by
  construction.
- The ECO was not tried without the padding of narrow hold ends.
