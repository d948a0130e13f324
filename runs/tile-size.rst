Tile size and the number of test phases
=======================================

The number of test phases moves the tile's size more than anything else, so
the specification fixes it after the first synthesis, within 6 to 10, to
bring the tile nearest the planned 26,000 cells. We synthesized the tile
with the project's synthesis script (``make tile-synth``, slow corner,
LVT first, registers kept, clock gates mapped) at each count from 7 to 10,
from the RTL of commit 506867b with only ``TEST_PHASES`` changed.

=============  ======  =========  =========  ================
test phases    cells   registers  area um2   synthesis slack
=============  ======  =========  =========  ================
7              23,293  3,873      3,302      -80 ps
8 (first)      24,389  4,166      3,481      -105 ps
9              25,886  4,459      3,696      -81 ps
10             27,822  4,752      3,950      -100 ps
=============  ======  =========  =========  ================

Each phase adds about 1,500 cells: its constant rotator, slicer, squarers,
window adders, the candidate line and its share of the argmin. Nine phases
come within 114 cells of 26,000, so ``TEST_PHASES`` is set to 9. The offsets
then run from -4 to +4 steps, a span of +-22.5 degrees that is symmetric
about the loop's phase, where eight phases reached only +16.9 degrees on the
positive side.

The synthesis slack is the tool's own estimate before placement, with no
wire model of the layout. The placed figures are in the placement records.
