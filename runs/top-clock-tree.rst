Clock tree of the top
=====================

The top's tree follows the plan. The west ``clk`` pin feeds a common root
buffer, and from there a trunk runs to the middle of the sixteen tile clock
pins and an H-tree fans out to them. The tile pins are split in halves, first
across the columns, then across the rows, then across the last pair of
columns, so every node stands in a vertical channel midway between the halves
it drives. A leaf buffer stands beside each tile pin. The top's own registers
and clock gates hang on a second branch from the root, which the tree builder
spreads, and ``cfg_clk`` gets its own small tree in the control column.

Each tile adds its own tree behind its pin, 150.2 ps at the slow corner by the
tile's routed run, so the tile pins are due at 444.8 ps and the top's own
registers at 595.0 ps. All figures are insertion delays at the slow corner,
midway between the early and the late edge, on placement estimates.

What went wrong on the way
--------------------------

- The first H-tree left its nodes where they fell, and legalization moved
  the leaf buffers of the top row 64 um down out of the full north bank. The
  four tiles of that row arrived 86 ps after the rest. The nodes, leaves and
  pad buffers are now set on the nearest free site and held there, and
  legalization moves the other cells out of their way. The tile pins now lie
  within 1 ps of each other.
- Pads placed behind the first buffer of a branch had to drive its long wire
  and came out half again as slow as planned. They now stand in front of it.
- Naming only the top's own clock nets to the tree builder kept it off the
  H-tree, but it then left the gated groups unbalanced, with registers from
  263 to 567 ps. The tile pins now leave the clock net while the tree
  builder balances the whole of the top's own tree, and the H-tree is built
  afterwards.
- The tree builder left the top's own gated groups 100 ps apart, the port
  banks worst, as far-flung clock gates drive wide groups. Each clock gate
  whose registers arrive early gets coarse pads in front of its clock pin,
  and then each leaf buffer gets fine ones. This takes about 480 pad buffers
  and brings the spread to 25 ps.

Results
-------

Placement estimates, slow corner, from the flow's own report of the last
run (``clock_max_slew`` 50 ps):

=================================  =========  ==========  ==========
figure                             min        mean        max
=================================  =========  ==========  ==========
tile clock pins                    450.3 ps   450.7 ps    451.1 ps
top's own registers                575.5 ps   593.0 ps    605.6 ps
south bank registers               590.1 ps   595.8 ps    602.0 ps
north bank registers               575.5 ps   594.7 ps    605.6 ps
=================================  =========  ==========  ==========

- Mean over every core register, the tiles' at their pin plus 150.2 ps:
  600.5 ps against the 595 ps target. The tile branch is 6 ps late, by the
  rounding of the last fine pad.
- Spread of the tile pins and the top's registers together: 30.1 ps, of the
  100 ps of flat skew allowed. The tile's own skew adds to it, which only
  flat timing can count.
- Each port bank stays within 20 ps of its own mean, inside the 25 ps
  allowed.
- The tree holds 599 cells of the flow's own (trunk, H-tree and pads)
  besides the tree builder's buffers. After repair on the tree: slow setup
  +12.1 ps, fast hold +10.1 ps.

Sign-off's clock check on the routed top of the run before (without
``clock_max_slew``) read a mean insertion delay of 600.8 ps at the top's own
registers at SS, 45.1 ps of skew among them, and port skew of 16 ps at SS and
32 ps at FF against the 53.5 ps allowed. It failed on one clock pin of the
north bank at 60.3 ps of slew at TT against 60 ps. The tree builder now
aims at 50 ps at SS, which was not run through sign-off again.

Not checked
-----------

The figures rest on the tile's abstract. Flat timing with the tile's own
parasitics, which would give the skew at every core register, was not run.
