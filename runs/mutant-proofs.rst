Control mutants of the tile by equivalence proof
================================================

The tile's sign-off run in the release (01965c4) left its control-logic
mutants open at 12 of 20 caught. The eight survivors each change the enable
of one ``lgn_clock_gate``, whose enable has the form ``valid | ~rst_n``. The
``~rst_n`` term opens the gate during reset, so that the datapath registers
behind it, which have no reset of their own, are loaded from their inputs
while the reset is held. The mutants check proves each survivor with a short
CPU limit, and all eight ended undecided there.

We proved each survivor against the unchanged RTL with the equivalence
checker, one at a time. A proof first takes the module that holds the changed
gate. Where the module differs, the same change is proved at ``longan_tile``.
The RTL in ``rtl/`` was not changed. ``make mutant-proofs`` runs the step
(``tools/prove_mutants.py``), and its results are in ``build/mutant_proofs``.

Set-up
------

- Each change is parsed from the mutants list into file, line, instance,
  operand and kind. A change that cannot be parsed or placed stops the run.
- The changed RTL is a copy in ``build/mutant_proofs/NUMBER/rtl``. Inside a
  generate loop, the enable becomes a choice on the loop index, so that only
  the named instance takes the change (for example ``(k == 8) ? (1'b1) :
  (early_valid[k] | ~rst_n)`` for ``g_own[8]``).
- The golden is a reference written from the unchanged RTL. The candidate is
  the changed module after synthesis, with every register kept and no
  power-up value chosen by synthesis, because a register that the change
  leaves out of the reset flush must still start unknown.
- The proof runs from a reset of ``rst_n`` held low for 8 cycles of ``clk``,
  and compares every output in every cycle after it. After the reset every
  input is free, ``rst_n`` included, so a later reset of any length is part
  of the proof. ``scan_en`` is a free input too, because it is a port of
  the tile and nothing holds it in the proof's place. Traces that raise it
  are treated below.
- Registers are free (not paired one to one) and ``unset_registers`` is
  ``fixed``, the checker's default, which lets nothing off. Each proof has
  4 threads and a wall limit of 1,200 s.

Only an exit of 0 counts as equivalent, 1 as differs and 2 as no answer.
Any other exit, a missing trace for a difference, or a time-out of the
checker stops the run.

Reset cycles and power-up values
--------------------------------

The core reset is held for at least 8 cycles by the specification, so the
proofs hold ``rst_n`` low for 8 cycles. Inside the tile ``rst_n`` has already
passed the tile's own reset register, so a module proof sees 8 cycles of
reset. A tile proof sees 7, because the pin is registered first and that
register has no reset.

The datapath registers have no reset. We chose ``unset_registers`` from two
one-register cases, each with a register that loads only on an enable:

- The same register in both designs proves equivalent under ``fixed``, and
  fails under ``unseen``, which does not let the golden show its own power-up
  value.
- A golden that also loads during reset against a candidate that does not
  (and the reverse) differs under ``fixed``.

So ``fixed`` finds a power-up value that a change lets reach a port, and it
does not report the power-up values that the RTL itself already shows. The
looser ``chosen_after_reset``, which picks power-up values after the reset
is seen, was not used for any verdict below.

Results
-------

The module proofs all differ within 30 s. Every one then went to the tile.
The times are wall seconds on a shared machine (load average up to 25).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Module
     - Tile
     - Port at the tile
   * - 93
     - ``u_window.g_own[8].u_gate_out``
     - enable stuck at 1
     - differs, 14 s
     - differs, 62 s
     - ``win_out[100]``
   * - 94
     - ``u_search.g_phase[8].u_gate_cand``
     - ``~rst_n`` stuck at 1
     - differs, 24 s
     - differs, 63 s
     - ``win_out_early[100]``
   * - 99
     - ``u_decide.g_line[7].u_gate_line``
     - ``rst_n`` inverted
     - differs, 5 s
     - differs, 54 s
     - ``out_data[0]``
   * - 100
     - ``u_window.g_own[7].u_gate_out``
     - ``rst_n`` stuck at 1
     - differs, 14 s
     - differs, 54 s
     - ``win_out[85]``
   * - 102
     - ``u_error.g_line[7].u_gate_line``
     - ``~rst_n`` inverted
     - differs, 23 s
     - no answer, 1,081 s
     - none
   * - 104
     - ``u_rotate.u_gate_product``
     - ``~rst_n`` inverted
     - differs, 12 s
     - differs, 55 s
     - ``win_out_early[13]``
   * - 107
     - ``u_rotate.u_gate_carry_1``
     - ``~rst_n`` stuck at 0
     - differs, 15 s
     - no answer, 1,124 s
     - none
   * - 110
     - ``u_window.g_own[3].u_gate_out``
     - ``rst_n`` stuck at 1
     - differs, 14 s
     - differs, 122 s
     - ``win_out[38]``

The module differences are expected, because a module's valid and enable
inputs are free there and need not follow one another as they do in the
tile. The tile results fall into three groups.

Port difference after a full reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutants 99, 100 and 110 leave one register out of the reset flush. For 100
and 110 the traces hold ``scan_en`` low, have no later reset, and the
distance bits of phase 7 and phase 3 of ``win_out`` differ in the first cycle
after the initial reset. The candidate shows the power-up value of ``out_q``
where the golden shows the flushed value, and the phase's valid bit in
``win_out`` is clear at that time. For 99 the candidate line of edge 7 keeps
its power-up value, and the flush of edges 8 to 13 carries it to
``out_data`` while ``out_valid`` is low. Its trace with ``scan_en`` held low
shows ``out_data[0]`` apart from the end of the initial reset on, and it
also pulses ``rst_n`` once two cycles later. By the RTL the difference does
not need that pulse, because the golden's flush fills the line with the
rotation of an isolated (zero) operand, while the candidate's line keeps its
power-up value.

An excerpt of the trace of 100 at the tile (half cycles, reset until 15)::

   time  clk  rst_n  in_valid  scan_en  win_out[85] golden/candidate
     14    0      0         1        0                         0/1 *
     15    1      0         1        0                         0/1 *
     16    0      1         0        0                         0/1 *
     17    0      1         0        0                         0/1 *

Port difference only through scan_en or a short later reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutants 93, 94 and 104 differ at the tile only in traces that raise
``scan_en`` for some cycles after the reset. In the RTL, ``scan_en`` opens
every clock gate and the registers then capture functional data. In silicon
the chains shift instead, so these traces show no case of functional
operation. We ran the eight again with ``scan_en`` held low
(``--hold-scan-en``, folders ``NUMBER_scan_en_low``):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Tile, ``scan_en`` held low
   * - 93
     - differs, 82 s, ``win_out[100]``, after a one-cycle reset
   * - 94
     - differs, 87 s, ``win_out_early[101]``, after a one-cycle reset
   * - 99
     - differs, 97 s, ``out_data[0]``
   * - 100
     - differs, 98 s, ``win_out[84]``
   * - 102
     - no answer, 1,066 s
   * - 104
     - no answer, 1,070 s
   * - 107
     - no answer, 1,039 s
   * - 110
     - differs, 92 s, ``win_out[38]``

For 93 and 94 the traces pulse ``rst_n`` low for one cycle while a symbol is
in flight. The reset term then loads the distance register of the search
(93) or the candidate register (94) with a value that the valid bits never
announce, and the enable that is stuck open passes it to the window port
with its valid bit clear. The specification holds every core reset for at
least 8 cycles, so these traces lie outside normal operation. The checker
has no way to bound the length of a later reset, and it refuses ``rst_n`` as
a held input beside the reset, so we could not prove 93 and 94 equivalent
under the specification's reset.

Undecided
~~~~~~~~~

Mutants 102 and 107 ran out of their wall limit at the tile, with the note
that no relation between the registers was found and that the reset leaves
registers unset. With ``scan_en`` held low, 104 and 107 are undecided as
well.

In 107 the carry register ``cos_1`` keeps its power-up value through the
reset, and that value reaches ``cos_2``. The coefficient line of the error
unit then carries it 13 registers from ``cos_1`` to the gradient ports, and
the reset of 7 cycles flushes only about half of that line, so no port shows
it at the end of the reset. By our reading of the RTL, every selected symbol
reloads the line before its gradients are formed, so we expect 107 to hold
in functional operation. Whether a later short reset can expose the stale
value is what the proof has to decide, and it did not within 1,200 s.

To learn whether only the power-up values held the search back, we also ran
102 and 107 at the tile with ``unset_registers: chosen_after_reset``, a
looser setting whose pass would say less. Both again gave no answer, at
1,025 s and 1,052 s, with no trace of a difference. No verdict in this record
rests on those two runs.

Self-test
---------

``make mutant-proofs-selftest`` proves a broken enable that the check must
catch, ``u_window.g_own[8].u_gate_out.en`` stuck at 0. It came out "differs"
at ``tile_window`` in 27 s, at ``win_out[101]``, in the cycle after the
reset, where the golden shows the flushed 0 and the candidate the power-up
value 1. The self-test also feeds the parser a change it cannot read and
requires it to refuse. It fails unless both happen.

Tests that answer the differences
---------------------------------

The block's bench cannot show any of these differences, because the north
bank, the window links and the gradient reduction all load only with a
valid. We stated in the specification (tile ports) what a tile's data
outputs do while their valid is low and under reset, and wrote a bench of
the tile at its own ports from it (``tb/tile_tb.sv``, ``make tile-bench``).
It checks on every edge that a data output outside reset changes only with
its valid, checks the valid latencies of the plan's pipeline table, and
compares every output after resets of 21 to 40 cycles with the same held
inputs from power-up and after traffic. It passes on the RTL (Verilator,
seeds 1 to 8, and the simulator, seeds 1 to 4) and, run by
``make tile-bench-mutants`` on the copies above:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Tile bench
     - Why
   * - 93
     - caught
     - a reset of 1 to 3 cycles, which the tile allows, then a field that
       changes with its valid bit clear
   * - 99, 100, 110
     - caught
     - outputs after a long reset depend on the state before it
   * - 94
     - not caught
     - its only effect is a field of ``win_out_early`` right after a
       one-cycle reset, while its valid bit is clear, where the
       specification leaves the value undefined
   * - 102, 107
     - not caught (the simulator's four-state run fails them, but only by
       X pessimism)
     - during reset the error unit's winner is isolated, so the gradients
       load 0 whatever the stale register holds, and each selected symbol
       reloads it before it is used
   * - 104
     - not caught
     - the stale ``product_q`` reaches only ``r``, which reaches the
       candidates only through the phase isolation, closed until the next
       symbol reloads ``r``

The bench joins the tile's sign-off configuration as an extra bench.
``signoff run signoff/longan_tile.toml --only design,bench,coverage,mutants``
then caught 29 of 30 mutants of the draw ``all`` and 16 of 20 of the draw
``control`` (80%, bar 70%), with coverage at 100% of lines and branches.
An extra bench does not count at a release, where the control draw stays at
12 of 20 with the block's bench alone.

Not checked
-----------

- Mutants 5 and 6 of the draw ``all`` also survived and were not proved.
  Mutant 6 changes a ``test_en`` pin, a kind of change the step does not
  parse, and ``--draw all`` stops on it.
- No proof bounds a later reset to 8 cycles, so 93 and 94 are not decided
  under the specification's reset.
- The proofs compare the tile's own ports. A difference in a distance bit
  with its valid bit clear was not followed into the neighbouring tiles or
  the top.
- Only the RTL was proved. The survivors' netlists were not.
- 102 and 107 (and 104 with ``scan_en`` held low) remain undecided at
  1,200 s each. A longer limit, and a level between the module and the tile,
  were not tried.
