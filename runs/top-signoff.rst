Top sign-off and flat timing
============================

The first whole run of the top (on the layout of commit 811c241, run at
4502f7d) found two structure faults before any timing check:

.. code-block:: text

   FAIL  structure    fail unread_input: 3 unread inputs not listed ...: reg_wdata[29], reg_wdata[30], reg_wdata[31]
                      fail drivers: 4 nets with drivers that can fight ...: scan_out[128], scan_out[129], scan_out[130], scan_out[131]

The register map has no field in bits 31 to 29, so those inputs are listed
with that reason. The scan outputs had the same cause as the tile's in its
first run: buffers that synthesis put behind the RTL's tie cells stayed on
the port's net after the scan stitch. The top's tree stage now sweeps them.
The own channel check had also read 12.024 um between a mirrored and a
plain tile once both sat on the site grid, so the planned channel went to
11.95 um. We stopped that run and rebuilt the top from its floorplan.

Second whole run
----------------

The second run (``signoff run signoff/longan.toml --record``, layout of
811c241) times the tiles by the routed tile's Liberty views. Worst slack of
each mode and corner, from its timing reports:

======  ======  ==========  ==========================================  =========
mode    corner  setup       worst setup endpoint                        hold
======  ======  ==========  ==========================================  =========
func    SS      +64.0 ps    ``u_in_bank.g_lane[3].u_gate`` enable        +28.2 ps
func    TT      +175.9 ps   ``u_in_bank.g_lane[3].u_gate`` enable        +15.4 ps
func    FF      +230.8 ps   ``soft_data[159]``                           +6.1 ps
shift   SS      +727.5 ps                                                +28.2 ps
shift   FF      +869.0 ps                                                +1.8 ps
======  ======  ==========  ==========================================  =========

The run ended in ``SIGNOFF FAIL`` with 27 checks passing and two failing:

.. code-block:: text

   FAIL  ir           fail drop/VDD: 6.887 % (at most 2.4), 48.2 mV at clkbuf_leaf_0__09564_ (457.11, 13.23)
                      fail drop/VSS: 14.5 % (at most 2.4), 101 mV at clkbuf_0__09553_ (315.198, 12.96)
   FAIL  levels       fail longan_tile: build/signoff/longan_tile/report.json says FAIL
   SIGNOFF FAIL longan (not signed off): 27 passed; failed: ir, levels

Gate-level simulation (24 of 24), equivalence, the RTL match, coverage,
mutants, crossings, clocks (mean latency 589.4 ps, skew 68.1 ps, port
registers within 52.4 ps of their mean), sdc, constrained, exceptions,
electrical, routing, DRC and LVS pass. The block holds 437,515 cells over
both levels and draws 384 mW at the typical corner on the workload, 352 mW
of it in the tiles.

The worst drop lies in the south bank, below the first row of bumps, on
both nets. Its cause is not traced yet, so the fix is the next work. The
levels check waits on the tile's control-logic mutants.

Flat timing
-----------

The own flat timing check (``make check-flat-timing``) reads both levels'
final netlists and parasitics, each tile's at its instance path, at the slow
and the fast corner in both modes. On the same layout, with the top's
parasitics extracted after its ECO:

=========  =========  ==========  ==========  =========
mode       corner     setup WNS   hold WNS    registers
=========  =========  ==========  ==========  =========
func       slow       +22.5 ps    +28.1 ps    75,131
func       fast       +206.3 ps   +3.9 ps     75,131
shift      slow       +676.2 ps   +28.1 ps    75,131
shift      fast       +865.4 ps   +3.9 ps     75,131
=========  =========  ==========  ==========  =========

The mean insertion delay at the slow corner is 584.4 ps over every core
register, 11 ps short of 595 ps, with a flat skew of 68.5 ps. The south bank
stays within 14.3 ps of its mean, but one register of the north bank arrives
53.5 ps after its bank's mean (629.4 ps), against 25 ps. The flat setup
slack is 41 ps below the figure that the views give; which paths differ was
not traced yet.

An earlier flat run had used the top's parasitics from before its ECO and
left 877 drivers without parasitics, with a setup WNS of -83.7 ps. The
final database is now extracted for the check.

Not run
-------

The top-level power ratios (idle and half rate against full load) were
computed for the sixteen tiles' routed netlists only; the top's own cells
were not simulated at gate level for them.
