R18 and R19, rebuild
====================

Two findings of the design review changed the RTL after its freeze, and the
tile's outline was set for 58% routed utilization. Both levels were then
rebuilt from synthesis on the RTL of f13a865.

- R18: ``soft_qjump`` gave no direction, and the soft symbols turned by a
  quarter turn at each frame-quadrant step. The north bank now turns each
  soft symbol back by its block's Q, so the output frame follows the loop
  phase. Soft components clamp to +-31 so the turn is exact.
- R19: a window term whose symbol was not valid disqualified every test
  phase, so at half rate tiles 14 and 15 fell back to the zero offset on
  every block. Absent terms are now left out of the sums, wrapped terms that
  share no phase with the own block are dropped too, and the zero offset is
  always enabled.
- Outline: at nine test phases the 129.6 x 60.48 um tile routed at 60.3%.
  The die was scaled by the ratio of the utilizations and snapped to the
  0.432 x 2.16 um grid, giving 130.464 x 62.64 um, and the top grew to
  622.08 x 311.04 um to keep 2:1.

Function
--------

The twelve bench runs pass bit-exact against the model in both simulators.
The model's tests for R18 and R19 fail on the old model (the frame check
sees a quarter-turn change at every one of 86 steps without the turn; the
half-rate check finds tiles 14 and 15 without a winner).

The tile's first whole sign-off run on the new RTL left two functional
survivors, one in the
fallback's eligibility and one in the argmin's handling of an ineligible
edge phase. Neither had a bench run that reached it: the fallback only ever
ran with the own symbol invalid. The ``quadrant`` case now runs 10 MHz with
the phase loop open and sparse masks, so that tiles 0, 1, 14 and 15 fall
back in 242 blocks, and masks a phase while its held sum is the smallest.
Both mutants fail the bench there.

Size and layout
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (earlier history)
     - after
   * - tile synthesized cells
     - 26,307
     - 26,187
   * - top cells of its own, synthesized
     - 16,768
     - 18,099 (the quadrant turn on 384 bits)
   * - tile routed utilization
     - 60.3%
     - 57.8%
   * - tile setup / hold slack, sign-off
     - +15.3 / +9.1 ps
     - +11.1 / +10.1 ps
   * - tile static IR drop
     - 0.38%
     - 0.45%
   * - tile half-rate power against full load
     - 54.6%
     - 57.2%
   * - tile isolation toggles
     - 2 on one enable net
     - 0

The half-rate power rose because tiles 14 and 15 now load their window sums
and winners on every block. The isolation miss went with the same change:
a tile's winner is found on every valid symbol, so the load enable of an
unselected lane's error unit no longer has a term of its own that toggles.

Figures of the tile come from its whole sign-off run on the tree of a5ef122
and the own checks (``make own-checks-tile``) on that layout:

::

   OPEN  mutants      1 of 2 items passed, 780 s
           fail control: 60 % (at least 70), 12 of 20 caught (2 others proved equivalent, 1 set aside)
   PASS  ir           2 of 2 items passed
   SIGNOFF OPEN longan_tile (not signed off): 25 passed; open: mutants
