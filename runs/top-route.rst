Routing of the top
==================

The top is routed on M2 to M7, with M8 and M9 left to the supply mesh.
Global routing, repair on the global routes, detailed routing, extraction
and a last repair on the extracted wires run in that order, and fillers go in
at the end. Over the tiles only M6 and M7 are free, and of the guides of
nets longer than 100 um three quarters lie on M6 and M7, so the layer values
that placement assumed for the buses hold. Detailed routing ends with no
violation in about two minutes on four threads.

The figures below come from the sign-off command on the routed top
(``--only slack,electrical``), with its own extraction and the routed tile's
Liberty views. They are not flat: the tile is timed by its views.

What went wrong on the way
--------------------------

- The router's cures of nets into and over the tiles added 46,000 buffers
  on the global routes and left them congested (13,254 overflows). With
  them off, global routing overflows on none of its layers.
- Setup and slew repair on the global routes took the slim delay cells for
  buffers on the gradient buses, at slews over 200 ps. The delay cells are
  now freed for hold repair alone.
- The hand-built clock buffers drove nets of their own names. The netlist
  that sign-off writes then declares each name twice, and its timer saw the
  H-tree without wires: the tile pins arrived 180 ps early, setup failed by
  215 ps into the far tiles and hold by 61 ps out of them. The nets now carry
  an ``_out`` suffix.
- Hold of the scan chains and scan ports was never repaired, since func holds
  them false, and shift failed hold by 68 ps at ``scan_in[128]`` and by
  40 ps at the tiles' ``scan_out``. The last repair now also reads the shift
  constraints as a mode of their own and mends hold there.
- The shift constraints gave ``rst_n`` and ``cfg_rst_n`` a 3 ns input delay
  on one clock, which timed each reset into the other clock's synchronizer
  (-2.7 ns). Both resets are now bounded as asynchronous in shift, as in
  func.
- The flow's own timer, on its own extraction, read the broadcast into
  ``u_tile_10`` at +56 ps where sign-off read -59 ps. The extractions agree
  (39 against 37 fF and 2.3 kOhm on the same net), but sign-off's delay on
  the long bus stages runs up to 45 ps a stage longer. The last repair keeps
  a setup margin of 70 ps and a slew margin of 25%, which alone changed
  nothing. Timing the last repair with the router's own model of sign-off was
  tried and dropped: it read 4,147 endpoints failing by up to 395 ps, where
  sign-off had 8.
- The clock pins of the north bank reached 60.3 ps of slew at TT against
  60 ps. The tree builder now aims at 50 ps at SS. With that tree the
  broadcast into ``u_tile_10`` came to -2.3 ps.
- Repair after the tree, on the global routes and on the extracted wires
  kept ``scan_en`` under case analysis, so its tree to the tiles' pins was
  never mended: 68 pins over the slew limit, the worst ``u_tile_10/scan_en``
  at 363 ps against the tile's 305 ps. It is now freed while slew is
  mended, as in placement.

Results
-------

Sign-off's slack check on the last routed top, worst slack of each mode and
corner:

======  ======  ==========  ==========
mode    corner  setup       hold
======  ======  ==========  ==========
func    SS        +1.4 ps    +28.3 ps
func    TT      +118.4 ps    +16.5 ps
func    FF      +151.6 ps     +9.0 ps
shift   SS      +716.4 ps    +28.3 ps
shift   TT      +810.1 ps    +16.5 ps
shift   FF      +865.4 ps     +7.2 ps
======  ======  ==========  ==========

- ``slack`` passes (36 of 36 items) and ``electrical`` passes (13 of 13),
  with sign-off's own extraction and the routed tile's Liberty views.
- Before the last two changes the same check read -59.0 ps at SS on 8
  endpoints, all on the coefficient broadcast from ``u_sincos.coef_sin``
  and ``u_broadcast.coef`` into ``u_tile_10`` and ``u_tile_9``, and 26 pins
  over the slew limit. The broadcast is the narrowest path of the top: its
  data path runs 750 ps over a buffered tree of about 650 um from the
  control column to the far corner of the array, and passes with 1.4 ps.
- Sign-off's clock check was run on the layout before ``clock_max_slew``
  (see the record of the clock tree), not on this one.
- 40,516 cells in the routed top, fillers and taps aside, 5,151 um2, of
  which 9.9% SLVT.
- Wire: 886 mm on M6, 355 mm on M7, 279 mm on M4, and 487 mm on M2, M3 and
  M5 together. Detailed routing and the last repair's routing end with no
  violation.

Not run
-------

DRC and LVS of the top, its GDS, power and IR drop, equivalence of the
routed top, crossings on the routed top, and flat timing of the top with
the tiles' own parasitics were not run. The figures rest on the tile's routed
abstract. The layout was built with the flow of this record in a scratch
build folder, against copies of the routed tile's views, so that the tile's
own build was left alone.
