Longan-PPT specification
========================

Longan-PPT tracks the polarization and the carrier phase of one digital
subcarrier in a 400G DP-16QAM receiver. The subcarrier runs at 14.96 GBd and
the core clock at a sixteenth of that, 935 MHz, so sixteen identical tiles each
take one dual-polarization symbol per cycle. A control top reduces the tiles'
gradients, updates a shared special-unitary 2x2 matrix and a common phase, and
broadcasts the new coefficients to every tile. The method follows two
published synchronous QPSK receivers: joint phase estimation of both
polarizations over a window of 2N+1 = 5 symbols (Noé et al., "Realtime
synchronous QPSK transmission with DFB lasers", section 2, and Pfau et al.,
"Polarization-multiplexed 2.8 Gbit/s synchronous QPSK transmission with
real-time digital polarization tracking", section "Polarization-multiplexed
QPSK setup"), a matrix updated from a subset of the parallel lanes (Pfau et
al., section "Discussion"), and differential quadrant decoding downstream
(Noé et al., section 2).

The block is hardened as an ASAP7 macro with two levels, ``longan`` (the top)
and ``longan_tile`` (sixteen instances). The ports, the register map and the
behaviour seen at them are in the interface notes (Longan-PPT interface).

Formats
-------

Every quantity is a two's-complement integer. We write the real value next to
the integer where it helps.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - scale
   * - input component (x_i, x_q, y_i, y_q)
     - 8
     - 16QAM levels at -48, -16, 16 and 48
   * - matrix output y, rotated symbol r, candidate u, winner z
     - 9
     - as the input
   * - coefficient (a, b, cos, sin, test rotations)
     - 12
     - Q1.10, 1.0 = 1024
   * - phase
     - 16
     - turns, 65536 = one turn, wrapping
   * - symbol distance D
     - 12
     - unsigned
   * - window sum S
     - 15
     - unsigned
   * - error e
     - 6
     - as the input
   * - error in the matrix frame e_y
     - 7
     - as the input
   * - gradient
     - 16
     - see below
   * - soft symbol component
     - 6
     - a quarter of the input scale, levels at -12, -4, 4 and 12

Two functions define every rounding in the design.

- ``rnd(v, s)`` divides by 2^s and rounds to nearest, ties away from zero:
  ``sign(v) * floor((|v| + 2^(s-1)) / 2^s)`` for s >= 1, and ``v`` for s = 0.
- ``sat(v, w)`` clamps to the signed w-bit range [-2^(w-1), 2^(w-1) - 1].

A product or a sum of products is always computed exactly, then rounded once,
then saturated. Nothing is rounded before the sum.

Complex values are written a = a_re + j a_im. A symbol's two polarizations are
x1 = x_i + j x_q and x2 = y_i + j y_q.

Tile datapath
-------------

Matrix
~~~~~~

The tile applies y = J x with J = [[a, b], [-conj(b), conj(a)]]:

::

   y1_re = sat(rnd( a_re x1_re - a_im x1_im + b_re x2_re - b_im x2_im, 10), 9)
   y1_im = sat(rnd( a_re x1_im + a_im x1_re + b_re x2_im + b_im x2_re, 10), 9)
   y2_re = sat(rnd(-b_re x1_re - b_im x1_im + a_re x2_re + a_im x2_im, 10), 9)
   y2_im = sat(rnd(-b_re x1_im + b_im x1_re + a_re x2_im - a_im x2_re, 10), 9)

Rotation
~~~~~~~~

The tile rotates both polarizations back by the applied angle phi,
r = y (cos - j sin), with cos and sin from the broadcast:

::

   r_re = sat(rnd(y_re cos + y_im sin, 10), 9)
   r_im = sat(rnd(y_im cos - y_re sin, 10), 9)

Phase search
~~~~~~~~~~~~

There are N = ``TEST_PHASES`` test phases. Test phase k (0 <= k < N) has the
offset o_k = k - floor(N/2) steps, and the step is 1/64 turn (1024 phase
units). Its constants are C_k = round(1024 cos(2 pi o_k / 64)) and
S_k = round(1024 sin(2 pi o_k / 64)), rounded half away from zero (C = 1024
and S = 0 at offset 0). The candidate of phase k rotates r back by its offset:

::

   u_re = sat(rnd(r_re C_k + r_im S_k, 10), 9)
   u_im = sat(rnd(r_im C_k - r_re S_k, 10), 9)

A test phase whose enable is clear has its rotator input forced to zero and
its candidate and distance registers hold, so nothing in it toggles.

The slicer maps a component v to the nearest 16QAM level, and a value on a
boundary goes to the level above it: d = 48 for v >= 32, 16 for 0 <= v < 32,
-16 for -32 <= v < 0, and -48 for v < -32. The distance of one symbol at phase k sums
the four components of both polarizations:

::

   D_k = sum over the four components of min(|v - d(v)|, 31)^2      (0 to 3844)

Window
~~~~~~

Each tile exchanges its distance vector (D_k and one valid bit for each k)
with the two tiles on either side. The valid bit of phase k is the symbol's
valid AND the phase's enable, both as sampled with the symbol. The window sum
of phase k adds the five distances of the previous two, the own and the next
two symbols:

::

   S_k = D_k(prev2) + D_k(prev1) + D_k(own) + D_k(next1) + D_k(next2)

A term whose vector has no valid bit set is absent, because its symbol was
not valid (the block after the last valid one, or the held block after reset)
or because the wrap shift moved every entry out. An absent term is left out
of the sums of every phase, so all phases of one tile still add the same
terms. Phase k is eligible when every present term has valid bit k set.

If no phase is eligible, the terms whose valid bits differ from the own
term's are left out as well. These can only be wrapped terms, taken with
another mask or shifted, so the tile then decides from the terms of its own
block over its own enabled phases (design review R19). The window wraps
across the block boundary, as described under the loop below.

Decision
~~~~~~~~

The winner is the eligible phase with the smallest S_k. A tie goes to the
phase with the smaller offset magnitude and, at equal magnitudes, to the
negative offset, so the preference order is 0, -1, +1, -2, +2 and so on. The
zero offset, k = floor(N/2), is always enabled, so a valid symbol always has
an eligible phase, though not always the zero offset (a wrapped term can
leave only an edge phase). A phase's window sum register loads only when
that phase is eligible. When no phase is eligible (the symbol was not valid), the
winner is the zero offset and the tile's gradients are not valid for that
symbol.

The winning candidate is z = u_k of the winner, and d is its slice. The soft
symbol is ``min(max(rnd(z, 2), -31), 31)`` for each component, in the input's
component order. The range is symmetric, so that the north bank can turn it
by quarter turns without loss.

Error and gradients
~~~~~~~~~~~~~~~~~~~

The error is taken in the candidate frame, ``e = sat(d - z, 6)`` for each
component. It is turned back into the matrix output frame by the applied angle
and the winner's offset, w = (cos + j sin)(C_k + j S_k):

::

   w_re   = sat(rnd(cos C_k - sin S_k, 10), 12)
   w_im   = sat(rnd(sin C_k + cos S_k, 10), 12)
   ey_re  = sat(rnd(e_re w_re - e_im w_im, 10), 7)
   ey_im  = sat(rnd(e_re w_im + e_im w_re, 10), 7)

Here cos and sin are the broadcast values that rotated this symbol. With ey1
and ey2 for the two polarizations and x1 and x2 the symbol as it entered the
tile, the matrix gradients are g_a = ey1 conj(x1) + conj(ey2) x2 and
g_b = ey1 conj(x2) - conj(ey2) x1:

::

   g_a_re = sat(rnd( ey1_re x1_re + ey1_im x1_im + ey2_re x2_re + ey2_im x2_im, 1), 16)
   g_a_im = sat(rnd( ey1_im x1_re - ey1_re x1_im + ey2_re x2_im - ey2_im x2_re, 1), 16)
   g_b_re = sat(rnd( ey1_re x2_re + ey1_im x2_im - ey2_re x1_re - ey2_im x1_im, 1), 16)
   g_b_im = sat(rnd( ey1_im x2_re - ey1_re x2_im - ey2_re x1_im + ey2_im x1_re, 1), 16)

The phase gradient is taken against the loop's phase, so it holds the
winner's offset as well as the residual angle between z and d, summed over
both polarizations:

::

   g_phase = sat(1024 o_k + 2 (Im(z1 conj(d1)) + Im(z2 conj(d2))), 16)
   Im(z conj(d)) = z_im d_re - z_re d_im

The factor 2 converts the residual to phase units: for 16QAM at this scale the
mean of |d|^2 is 2560 per polarization, and one radian is 10430 phase units,
so 2 x 2 x 2560 = 10240 is within 2% of it.

A tile's gradient is valid when the symbol was valid, its lane was selected
(``ctl_grad_en`` as sampled with the symbol) and a phase was eligible. When it
is not valid, the gradient registers hold.

Loop
----

Reduction
~~~~~~~~~

The top registers the sixteen gradients and sums those whose carried
``grad_valid`` is set, giving G_a, G_b (complex) and G_p, each exact in 20
bits. The loop updates on a cycle whose reduced set holds at least one valid
lane, unless ``CTRL.FREEZE`` is set. On any other cycle A, B and F hold.

A cycle with ``eq_valid`` low carries no symbols. The symbols before and
after it are consecutive in the stream, and the carrier moves between them
by one symbol, as at full rate. The loop phase therefore advances with the
valid blocks that pass, not with the cycles (see Phase below), and with
valid low the whole loop is frozen.

Matrix
~~~~~~

The matrix state A = (A_re, A_im) and B = (B_re, B_im) is kept in Q2.18 with
20 bits, and the broadcast coefficient is its rounding, K = sat(rnd(A, 8), 12).
An update is a one-cycle accumulate:

::

   A <- sat(A + rnd(G_a, MU_A) + Ca, 20)
   B <- sat(B + rnd(G_b, MU_B) + Cb, 20)

for each real part. The normalization correction C = -kappa e K / 2 with
kappa = 1/4 is computed outside the recurrence, in a two-stage pipeline that
runs on every cycle from the state two cycles older than the one it corrects:

::

   s  = Ka_re^2 + Ka_im^2 + Kb_re^2 + Kb_im^2        from K = round of the state
   e  = min(max(rnd(s, 10) - 1024, -512), 1024)       |a|^2 + |b|^2 - 1 in Q.10, clipped to [-1/2, 1]
   C  = -rnd(e K, 5)                                  for each of the four parts, in state units

In register terms: the squares register s(t) and the coefficient register K(t)
both take the state of cycle t-1, the correction register C(t) takes s(t-1)
and K(t-1), and the update at edge u uses C(u-1), which comes from the state
of cycle u-3. The update applies the correction only on update cycles. The
pipeline's gain of 1/8 per update with a two-cycle delay converges from any
state whose K is not zero (design review R1 and R6).

Phase
~~~~~

The phase loop is of second order. F is the frequency in units of 2^-8 phase
units per block (24 bits, saturating) and P the 16-bit loop phase. F moves
on an update. P moves by the frequency at each edge at which the tiles take
a valid block (a = 1) and by the proportional step on an update (u = 1):

::

   F <- sat(F + rnd(G_p * 256, KI), 24)                  on an update
   P <- (P + a rnd(F, 8) + u rnd(G_p, KP)) mod 2^16      on every edge

Both use the values before the edge, and P's add is a 16-bit wrapping add
that closes in one cycle. ``CTRL.FREEZE`` holds P as well as F. A reload
loads P and F in place of any advance or update.

The sine stage takes P + a' rnd(F, 8), where a' = 1 when the south bank
holds a valid block and ``FREEZE`` is clear, the advance that P takes at
the same edge. The set that rotates a block thus holds the advance of every
valid block before it and not its own, whatever the gaps between them, and
the sets of two consecutive valid blocks differ by one advance and the
updates between them. This phase of the set is the P that the window wrap
and the frame quadrant below use.

Frame quadrant and the sine table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps a frame quadrant Q (2 bits) beside P. The applied angle is
A_ph = P - Q x 0x4000, taken as a signed 16-bit value. On every cycle the
sine stage compares it with 1/8 + 1/32 turn (0x2800): above 0x2800, Q steps
up by one and the applied angle down by a quarter turn; below -0x2800, Q steps
down and the angle up. At most one step is taken per cycle. The hysteresis
keeps loop dither near a quadrant edge from turning the frame (design review
R3). Because 16QAM is symmetric under a quarter turn, a step changes no
distance, and changes a decision or a gradient only where a component lies on
a slicer boundary or at -256.

The table holds T[i] = round(1024 sin(2 pi (i + 1/2) / 256)) for i = 0 to 63
(13, 38, ... 1023, 1024). With the applied angle's quadrant q = bits 15:14
and i = bits 13:8:

.. list-table::
   :header-rows: 1

   * - q
     - cos
     - sin
   * - 0
     - T[63 - i]
     - T[i]
   * - 1
     - -T[i]
     - T[63 - i]
   * - 2
     - -T[63 - i]
     - -T[i]
   * - 3
     - T[i]
     - -T[63 - i]

No index reaches 64, so phase 0x0000 gives cos = 1024 and sin = 13 (design
review R5). The reset coefficients are these values: a = 1024, b = 0,
cos = 1024, sin = 13.

Window wrap
~~~~~~~~~~~

Tile t's neighbours are t-2, t-1, t+1 and t+2 of the same block, except at
the block boundary:

.. list-table::
   :header-rows: 1

   * - tile
     - prev2
     - prev1
     - next1
     - next2
   * - 0
     - 14, held block
     - 15, held block
     - 1
     - 2
   * - 1
     - 15, held block
     - 0
     - 2
     - 3
   * - 14
     - 12
     - 13
     - 15
     - 0, next block
   * - 15
     - 13
     - 14
     - 0, next block
     - 1, next block

The held block is the last valid block before the own one. The top keeps the
``win_out`` vectors of tiles 14 and 15 in a register (``port_win_wrap``) that
loads only for a valid block, together with that block's loop phase. The next
block comes from ``win_out_early`` of tiles 0 and 1. Both were computed with
another coefficient set, so the top shifts them by the loop phase that moved
between the two sets, in whole steps:

::

   delta   = rnd(signed16(P_own - P_source), 10)
   entry k of the shifted vector = entry k + delta of the source,
                                    not valid where k + delta is outside 0 .. N-1

P is the loop phase of the set (not the applied angle), so a frame step does
not count. The next block's entries are not valid when that block was not
valid, and the held block's entries are not valid from reset until the first
valid block. Such terms are absent and left out of the window sums.

Pipeline and latency
--------------------

No stage stalls. Each stage's registers are enabled by its valid, and the
enables (``ctl_grad_en``, ``ctl_phase_en``) are sampled with the symbol and
carried with it. Counting the edge at which the tile's input register takes a
block as cycle 0, the registers load at these edges:

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - unit
   * - -1
     - south bank (``eq_`` captured)
     - ``port_in_bank``
   * - 0
     - tile input, enables; coefficients in effect
     - ``longan_tile``
   * - 0
     - loop phase P advanced by the frequency
     - ``ctrl_phase``
   * - 2
     - matrix output y
     - ``tile_mix``
   * - 4
     - rotated symbol r
     - ``tile_rotate``
   * - 5
     - candidates u
     - ``tile_search``
   * - 6
     - distances, ``win_out_early``
     - ``tile_search``
   * - 7
     - ``win_out``
     - ``tile_window``
   * - 8
     - neighbours' vectors at the pins, own vector delayed
     - ``tile_window``
   * - 9
     - window sums S
     - ``tile_window``
   * - 12
     - winner, decision, offset
     - ``tile_decide``
   * - 13
     - ``out_`` soft symbol
     - ``tile_decide``
   * - 14
     - ``grad_``
     - ``tile_error``
   * - 14
     - north bank (``soft_`` driven)
     - ``port_out_bank``
   * - 15
     - gradients at the control
     - ``ctrl_reduce``
   * - 17
     - reduced sums
     - ``ctrl_reduce``
   * - 18
     - loop state updated (A, B, F, P)
     - ``ctrl_matrix``, ``ctrl_phase``
   * - 19
     - coefficient register K, cos, sin and Q
     - ``ctrl_broadcast``, ``ctrl_sincos``
   * - 20
     - tiles' coefficient registers
     - ``longan_tile``

A symbol taken by the south bank at edge c leaves on ``soft_`` after edge
c + 15. The gradients of the block that entered the tiles at edge 0 are in
the coefficients that the tiles use from edge 20, so the loop takes 20 of its
26 allowed cycles. The spare six are for stages that timing closure adds.

The cos and sin that rotate a block are those in effect when it entered the
tile, and the tile carries them with the block to the rotation and the error
unit. The frame quadrant Q of a block is the Q that the sine stage used for
its cos and sin. Q travels with the valid bits to the north bank.
The north bank turns each soft symbol back by Q quarter turns before its
output register, in both polarizations:

.. list-table::
   :header-rows: 1

   * - Q
     - out_re
     - out_im
   * - 0
     - s_re
     - s_im
   * - 1
     - s_im
     - -s_re
   * - 2
     - -s_re
     - -s_im
   * - 3
     - -s_im
     - s_re

The soft symbols are then rotated by the loop phase P alone, which moves
continuously, and their frame does not turn at a quadrant step (design
review R18). ``soft_qjump`` is high on a valid output whose Q differs from
that of the last valid output, so a step is never lost in a gap (design
review R8). It is a notice for status and debug, and the demapper needs no
correction for it.

Test-phase step
---------------

The step must cover the phase that the lasers and the residual frequency
offset move during the loop's delay. At the full 26 cycles (416 symbols,
27.8 ns), a combined linewidth of 100 kHz gives a Wiener phase with
sigma^2 = 2 pi x 100 kHz x 27.8 ns, sigma = 0.13 rad or 7.6 degrees. Nine
phases at 1/64 turn span +-22.5 degrees around the loop's phase, about
3 sigma, and the window across one block at a 30 MHz offset spans 10.8
degrees, which the per-tile search absorbs. The count of nine was set after
the first synthesis to bring the tile nearest its planned size (run record
on the tile's size); eight were planned, and would reach only +16.9 degrees
on the positive side. We tolerate a combined linewidth of 100 kHz and a
residual offset of 30 MHz. Tolerating them means that at high SNR fewer than
3e-3 of the decisions are wrong, from phase excursions past the search span,
with F preset as below. From F = 0 the loop acquires an offset of up to
2 MHz at the reset gains. A larger residual offset, up to 30 MHz, needs
``FREQ_INIT`` from 1 MHz short of the offset to 3 MHz beyond it, loaded with
``RELOAD``. Both hold for an input whose polarization is turned by up to
0.4 rad from the matrix's start, and a larger turn narrows them: at 0.5 rad
the loop acquired at one of five Jones phases tried. The model's study of
winner histograms, edge hits and cycle slips is in the run record for the
step, and the measured error rates and acquisition range are in the run
record on the loop's tolerance.

Size
----

The planned sizes were estimates, about 26,000 cells a tile and 14,000 of
the top's own. Synthesis gives 26,187 for the tile and 18,083 for the top's
own cells, both within the specification's ceilings. The top's figure is
corrected to 18,100. The table gives its units from a synthesis with each
unit kept whole (``make top-size``, 18,441 cells, 2% more than the flat
netlist that the layout takes, because no logic is shared across the unit
borders there).

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - cells
   * - gradient reduction
     - ``ctrl_reduce``
     - 5,609
   * - matrix update
     - ``ctrl_matrix``
     - 3,671
   * - window wrap
     - ``port_win_wrap``
     - 2,893
   * - port banks, north and south
     - ``port_out_bank``, ``port_in_bank``
     - 2,254 and 1,046
   * - configuration registers
     - ``cfg_regs``
     - 853
   * - phase loop
     - ``ctrl_phase``
     - 758
   * - crossing and synchronizers
     - ``cfg_bridge``, ``lgn_sync``
     - 637 and 28
   * - sine table
     - ``ctrl_sincos``
     - 458
   * - coefficient broadcast
     - ``ctrl_broadcast``
     - 225
   * - reset distribution
     - ``longan``
     - 9

The reduction and the matrix update take half of the top. The reduction
registers the sixteen lanes' gradients (G_a and G_b complex, G_p real) and
sums the valid ones exactly in 20 bits, and the matrix update holds the
one-cycle accumulate with its two-stage normalization pipeline. The window
wrap holds the wrapped distance vectors of tiles 0, 1, 14 and 15 with their
shift by the phase that moved.

Floorplan
---------

The die is a 2:1 rectangle. The tiles stand in a 4 by 4 array in ring
order, so that each symbol's window neighbours are adjacent tiles and every
``win_`` link crosses at most two tile pitches. With columns 0 to 3 from the
west and rows 0 to 3 from the south, tiles 0 to 15 sit at (0,0) (1,0) (2,0)
(3,0) (3,1) (2,1) (1,1) (1,2) (2,2) (3,2) (3,3) (2,3) (1,3) (0,3) (0,2)
(0,1). A tile whose ring runs west (4, 5, 6, 10, 11, 12 and 13) is mirrored
about its vertical axis.

Tile
~~~~

A tile's pins face the data flow: ``in_`` on the south edge, ``out_`` on the
north edge, the previous neighbours' vectors and ``win_out_early`` on the
west edge, the next neighbours' vectors and ``win_out`` on the east edge, and
``coef_``, ``ctl_``, ``grad_``, the clock, reset and scan pins in a 30 um
group at the centre of the north edge, which stays put when the tile is
mirrored (design review R16). Signals route on M2 to M5, and the M5 supply
straps are the tile's power pins.

The outline is sized from the routed area, because the clock tree, hold
buffers and repair add 8 to 24% to the synthesized area on ASAP7 (design
review R13):

- synthesized cell area A_s (``make tile-synth``),
- core area A_s x 1.2 / 0.58, for 58% utilization after routing,
- an aspect of about 2.1:1, so that four tiles and three channels fill the
  die's width at twice its height.

The first placed tile (eight test phases) had A_s = 3,591 um2, which gave a
core of 127.4 x 58.3 um inside a 129.6 x 60.48 um die, and it routed at 56%.
At nine phases the same die routed at 60.3%, so the outline was scaled by the
ratio of the two utilizations and snapped to the die grid (0.432 um by
2.16 um). The frozen outline is 130.464 x 62.64 um (8,172 um2), and the tile
routes at 57.8% in it (run record of the R18 and R19 rebuild).

Top
~~~

The control column (20 um) runs along the west edge beside the register
port and the clock pins, and the port banks (10 um) along the south and
north edges, each within 20 um of its pins. The tiles keep 12 um channels
between them and to the control column. The widths add up as

- height: 2.16 + 10 bank + 4 x 62.64 tiles + 3 x 12 channels + 10 bank +
  2.16 = 310.88 um, snapped up to the 2.16 um row grid as 311.04 um,
- width: twice the height, 622.08 um, which holds 2.16 margin + 20 control
  + 12 channel + 4 x 130.464 tiles + 3 x 12 channels and leaves 30 um on
  the east edge for the scan pins,

which is 2:1 and 193,492 um2. The outline was frozen with the tile's. Top-level buses run on M6 and M7, over the tiles and in the
channels. The gradient buses (about 1,300 wires) and the coefficient
broadcast (72 bits) span up to 550 um from the tiles' north-centre pins to
the control column, and each gets one full cycle of buffered wire (about
300 ps at the slow corner).

Clocking
--------

The west ``clk`` pin feeds a trunk to the array's centre and an H-tree to
the sixteen tiles' ``clk`` pins. The top's own register groups hang on
branches padded to the same arrival. The budget of 595 ps mean insertion
delay at every core register, which matches the demapper's clock, is split
between the levels:

- the tile's own tree at most 280 ps at the slow corner, with M5 clock wires
  and strong buffers (the stock estimate reaches 480 ps, design review R14),
- the top delivers 595 ps less the tile's latency to each tile's pin, about
  270 um of trunk and 280 um of H-tree, 200 to 270 ps at the slow corner,
  with the rest as padding,
- skew: 50 ps inside a tile and 50 ps between the tile pins and the top's
  own groups, 100 ps flat, and each port bank within 25 ps of its own mean.

``cfg_clk`` has a small tree of its own in the control column.

Each pipeline register group of a tile sits behind its own clock gate. The
gate's enable is the stage's qualifying valid, ORed with the tile's
registered reset. Outside reset a group must hold its value in every cycle in
which that valid is low, because the idle power target rests on it. During
reset every gate is open, so reset loads every group (design review R6).

.. list-table::
   :header-rows: 1

   * - unit
     - gated groups
     - qualifying valid
   * - ``longan_tile``
     - input symbol, coefficients, enables (edge 0)
     - ``in_valid``
   * - ``longan_tile``
     - carried enables, edges 1 to 9
     - valid of the edge before
   * - ``tile_mix``, ``tile_rotate``
     - products, y, carried cos and sin, r (edges 1 to 4)
     - valid of the edge before
   * - ``tile_search``
     - candidate and distance of phase k (edges 5 and 6)
     - valid and the carried enable of phase k
   * - ``tile_window``
     - own distance of phase k (edges 7 and 8)
     - valid bit k of the own vector
   * - ``tile_window``
     - neighbours' vectors (edge 8)
     - valid of edge 7
   * - ``tile_window``
     - window sum of phase k (edge 9)
     - phase k eligible
   * - ``tile_decide``
     - candidate line, winner, soft symbol (edges 6 to 13)
     - valid of the edge before
   * - ``tile_error``
     - lane line, edges 1 to 9
     - valid and the carried gradient enable
   * - ``tile_error``
     - error and gradient registers, edges 10 to 14
     - the select chain (valid, gradient enable and a winner found)

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay is the mean late clock arrival at the core registers,
at the slow corner and without the derates, over both levels flat. Its
tolerance is +-10 ps. The chip balances the demapper's clock and the
equalizer's to 595 ps, so an error in our mean moves every ``soft_`` launch
and every ``eq_`` capture against the neighbouring block's edge by the same
amount. The port budgets (695 ps and 480 ps) leave nothing outside the
block for such an offset, so it must stay within what the chip's clock
uncertainty already covers, and we take the smaller of the two uncertainty
figures, the 10 ps of hold, as that share.

The top cannot see the tiles' registers, so it balances against each
tile's pin arrival plus the tile's latency in place. That latency is
measured on the routed tile with the top's leaf buffer (BUFx12f) driving
``clk``. It is about 12 ps shorter than with the SDC's port driver (142 ps
against 155 ps late, slow corner), because the leaf buffer gives the tile's
root a sharper edge. The top's tree is padded on placement estimates, and
the last stage trims it on the extracted wires: the pads in front of the
branches change threshold flavour, which keeps their footprint and their
routing, until the tiles' registers reach 595 ps and the top's own
registers meet them.

North bank window
~~~~~~~~~~~~~~~~~

The soft symbols leave a register in the north bank and reach the pin
through an inverter and a port buffer. Port budgets count from a reference
register at the mean arrival, so with the bank register at arrival A and
the reference at R (both without derates), the 5% derates, the uncertainties
and the 695 ps budget bound the bank's clock-to-pin delay D (as timed, with
its own derate):

- setup at SS: 1.05 A + D <= 0.95 R + 1,070 - 695 - 32, so with A = R =
  595 ps, D <= 343 - 0.05 (A + R) = 283 ps,
- hold at FF: 0.95 A + D >= 1.05 R + 10, so with A = R, D >= 10 + 0.05 (A +
  R) = 50 ps at R = 395 ps.

Common path credit (the trunk up to ``clk_root``, about 10 ps at SS) is left
out, so both bounds hold a little margin. A bank that arrives o ps after the
reference loses 1.05 o of the setup window and gains it on hold. In the
flat block the reference is a tile register, which at FF arrives about
20 ps after the top's own mean, because the tile's tree shrinks less from
SS to FF than the top's. The flow therefore repairs port hold against the
later of the two references, and only there, and keeps the inverter and the
port buffer inside the bank's region next to the pin.

In the layouts of the final run the bank sits inside this window. The longest
``soft_`` path at SS (``soft_data[326]``, flat) has D = 257.2 ps. Its
register arrives 19 ps after the reference, which takes the bound to
263 ps, and with 18.7 ps of common path credit it meets with 24.5 ps. The
shortest at FF (``soft_data[189]``) has D = 78.9 ps, from the register's
clock-to-output (38.3 ps), the inverter (7.5 ps) and a delay cell that took
the port buffer's place (32.1 ps). There the reference arrives 32 ps after
the register, which raises the bound to 80.5 ps, less 8.7 ps of common path
credit, and the path meets with 7.2 ps.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - basis
   * - tile to tile wire
     - about 500 ps
     - 1,070 ps less 2 x 25% inside the tiles and 32 ps uncertainty
   * - south pin to bank
     - 558 ps
     - 1,070 - 480 - 32
   * - bank to north pin
     - 343 ps
     - 1,070 - 695 - 32
   * - tile ports
     - 802 ps outside each pin
     - 75% of the period, counted from the mean clock arrival

Power
-----

A tile has M1 and M2 rails with M4 and M5 straps. The top adds M6 and M7
straps that cross the tiles' M5 pins, and an M8 and M9 mesh fed at a bump
pattern of 50 um pitch or less, each feed spread over its pad. The 3% static
IR drop is shared as 0.6% in the tile and 2.4% in the top, because the top's
mesh carries the whole block's current to the bumps (design review R15).

The top's straps are sized from the drop, per net:

.. list-table::
   :header-rows: 1

   * - layer
     - width, um
     - pitch per net, um
     - reason
   * - M5
     - 0.12
     - 2.7
     - clock drivers and port buffers in the channels sit within 1.35 um of a via of each rail
   * - M6
     - 0.288
     - 5.4
     - crosses the tiles' M5 pins every 2.7 um, keeping the current's path along the pins short
   * - M7
     - 0.544
     - 10.8
     - within 5.4 um of every M8 strap of its net
   * - M8, M9
     - 1.9
     - 10.8
     - power only, at the kit's widest strap (2 um)

Each bump stands on a crossing of its own net's M8 and M9 straps, in a
43.2 um lattice per net (integration notes, power).

RTL freeze
----------

The RTL was frozen after the first full pass of both levels through
sign-off, and the first commit of this history (e7b6344) holds that RTL.
From there on an RTL change needs a reason from a report, a review or a
failing test, and is recorded with it. Two such changes followed, both from
design review findings: the north bank's quadrant turn with the symmetric
soft clamp (R18), and the window's absent terms with the fixed zero-offset
enable (R19), at f13a865. A third came from a failing model test: the loop
phase advances with the valid blocks that pass rather than with the updates
(R24). It changes the top alone, and the tile's netlist is the same. The
outline of the tile and the top is frozen as given under the floorplan.

Release 1.0
-----------

Release 1.0 is commit de49e48, built by ``make release`` from a clean
checkout. It keeps the RTL of f13a865 and the frozen outline, and its
layouts are those of 01965c4. Under the release bars the tile fails on its
control-logic mutants and the top on its levels check, which follows from
the tile, so the block is not signed off (runs record "Release 1.0").

Release 1.1
-----------

Release 1.1 is commit 1690559, built by ``make release`` from a clean
checkout. It keeps the RTL, the outline, the layout scripts and the limits
of release 1.0, and its layouts are those of release 1.0. The tile is
signed off by a bench of its own at the tile's ports, which replays the
block's traffic at tiles 0 and 15 against a tile model, while the block's
bench stays the top's bench. Under the release bars the tile and then the top give SIGNOFF PASS, so the block is signed off (runs record "Release 1.1").
