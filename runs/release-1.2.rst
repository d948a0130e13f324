Release 1.2
===========

Release 1.2 is commit 191c641. Against release 1.1 it holds the RTL of
design review R24 (the loop phase advances with the valid blocks that pass),
the top laid out again with port windows from the layout's own references
(runs records "Phase advance with the blocks" and "Top: port windows"), the
own checks ``net_parasitics``, ``handshake`` and ``reset_timing``, and the
specification's loop window for a polarization turned by up to 0.4 rad
(run record on the loop's tolerance).

A clean clone of 191c641 with an empty build folder and an empty HOME ran
``make release THREADS=8`` as one command, with the locked limits beside the
clone, so the lock check compared them. It exited 0 after 2 h 23 min
(peak 17.8 GB); a second start of the top (below) ran beside it on four
threads.

Verdicts
--------

As printed by the sign-off command under the release bars::

   SIGNOFF PASS longan_tile: 28 passed; not applicable: frozen, macros,
       antenna, rebuilt, levels, faults
   SIGNOFF PASS longan: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults

Lock passed at both levels (3 of 3 items), record passed (16 of 16 figures
at the tile, 20 of 20 at the top), levels passed at the top. Mutants: tile
29 of 30 and 16 of 20 in control logic (bars 85% and 70%), top 28 of 30 and
17 of 20. The own checks printed ``own checks: 20 passed, 0 failed or
missing``, the target check passed on both placed levels (1,981 checks of
the tile, 2,637 of the top), the hand-off holds 35 files with its
checksums, and its SDC check printed ``handoff_sdc: 8 cases, 0 figures
failed``.

A run of the same command on a clean clone of 9aef224 (the same RTL, layout
scripts and limits) printed the same two verdicts and figures on the
machine before this one; its build folder and log were lost with that
machine, so the release is the run of 191c641.

Figures that moved against release 1.1
--------------------------------------

From the sign-off reports and the own checks of the release run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - top setup at SS
     - +4.4 ps
     - +52.7 ps
   * - top hold at FF, func / shift
     - +5.7 / +3.0 ps
     - +4.3 / +4.3 ps
   * - tile setup at SS / hold at FF
     - +11.1 / +10.1 ps
     - +11.1 / +10.1 ps
   * - own flat timing, setup at SS / hold at FF func, shift
     - +21.2 / +7.2, +7.2 ps
     - +21.2 / +9.8, +8.4 ps
   * - top's own cells synthesized, cell area
     - 18,083, 5,082.6 um2
     - 18,150, 5,210.9 um2
   * - block power at TT on the workload
     - 382.4 mW
     - 382.9 mW
   * - block idle and half-rate power (own check)
     - 3.70%, 58.16%
     - 3.77%, 58.20%
   * - top's static IR drop
     - 1.99% VDD, 2.01% VSS
     - 2.00% (the command's worst)
   * - top's wire length
     - 2,018,040 um
     - 2,012,035 um
   * - SLVT share, top / both levels (own check)
     - 10.2% / 17.5%
     - 10.5% / 17.5%
   * - flat skew, mean insertion delay at SS (own check)
     - 40.0 ps, 593.2 ps
     - 44.8 ps, 593.7 ps
   * - own checks
     - 16 of 16
     - 20 of 20

The tile's netlist and layout scripts are those of release 1.1, and its
figures equal that release's; its power reads 21.917 mW.

A second start of the top
-------------------------

The top's flow from placement seed 2 (``TOP_PLACE_SEED=2``) at 191c641, in a
build folder of its own with the release run's tile, at four threads, timed
with ``signoff run signoff/longan.toml --only timing`` (own ``--out``):
the slack check passed, setup +50.9 ps at SS (the broadcast ``u_broadcast.coef[22]``
into tile 10) and hold +7.4 ps at FF in func and shift (a scan path in the
south bank), against +52.7 and +4.3 ps of the release's first start. The two
starts differ by 1.8 ps of setup and 3.1 ps of hold, inside the 15 ps that
a release allows. The same run on 7896fe2 (same RTL and layout scripts) gave
the same two figures. The rest of that timing run, its clock checks, was
stopped before its end, so no verdict of that run is given. The second start puts no hold
cell on ``eq_valid``, where the first start has one ahead of the port's
input buffer, and its worst setup end is no longer on ``eq_valid``.

Not run
-------

- The layout picture was not drawn again; it shows the top of 7ea9994,
  whose figures the release repeats.
- No DRC draws beyond the default seed on these layouts
  (runs record "DRC windows by seed" holds those of release 1.1).
