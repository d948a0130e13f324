Longan-PPT interface
====================

The block takes sixteen dual-polarization symbols per cycle of ``clk`` on the
south edge and returns sixteen soft symbols on the north edge, fifteen cycles
later, with no backpressure. Configuration and status sit behind a
request/acknowledge register port on ``cfg_clk``. The arithmetic and the
pipeline are in the Longan-PPT specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 935 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - west
     - configuration clock, 250 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - west
     - configuration reset, active low
   * - ``eq_valid``
     - in
     - 1
     - clk
     - south
     - the sixteen symbols on ``eq_data`` are valid
   * - ``eq_data``
     - in
     - 512
     - clk
     - south
     - symbol 16n+t on bits 32t+31:32t as {y_q, y_i, x_q, x_i}, 8 bits each
   * - ``soft_valid``
     - out
     - 1
     - clk
     - north
     - the sixteen soft symbols on ``soft_data`` are valid
   * - ``soft_data``
     - out
     - 384
     - clk
     - north
     - soft symbol 16n+t on bits 24t+23:24t as {y_q, y_i, x_q, x_i}, 6 bits each, -31 to +31, in a frame that does not turn at a quadrant step
   * - ``soft_qjump``
     - out
     - 1
     - clk
     - north
     - notice that the loop's frame quadrant changed since the last valid output; needs no correction
   * - ``reg_req``
     - in
     - 1
     - cfg_clk
     - west
     - request, held until acknowledged
   * - ``reg_write``
     - in
     - 1
     - cfg_clk
     - west
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - cfg_clk
     - west
     - byte address, word aligned
   * - ``reg_wdata``
     - in
     - 32
     - cfg_clk
     - west
     - write data
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - west
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - cfg_clk
     - west
     - read data in the cycle of a read's ``reg_ack``, otherwise 0
   * - ``scan_en``
     - in
     - 1
     -
     - east
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 132
     -
     - east
     - bit 8t+c feeds chain c of tile t; bits 128 to 130 the top's ``clk`` chains, 131 its ``cfg_clk`` chain
   * - ``scan_out``
     - out
     - 132
     -
     - east
     - chain outputs, numbered as ``scan_in``

All inputs are sampled and all outputs change on the rising edge of their
clock. ``soft_data`` holds its last valid value while ``soft_valid`` is low
and is undefined from reset until the first valid output. ``soft_qjump`` is
only high together with ``soft_valid``.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; the core reset from the top's distribution register
   * - ``in_valid``, ``in_data``
     - in
     - 1, 32
     - one symbol from the south bank
   * - ``coef_a_re``, ``coef_a_im``, ``coef_b_re``, ``coef_b_im``, ``coef_cos``, ``coef_sin``
     - in
     - 12 each
     - the coefficient set, Q1.10
   * - ``ctl_grad_en``
     - in
     - 1
     - this lane's gradients are used
   * - ``ctl_phase_en``
     - in
     - N
     - enable of each test phase
   * - ``win_prev1``, ``win_prev2``, ``win_next1``, ``win_next2``
     - in
     - 13N
     - neighbours' distance vectors
   * - ``win_out``, ``win_out_early``
     - out
     - 13N
     - own distance vector after two registers and after one
   * - ``out_valid``, ``out_data``
     - out
     - 1, 24
     - soft symbol to the north bank
   * - ``grad_valid``
     - out
     - 1
     - the gradients below are valid
   * - ``grad_a_re``, ``grad_a_im``, ``grad_b_re``, ``grad_b_im``, ``grad_phase``
     - out
     - 16 each
     - gradients
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan, eight chains

A distance vector is {valid[N-1:0], D[N-1:0]} with D_k on bits 12k+11:12k
and valid bit k on bit 12N+k. Every tile port is registered at the pin.

The tile registers ``rst_n`` at its pin. Its registers load under reset
from the edge after ``rst_n`` is first sampled low up to and including the
first edge at which it is sampled high, and every clock gate is open at
those edges. At every other edge a data output changes only together with
its valid. An edge that leaves ``out_valid`` low leaves ``out_data``
unchanged. The same holds for field k of ``win_out`` and of
``win_out_early`` with valid bit k of the same vector, and for the five
``grad_`` fields with ``grad_valid``. The tile sets no minimum length of
reset (the block holds ``rst_n`` for at least 8 cycles). A reset held for at
least 20 cycles with the inputs held still leaves every output at a value
that those inputs alone decide, whatever the tile held before the reset.
Beyond these rules the data outputs are undefined while their valid is low.
Bit floor(N/2) of ``ctl_phase_en``, the loop's own phase, is always set by
the top.

Register map
------------

Addresses are byte addresses. Registers marked shadow are written in the
``cfg_clk`` domain and reach the core only through a commit.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C47_01NN
     - 31:16 0x4C47, 15:8 version 1, 7:0 N (``TEST_PHASES``)
   * - 0x004
     - ``CTRL``
     - RW shadow
     - 0
     - 0 ``FREEZE`` (no loop updates and no phase advance), 1 ``RELOAD`` (reload the loop state when committed)
   * - 0x008
     - ``LANE_MASK``
     - RW shadow
     - 0x1111
     - 15:0 lanes whose gradients are used
   * - 0x00C
     - ``PHASE_MASK``
     - RW shadow
     - all N ones
     - N-1:0 enabled test phases; bit floor(N/2), the zero offset, always reads 1 and ignores writes
   * - 0x010
     - ``GAIN``
     - RW shadow
     - 0x0F07_0303
     - 4:0 ``MU_A``, 12:8 ``MU_B``, 20:16 ``KP``, 28:24 ``KI`` (right shifts)
   * - 0x014
     - ``PHASE_INIT``
     - RW shadow
     - 0
     - 15:0 loop phase loaded at reload
   * - 0x018
     - ``FREQ_INIT``
     - RW shadow
     - 0
     - 23:0 frequency loaded at reload, in 2^-8 phase units per block; a residual offset above 2 MHz needs it from 1 MHz short of the offset to 3 MHz beyond it
   * - 0x01C
     - ``A_INIT``
     - RW shadow
     - 0x0000_0400
     - 11:0 a_re, 27:16 a_im, Q1.10, loaded at reload
   * - 0x020
     - ``B_INIT``
     - RW shadow
     - 0
     - 11:0 b_re, 27:16 b_im, Q1.10, loaded at reload
   * - 0x040
     - ``COMMIT``
     - WO
     -
     - any write loads all shadow registers into the core together
   * - 0x044
     - ``SNAPSHOT``
     - WO
     -
     - any write samples the core's status into the snapshot
   * - 0x048
     - ``STATUS``
     - RO snapshot
     - 0
     - 0 ``DEFAULTS``: the core has run on defaults since its last reset (no commit since)
   * - 0x04C
     - ``SNAP_PHASE``
     - RO snapshot
     - 0
     - 15:0 P, 17:16 Q
   * - 0x050
     - ``SNAP_FREQ``
     - RO snapshot
     - 0
     - 23:0 F
   * - 0x054
     - ``SNAP_A``
     - RO snapshot
     - 0
     - 11:0 Ka_re, 27:16 Ka_im
   * - 0x058
     - ``SNAP_B``
     - RO snapshot
     - 0
     - 11:0 Kb_re, 27:16 Kb_im
   * - 0x05C
     - ``SNAP_QSTEPS``
     - RO snapshot
     - 0
     - 15:0 frame quadrant steps since reset, wrapping

Unused bits read 0. Other addresses read 0 and ignore writes, and are
acknowledged like any register. Reading ``COMMIT`` or ``SNAPSHOT`` returns 0
without a crossing.

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until it samples ``reg_ack`` high. The block
raises ``reg_ack`` for exactly one cycle per transfer, with read data on
``reg_rdata`` in that cycle. In the cycle after the acknowledge, the host may
drop ``reg_req`` or present the next transfer.

- A plain read or write is taken at the first edge at which the port is idle
  and ``reg_req`` is high, and ``reg_ack`` is high in the cycle after that
  edge.
- A write to ``COMMIT`` or ``SNAPSHOT`` starts a four-phase handshake with
  the core. Its ``reg_ack`` waits until the core has loaded the shadows (or
  sampled the status). The port takes no new transfer until the handshake
  has returned to idle. At the rated clocks ``reg_ack`` is high in the cycle
  after the third ``cfg_clk`` edge after the edge T that takes the transfer,
  and the port takes its next transfer from the seventh edge after T, unless
  a core reset holds the handshake.

Crossing timing
~~~~~~~~~~~~~~~

The commit's request register rises at the ``cfg_clk`` edge T that takes the
transfer. It passes a two-flop synchronizer in the core domain, and the core
loads the shadows (or samples the status) at the third rising edge of ``clk``
after T. Call that edge L. The shadows do not change while the request is
up, so the core loads one whole set.

- A new ``LANE_MASK`` or ``PHASE_MASK`` applies to the blocks that enter the
  tiles at edge L + 2 and later, which the south bank took at edge L + 1 and
  later. A mask therefore changes only on a block boundary (design review R7).
- ``GAIN`` applies to loop updates, and ``FREEZE`` to loop updates and phase
  advances, at edges L + 1 and later.
- With ``RELOAD`` set, the loop state takes A = ``A_INIT`` x 256,
  B = ``B_INIT`` x 256, P = ``PHASE_INIT`` and F = ``FREQ_INIT`` at edge
  L + 1, in place of any update or advance. Q is not reloaded.
- ``DEFAULTS`` clears at edge L.
- A snapshot at edge L holds the loop state, K, Q, the step count and
  ``DEFAULTS`` as they stood in the cycle before L, all from that one cycle.
  The configuration side copies it into the readable snapshot registers when
  the handshake's acknowledge reaches it, before ``reg_ack``.

Resets
------

Each reset is asynchronous at its pin, active low, and synchronized in its
own domain by a two-flop chain. Everything behind it is reset synchronously.

Core reset
~~~~~~~~~~

``rst_n`` passes the two synchronizer flops, then one distribution register
in the top and one more register at each tile's pin and beside each group of
the top's registers, so that every core register leaves reset on the same
edge (design review R11). When ``rst_n`` falls between two edges, calling the
next rising edge of ``clk`` E1, the core still runs at E4 and is held from
E5. ``soft_valid`` and ``soft_qjump`` are low from E5, and every block in
flight, those taken up to E4 included, is dropped. When ``rst_n`` rises
between two edges, calling the next rising edge of ``clk`` E1, the core
registers are still held at E4 and run from E5 on. The first ``eq_`` transfer
accepted is the one presented at E5. ``rst_n`` must be held low for at
least 8 cycles of ``clk``.

Under the core reset:

- symbols on ``eq_`` are dropped, and ``soft_valid`` and ``soft_qjump`` are
  low,
- the loop state is loaded with a = 1, b = 0, P = 0, F = 0, Q = 0, and the
  broadcast and every tile's coefficient registers with a = 1024, b = 0,
  cos = 1024, sin = 13, because every clock gate is open during reset
  (design review R6),
- the core's copy of the configuration returns to its defaults, the step
  count clears, ``DEFAULTS`` is set, and the readable snapshot clears
  (through the core reset's synchronized copy on the ``cfg_clk`` side),
- all valid bits clear, including the held block of the window wrap, whose
  entries are then not valid,
- a commit or snapshot in flight is cancelled in the core, and the
  configuration side holds it until the core has left reset, then runs it
  again, so the host's transfer is acknowledged only once the core has
  loaded it. The configuration side sees the core's reset through its own
  two-flop copy of ``rst_n``. When ``rst_n`` rises between two edges of
  ``cfg_clk``, calling the next one F1, the held request rises again at F3,
  which is then the edge T of the crossing timing above. A commit or
  snapshot written while that copy shows the core in reset waits in the
  same way. A commit that the core loads in the few cycles between the fall
  of ``rst_n`` and the configuration side seeing it may be loaded once or
  twice. Both give the same configuration, but the edge of the second load
  is not defined, so the testbench keeps commits out of that window.

After a core reset, the last valid output's Q counts as 0 for
``soft_qjump``. The ``cfg_clk`` side and its shadow registers keep their
contents.

Configuration reset
~~~~~~~~~~~~~~~~~~~

When ``cfg_rst_n`` falls between two edges, calling the next rising edge of
``cfg_clk`` F1, the port still takes a request at F1 and F2 and is in reset
from F3. When ``cfg_rst_n`` rises between two edges, calling the next rising
edge of ``cfg_clk`` F1, the port takes its first request at F3.
``cfg_rst_n`` must be held low for at least 4 cycles of ``cfg_clk``, so that
both domains' copies see it. Under the configuration reset:

- ``reg_ack`` is low and ``reg_rdata`` is 0, and no request is taken,
- the shadow registers and the readable snapshot return to their defaults,
- a transfer in progress is dropped without an acknowledge, and the host
  must present it again,
- the core side of the handshake is cleared by its own synchronized copy of
  ``cfg_rst_n``, so a commit that the core has not yet loaded is not loaded.
  A commit the core loaded before stays in effect.

The core keeps running with its configuration and loop state.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - commit against a shadow write
     - cannot meet: the write waits for the commit's acknowledge, so a write in the cycle after a commit is never swept into it (design review R9)
   * - snapshot against a loop update
     - the snapshot holds the state from before the update at edge L, all fields from one cycle
   * - commit against a loop update
     - gains and masks loaded at L apply from L + 1; the update at L uses the old ones
   * - ``RELOAD`` against a loop update
     - the reload wins at edge L + 1; updates from later gradients go on from the reloaded state
   * - core reset during a commit
     - the commit is run again after the core leaves reset; the host sees one acknowledge
   * - configuration reset during a commit
     - the transfer is dropped; the core keeps the new set only if it loaded it before its copy of the reset arrived
   * - mask change in mid-traffic
     - takes effect on a block boundary; gradients and windows already in the pipeline keep the enables they were sampled with
   * - masked test phase against the window
     - a phase counts only where every present window term had it enabled; wrapped terms that share no phase with the own block are left out

Simulation conventions
----------------------

The testbench and the model's cases agree on these times, so that the
crossings land on a known ``clk`` edge. ``clk`` starts low and rises at
(n + 1/2) x 1070 ps for n = 0, 1, 2 and so on, and inputs on ``clk`` change at
n x 1070 ps. ``cfg_clk`` rises at k x 4000 + 1503 ps and its inputs change
2000 ps after each rise. No two edges of the clocks meet.
