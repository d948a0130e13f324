Tile bench at its own ports
===========================

Release 1.0 (de49e48) failed the tile under the release bars on its
control-logic mutants alone. The tile's design file named the block's bench,
with the tile tested where it stands (``dut.u_tile_0``), and that bench caught
12 of 20 control mutants, 14 needed::

   FAIL  mutants      1 of 2 items passed
         control: 60 % (at least 70), 12 of 20 caught

The eight survivors each change a clock gate's enable, which shows at the
tile's ports only while a valid is low or right after a reset, and the
block's ports never show either. The bench at the tile's own ports
(``tb/tile_tb.sv``) caught four of them, but it was an extra bench, which a
release does not count.

Fix
---

The tile's sign-off bench is now ``tb/tile_tb.sv`` at the tile's own ports,
with no instance path. Its traffic is that of the block's bench: the block's
twelve runs are recorded on the RTL at the ports of tiles 0 and 15, and
``model/tile_traces.py`` writes each line's expected outputs from the tile
model ``model/tile.py``, which uses the reference model's arithmetic and
never reads the RTL's outputs. The bench compares every output in every
cycle in which its valid is high, the valid bits in every cycle, and keeps
the random tests of the output rules as two ``rules`` runs. The twelve runs
are listed in the verification notes (tile bench). The RTL, the layouts and
the limits did not change.

Before the bench was taken, the tile model was compared with the RTL's own
recordings of the ``workload`` and ``masks`` runs at tiles 0 and 15, outside
the repository: every compared field of 2,497 lines in each agreed.

First run on netlists
---------------------

The first whole run of the tile (inside ``make signoff`` at 5ab5f20, stopped
after the tile's part) failed gate-level simulation in all 24 items. Every
run that started from all ones or from the third random start failed at the
first falling edge::

   ERROR 1.070 ns: win_out_early valid bits 111111111, expected 000000000
   ERROR 1.070 ns: out_valid 1, expected 0

The bench took the first edge as a reset edge, because its copy of the pin
register started at 0, while the netlist's pin register started at whatever
the start gave it. In RTL simulation both start at 0. The bench now takes no
edge as a reset edge before it has sampled ``rst_n`` once itself (4381e93).
The ``rules`` runs also test the long reset after power-up first and the
random traffic after it, so the comparison after power-up sees the
netlist's random start. Gate-level simulation then passed 24 of 24 items
(``--only bench,gatesim`` at 4381e93).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, block's bench in place
     - tile's own bench, function checks at 5ab5f20
   * - mutants, all modules
     - 28 of 30
     - 29 of 30
   * - mutants, control logic
     - 12 of 20
     - 16 of 20
   * - lines, branches
     - 100%, 100%
     - 100%, 100%
   * - bench throughput (``bench_symbols_per_cycle``)
     - 16 (the block's)
     - 1 (the tile's)
   * - bench cycles (``bench_cycles``)
     - 2,500
     - 2,499

The control survivors are 94, 102, 104 and 107, as in the verification
notes. Not checked: tiles other than 0 and 15 are not replayed at the tile,
and a lane mask other than the block runs' masks is not replayed. The bench
is two-state in Verilator, so unknown values reach it only as the gate-level
starts that the sign-off command gives.
