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
most 2,500 cycles, and the twelve runs take about 7 s together in Verilator.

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
     - random bursts and holes, with frame steps
     - R8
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
   * - ``zeros``
     - 2,000 cycles of valid zeros, then 16QAM, and the table phases 0x0000, 0x00FF, 0x3F00 and 0x3FFF
     - R5, R10

The model's own tests (``make model-test``) cover R1, R3, R4, R5, R6, R7 and
R10 at the model level, and the step study covers R2.
