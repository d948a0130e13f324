Power grid of the top
=====================

The top's earlier grid (M5 and M6 straps 10.8 um per net, M7 21.6 um, M8 and
M9 1.6 um wide at 43.2 um per net, bumps between their own net's M8 straps)
dropped 6.9% on VDD and 14.5% on VSS at sign-off, against the top's 2.4%
share of the 3% budget (design review R15). Each step below was judged with
``signoff run signoff/longan.toml --only ir`` on the routed top, which takes
about fifteen minutes, and the voltage and current files that it leaves.

Cause
-----

The first run on the new outline was made while the tile's own sign-off
run stood elsewhere, so the tiles drew nothing and only the top's own 31 mW
flowed. It still read 4.6% on VDD, at (459.4, 12.7), in the channel between
the third and fourth tile columns just above the south bank:

::

   Worstcase IR drop: 3.24e-02 V      Percentage drop  : 4.62 %
   (0.667637, 'clkbuf_0__09561_', 'M1', 459.378, 12.69)

Five BUFx24 clock drivers, the H-tree's pad buffers and some thirty port
input buffers sit there in a few rows. The only VDD strap in the channel
stood 8 um away, so their current ran along 18 nm rails of about 30 ohm/um.
Higher up, no VDD M8 strap crossed the bumps of the first row, whose current
ran 16 um along 1.6 um of M9 at 0.4 ohm a square before it reached M8.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - VDD
     - VSS
     - worst place
   * - ir-1
     - earlier grid, tiles drawing nothing
     - 4.62%
     - not read
     - channel above the south bank
   * - ir-2
     - M5 1.35 um apart, M7 10.8 um per net, M8 and M9 1.9 um straps every 10.8 um per net, bumps on same-net M8 and M9 crossings
     - 2.26%
     - 2.88%
     - tile centres
   * - ir-3
     - as ir-2, with M6 2.7 um apart
     - 1.99%
     - 2.01%
     - tile centres

The top's whole run at 95bce81, on the layout of ir-3 after its last
repair, read 1.99% on VDD and 2.01% on VSS (14.1 mV). Its ir check still
failed, on the two rows of the open list that it had been given for the
earlier grid; with those removed, the check alone passed:

::

   FAIL  ir           2 of 4 items passed, 5572 s
           fail pending/drop/VDD: nothing fails under the pending row longan:ir:drop/VDD: remove the row
   SIGNOFF FAIL longan (not signed off): 27 passed; failed: ir; open: levels
   ...
   PASS  ir           2 of 2 items passed, 1950 s      (--only ir, tree of a8a2034)

In ir-2 and ir-3 the tiles draw the power of their own sign-off run
(21.98 mW each), 384 mW in all. Sign-off feeds a tile's whole current into
its M5 pins along the tile's middle row, so the current has to run along
the 0.12 um pins to the nearest M6 strap of its net. With M6 straps 5.4 um
apart per net that path was up to 5.4 um long; at 2.7 um it halved, and the
rest of the drop is spread over M6 to M9.

M8 and M9 carry power only, so they take the kit's widest strap (its deck
flags M8 and M9 wider than 2 um). The bump map is written by
``flow/bumps.py`` from the straps in ``flow/top.tcl``: 98 bumps a net, each
on a crossing of its own net's M8 and M9 straps, in two 43.2 um lattices
offset by (27, -16.2) um, fed at five points along 10 um of its M9 strap.
``make check-bumps`` holds the sign-off sources to the script, and was seen
to fail with one feed point moved by 10 nm.

Not checked: the routability cost of the denser M5 to M7 straps beyond the
top's own routing, which stays free of violations, and the current density
of the new straps (the kit has no limits for it).
