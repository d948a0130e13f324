Verification
============

The reference model in model/ is bit-exact with the block. It runs all
sixteen lanes and the loop cycle by cycle with the real latency, valid gaps,
resets and register transfers, and writes each test case to tests/cases/.
The testbench in tb/ plays a case into the block and compares every output
cycle with the model's. It was written from the specification and the
interface notes, not from the RTL.

Case files
----------

Each case is a folder tests/cases/NAME/ of plain hex files that
``$readmemh`` reads. Times follow the simulation conventions of the interface
notes, with P = 1070 ps.

.. list-table::
   :header-rows: 1

   * - file
     - one line per
     - content (most significant first)
   * - ``len.hex``
     - case
     - line 0: number of core cycles; line 1: number of register transfers
   * - ``stim.hex``
     - core cycle n
     - 129 digits: 2 zero bits, ``rst_n``, ``eq_valid``, ``eq_data[511:0]``; applied at n P, sampled at the rising edge (n + 1/2) P
   * - ``expect.hex``
     - core cycle n
     - 98 digits: 2 zero bits, check_data, check_control, ``soft_qjump``, ``soft_valid``, ``soft_data[383:0]``; the outputs after the rising edge (n + 1/2) P
   * - ``cfg.hex``
     - transfer
     - 38 digits: start (32 bits), kind (8), address (16), write data (32), expected read data (32), read mask (32)

check_control asks for ``soft_valid`` and ``soft_qjump`` to be compared in
that cycle, and check_data for ``soft_data``. The model clears check_data
until the first valid output after each core reset, where ``soft_data`` is
undefined.

A transfer's start is a ``cfg_clk`` cycle k. The bench applies it 2000 ps
after rise k - 1, so that rise k samples it. Kinds:

- 0, a write, and 1, a read: ``reg_req`` rises at the start and stays up
  until ``reg_ack``. The bench fails if the previous transfer is still open
  at the start. On the acknowledge of a read it compares ``reg_rdata`` under
  the mask.
- 2 asserts ``cfg_rst_n`` at the start and 3 releases it. ``cfg_rst_n`` is
  low from time 0 until the case's first kind-3 transfer.

Runs
----

The bench takes ``+test=NAME`` and plays tests/cases/NAME/. Each case is at
most 2,500 cycles, and the twelve runs take about 30 s together in Verilator.

.. list-table::
   :header-rows: 1

   * - run
     - content
     - design review
   * - ``workload``
     - full rate, DP-16QAM with polarization rotation, 100 kHz linewidth, 10 MHz offset and noise; prints the throughput and gives the activity for power
     - R1
   * - ``half``
     - valid every other cycle, with an offset that turns the frame
     - R4, R8
   * - ``idle``
     - a short burst, then valid low with the loop frozen
     -
   * - ``gaps``
     - 30 MHz with ``FREQ_INIT`` preset 1% high and noise 1, after lock a 3- and a 40-cycle gap, then random bursts and holes, with frame steps; the model refuses to write the case if any decision after lock differs from the sent symbol
     - R8, R24
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic at both cycle parities, ``eq_valid`` high across the release, commits and snapshots before and during the reset
     - R6, R8, R9, R11
   * - ``cfg_reset``
     - ``cfg_rst_n`` alone in mid-traffic, a transfer at the first accepted edge
     - R9
   * - ``regs``
     - every register written and read back, unused addresses, a write right after a commit
     - R9
   * - ``masks``
     - lane masks 0x1111, 0x3333 and 0xFFFF and a test phase masked and restored in mid-traffic
     - R7
   * - ``saturation``
     - matrix reloaded near full scale and inputs at the rails
     - R1
   * - ``quadrant``
     - carrier held at 0x3FA5 with no flag, the winner at the +4 edge while frozen, near ties with two phases enabled, 20 MHz with one flag per quarter turn, then 10 MHz with the phase loop open and sparse masks, so that tiles 0, 1, 14 and 15 decide from their own block's terms
     - R3, R19
   * - ``offset``
     - 200 kHz Wiener phase noise at 30 MHz, then a noise-free stretch at -10 MHz that steps the frame quadrant down 40 times
     - R2, R4, R18
   * - ``gaps``
     - 30 MHz with ``FREQ_INIT`` preset 1% high and noise 1, after lock a 3- and a 40-cycle gap, then random bursts and holes, with frame steps; the model refuses to write the case if any decision after lock differs from the sent symbol
     - R8, R24
   * - ``zeros``
     - 2,000 cycles of valid zeros, then 16QAM, the table phases 0x0000, 0x00FF, 0x3F00 and 0x3FFF, and 0x2802, 2 units past the quadrant edge
     - R5, R10

The model's own tests (``make model-test``) cover R1, R3, R4, R5, R6, R7,
R10 and R24 at the model level, and the step study covers R2. For R24 the
test compares the decisions with the sent symbols after gaps of 3 and 40
cycles, random gaps and a change from full to half rate, at +30 and -30 MHz.

Not covered by the runs:

- No case presents a transfer at F1 or F2 after ``cfg_rst_n`` falls, and the
  bench fails any ``reg_ack`` while ``cfg_rst_n`` is low, although the
  interface notes let such a transfer complete. The own check
  ``reset_timing`` presents plain reads there on the top's RTL (below);
  a commit or snapshot at F1 or F2 is presented nowhere.
- The model does not compare ``soft_valid`` and ``soft_qjump`` at E1 to E4
  after ``rst_n`` falls. The own check ``reset_timing`` asserts that
  ``soft_valid`` stays high there under full-rate traffic, so the core still
  runs; the values of ``soft_data`` and ``soft_qjump`` there are compared
  nowhere.
- The bench does not assert the bounds of a crossing's acknowledge (T + 3)
  and of the return to idle (T + 7), since the cases space handshakes more
  widely. The own check ``handshake`` asserts both on the top's RTL at the
  rated clocks (below); no gate-level run asserts them.

Register port handshake
-----------------------

``make check-handshake`` runs ``checks/handshake_tb.sv`` on the top's RTL
with ``clk`` at 1.07 ns and ``cfg_clk`` at 4.0 ns, in the own checks and in
CI. After both resets it makes 200 rounds of a plain write, a write to
``COMMIT`` in the cycle after that acknowledge, and a read in the cycle
after the commit's acknowledge, and 200 the same with ``SNAPSHOT``. For
each handshake taken at edge T it asserts ``reg_ack`` in the cycle after
T + 3 and the next transfer taken at T + 7 (interface notes, register
port). The clocks' ratio moves their phase from one handshake to the next,
and the check fails unless the phases of ``clk`` at T fall in all ten
tenths of its period. Its self-test runs ``cfg_clk`` at 2.0 ns, where every
handshake acknowledges at T + 4 and frees the port at T + 9, and must fail.
It leaves out core resets during a handshake, other clock ratios and the
gate-level netlists.

Reset timing at the ports
-------------------------

``make check-reset-timing`` runs ``checks/reset_timing_tb.sv`` on the top's
RTL at the rated clocks, in the own checks and in CI, and asserts the edges
of the interface notes (resets), eight rounds of each sequence at moving
clock phases, 624 expectations:

- ``rst_n`` falling between edges, E1 the next: under full-rate traffic
  ``soft_valid`` stays high after E1 to E4, and ``soft_valid`` and
  ``soft_qjump`` are low from E5 while the reset lasts;
- ``rst_n`` rising, E1 the next: a single block presented at E4 gives no
  output in the next 100 cycles, and one presented at E5 gives one;
- ``cfg_rst_n`` falling between edges, F1 the next: a read whose first edge
  is F1, or F2, is acknowledged in the cycle after it, only once, and from
  F3 ``reg_ack`` is low and ``reg_rdata`` 0 with a request held high;
- ``cfg_rst_n`` rising, F1 the next: a request held through the reset is
  acknowledged in the cycle after F3 and not before.

Its self-test passes each reset through one more flop of its own clock
before the block, and must fail (80 misses). It leaves out commits and
snapshots at the reset edges, a core reset during a handshake, the values
of ``soft_data`` and ``soft_qjump`` at E1 to E4, and the gate-level
netlists.

Clock gates
-----------

The tile's clock gates are checked against the gating rule of the
specification (clocking) by two checks in tb/, which the bench runs of
``make -f tb/bench.mk bench`` and of the simulator compile from tb/files.f.

- ``tile_gate_check`` models each tile's valid bits, carried enables and
  reset register from the tile's own ports, and a part of it is bound into
  every kit clock gate cell. It finds the gate's stage by the gate's instance
  name, which the flat netlists keep. At every edge it asserts that the gate
  passes no clock edge outside reset while its qualifying valid is low, so
  the group behind it holds its value, and that it passes every edge of
  reset, so reset loads the group. It covers all 84 gates of each of the
  sixteen tiles, and fails a tile whose gate count differs.
- ``tile_reset_check`` reads the RTL's registers by name in every tile. After
  every reset edge the coefficients must equal the package's reset values
  (a = 1024, b = 0, cos = 1024, sin = 13), and the carried enables and the
  neighbours' valid bits must be clear. Outside reset each of these groups
  must hold its value while its qualifying valid is low.

A failure is an ``$error`` and fails the run.

.. list-table::
   :header-rows: 1

   * - group (gate)
     - asserted to hold outside reset while low
     - broken enable seen to fail
   * - input symbol, coefficients, enables (``u_gate_in``)
     - ``in_valid``, at the gate and at the coefficient and enable values
     - reset term stuck at 0: gate closed at edge 5 in reset, coefficients unknown after a reset edge; stuck open: gate open at edge 14 with its stage idle, input registers changed with ``in_valid`` low
   * - carried enables (``g_enable[e]``)
     - valid of edge e - 1, at the gate and at the values
     -
   * - matrix products and y (``u_mix``)
     - valid of edges 0 and 1
     -
   * - carried cos and sin, products and r (``u_rotate``)
     - valid of edges 0 to 3
     - ``u_gate_carry_1`` reset term stuck at 0, and ``u_gate_product`` reset term inverted: gate closed at edge 5 in reset
   * - candidates and distances (``u_search.g_phase[k]``)
     - valid of edges 4 and 5 and phase k's carried enable
     -
   * - own distances (``u_window.g_own[k]``)
     - own valid bit k at edges 6 and 7
     - ``u_gate_out`` stuck open: gate open at edge 14 with its stage idle
   * - neighbours' vectors (``u_window.u_gate_pins``)
     - valid of edge 7, at the gate and at the valid bits
     -
   * - window sums (``u_window.g_sum[k]``)
     - own valid bit k at edge 8, which contains phase k's eligibility
     -
   * - candidate line, winner and soft symbol (``u_decide``)
     - valid of edges 5 to 12
     -
   * - lane line (``u_error.g_line[e]``)
     - valid and the carried gradient enable of edge e - 1
     -
   * - error and gradient registers (``u_error.u_gate_10`` to ``u_gate_14``)
     - valid and the gradient enable of edge 9, carried down the select chain
     -

Every gate is also asserted open in every reset cycle. The window sums and
the error unit's gates are checked against a valid that contains their
enable (eligibility and a winner found), so a gate there that opens too
seldom is left to the output checks.

The broken enables were made in copies of the RTL outside the repository,
five copies with one change each, and each was run in the simulator on
``idle`` and ``core_reset``. All ten runs exited 1, with lines such as::

   ERROR: tb/tile_gate_check.sv:25: longan_tb.dut.u_tile_0: gate u_window.g_own[0].u_gate_out open at edge 14 with its stage idle
   ERROR: tb/tile_gate_check.sv:25: longan_tb.dut.u_tile_0: gate u_rotate.u_gate_carry_1 closed at edge 5 in reset
   ERROR: tb/tile_gate_check.sv:25: longan_tb.dut.u_tile_0: gate u_rotate.u_gate_product closed at edge 5 in reset
   ERROR: tb/tile_reset_check.sv:30: longan_tb.dut.u_tile_0.u_tile_reset_check: coefficients xxxxxxxxxxxxxxxxxx after a reset edge, expected 40000000000040000d
   ERROR: tb/tile_reset_check.sv:40: longan_tb.dut.u_tile_0.u_tile_reset_check: input registers changed with in_valid low

The copy with the window gate stuck open also stops Verilator's ``idle``
run at its first failure::

   [16000] %Error: tile_gate_check.sv:25: Assertion failed in tile_gate_check_pkg.fail: longan_tb.dut.u_tile_0: gate u_window.g_own[0].u_gate_out open at edge 14 with its stage idle

On the RTL all twelve runs pass with both checks in, in the simulator
(``make -f tools/sim.mk sim``) and in Verilator (``make -f tb/bench.mk
bench``), and the four-state reset check still passes.

tb/longan_tb.sv does not include these checks. Sign-off's design check
refuses a bench that binds into the design (it reported both binds of
``tile_gate_check`` as places where the bench reaches inside the design), so
sign-off's bench, coverage and mutant runs do not see them. The eight
surviving control mutants of the tile each change a gate enable, and they are
still not caught there. Sign-off's function checks (lock, design, bench,
coverage and mutants) on the working tree over 5d0e4a9, with these checks
added, caught 28 of 30 mutants over all modules and 12 of 20 in control
logic, with the same eight control survivors as before.

Tile bench at the tile's own ports
----------------------------------

The tile is signed off as a hard macro by a bench of its own,
``tb/tile_tb.sv``, which drives the tile alone at its ports. The block's
bench stays the top's bench, with all twelve runs, and it still tests the
sixteen tiles in place.

Traces. The block's bench is run on the RTL with a recorder on the ports of
every tile (``checks/tile_recorder.sv``, the same records that the own power
and isolation checks replay). ``model/tile_traces.py`` takes the inputs of
tiles 0 and 15 from each of the twelve runs and writes, for each line, the
outputs that the tile model (``model/tile.py``) expects. The tile model is
built on the reference model's arithmetic (``model/arith.py``) and on the
pipeline table of the specification: it takes a symbol at edge 0, shows its
distance vector on ``win_out_early`` after edge 6 and on ``win_out`` after
edge 7, reads the neighbours' vectors from the pins at edge 8, applies the
window rules (absent terms, fallback to the terms equal to the own one), and
shows the soft symbol after edge 13 and the gradients after edge 14. A
reset edge drops every symbol in flight. It never reads the RTL's recorded
outputs. Tile 0 updates gradients under the default lane mask and tile 15
does not, and both take one neighbour pair across the block's wrap. The
traces are build products (``make tile-traces``, about 45 s), not committed
files. Bits that are still unknown before the top's reset registers load are
driven as 0.

Checks. At every falling edge the bench applies a line's inputs and compares
the outputs of the same line with the model's, from the first reset edge on:
the valid bits of ``win_out_early`` and ``win_out``, ``out_valid`` and
``grad_valid`` in every cycle, and each distance field, ``out_data`` and the
five gradients in every cycle in which their valid is high. On every edge it
also checks the two output rules of the interface notes (tile ports): outside
reset a data output changes only together with its valid, and ``win_out``
repeats ``win_out_early`` one edge later. The ``rules`` runs keep the
earlier random tests of these rules. One input pattern is held through
resets of 21 to 40 cycles, once after power-up and three times after
traffic, and every output is compared for 24 cycles after each. Then follow
12,000 cycles of random symbols at full rate, half rate, with gaps and idle
spells, with coefficients, masks, gradient enables and neighbour vectors
that change at random, and resets of 1 to 30 cycles in mid-traffic.

.. list-table::
   :header-rows: 1

   * - run
     - content
     - symbols compared
   * - ``workload``
     - tile 0 of the block's ``workload``, full load; gives the tile's power and ``FIGURE symbols_per_cycle 1``
     - 2,471
   * - ``half``, ``idle``, ``gaps``, ``core_reset``, ``masks``, ``saturation``, ``quadrant``
     - tiles 0 and 15 of the block's run of the same name
     - 396 to 4,942
   * - ``cfg_reset+regs``, ``offset+zeros``
     - tiles 0 and 15 of two block runs, one after the other
     - 9,884
   * - ``rules``, seeds 1 and 2
     - the random tests of the output rules
     - none (rules only)

The twelve runs take about 3 s together in Verilator. A trace line changed
in one gradient bit made the ``workload`` run fail with
``workload tile 0 line 1000: gradients ffc6ffa2ffc8ffb3fb40, model
ffc6ffa2ffc8ffb3fb60``.

Mutants. The sign-off command's function checks of the tile with this bench
alone (``--only design,bench,coverage,mutants`` at 5ab5f20, run "Tile bench
at its own ports") gave:

.. list-table::
   :header-rows: 1

   * - figure
     - block's bench in place (release 1.0)
     - tile's own bench
   * - mutants, all modules
     - 28 of 30
     - 29 of 30 (bar 26)
   * - mutants, control logic
     - 12 of 20
     - 16 of 20 (bar 14)
   * - lines, branches
     - 100%, 100%
     - 100%, 100%

The control survivors are 94, 102, 104 and 107, each a reset term of a clock
gate's enable. Mutant 94 keeps the candidate gate of phase 8 open in every
cycle, which changes a candidate only while its phase is disabled, where the
distance field is undefined. 102, 104 and 107 change registers that are
loaded again before any output uses them (by reading of the RTL). The
equivalence checker gave no answer for 102 and 107 at the tile in 1,200 s
(runs record "Control mutants of the tile by equivalence proof"). The one
survivor of the draw over all modules, 5, drops the reset term of the gate
of the matrix outputs, so those registers keep their value through a reset.
The phase search isolates its input while the carried phase enables are
clear, as they are in reset and until the next valid symbol, which loads the
matrix outputs two edges before the search reads them, so no output sees the
held value (by reading of the RTL). ``make tile-bench-mutants`` runs the bench on the
mutated copies that the proofs leave: it catches 93, 99, 100 and 110 and
fails because 94, 102, 104 and 107 pass.

Which bench tests what:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - what it shows
   * - ``longan_tile``
     - ``tb/tile_tb.sv``, the tile at its ports
     - the tile bit for bit against the tile model in the traffic of every block run, the output rules, the tile's throughput and its power in the sign-off
   * - ``longan``
     - ``tb/longan_tb.sv``, the block at its ports
     - the block bit for bit against the reference model, the register port, resets, the loop, and the block's power, in which each tile counts with its own run's power
