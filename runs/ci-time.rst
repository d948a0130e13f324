CI time
=======

The test command ``make ci`` took 2,371 s at the last landing before this
change. Its steps ran one after another in the order of the ``ci`` target,
and each run of the sign-off command took every core of the machine, which
is its default. No step was timed then, so only the total is known.

What changed
------------

- The steps run in lanes side by side (``make -j``). The steps of a lane run
  one after another, each as a make of its own with the lane's thread count
  passed to every tool in it, and the sign-off runs get ``-j`` from it. The
  lanes' threads add up to 15.
- Every step appends its name, threads, start, end and status to
  ``build/ci/steps.txt``, and ``make ci`` prints them as one table at the end
  with the total. A failing step shows as ``FAIL`` and the command exits
  non-zero. We saw this once with the sign-off command, Python and
  synthesis replaced by ``false``, where every lane stopped at its first step
  and the summary read ``ci: 0 passed, 3 failed``.
- No step was dropped. The target check's self-test had been listed twice in
  the old target, and make ran it once. It is now listed once.

Runs
----

Both runs were made with ``.ci/run`` and an empty ``HOME``, from clean clones
of 5d0e4a9 with this change, each with its own ``build/``. Other runs shared
the machine throughout (load average 8 to 16 on 15 cores), so the times are
longer than on an idle CI machine, and the two runs did not see the same
load.

Run 1 had four lanes: sign-off of the design and bench on 8 threads, the
tile's flow on 4, the top's synthesis and early sign-off on 2, and the
model and self-tests on 1. The last of the other three lanes ended at
392 s, and the mutants took the rest. Run 2, which is the arrangement now in
the Makefile, gives the first lane 13 threads and the other two lanes one
each.

=================  ==============  =============  ==============  =============
step               run 1 threads   run 1 wall, s  run 2 threads   run 2 wall, s
=================  ==============  =============  ==============  =============
function           8               2,423          13              2,157
tile_place         4               92             1               169
tile_proof         4               93             1               196
target_check       4               3              1               5
early_tile         4               204            1               517
top_synthesis      2               12             1               18
early_top          2               267            1               305
cases              1               19             1               24
bump_map           1               0              1               1
model_tests        1               173            1               206
check_selftests    1               49             1               70
total                              2,423                          2,157
=================  ==============  =============  ==============  =============

The tile lane of run 2 ended at 887 s and the other lane at 624 s. The total
is the function step alone in both runs.

Why the mutants set the length
------------------------------

The sign-off command reported, in run 2:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 180 s
   PASS  mutants      2 of 2 items passed, 2151 s

The logs under ``build/ci/function/mutants`` show three phases. The proof
model of the whole block is built first, on one core, in 716 s (637 s in run
1) and with an 11 GB peak. The bench runs and proofs of the drawn mutants
then take about four minutes on many cores. The last sixteen minutes go to
the six survivors and the mutants that replace them, whose proofs and runs
follow one another on one or two cores:

.. code-block:: text

   note: survivor 101 (control): rtl/tile_decide.sv:60: '~rst_n' stuck at 0 in 'valid[e-1] | ~rst_n', ...
   note: survivor 116 (control): rtl/ctrl_broadcast.sv:51: u_broadcast.reset_n_q inverted in '~reset_n_q', ...

More threads shorten only the middle phase, so the lane split cannot bring
CI much under 35 minutes. Everything else now runs within the mutants' time.

Landing run
-----------

``.ci/run`` from a clean clone of 9141ba8 with an empty ``HOME``, with one
other job (four threads of own checks) on the machine for its first
minutes, passed in 1,723 s:

.. code-block:: text

   step              threads  start s  end s  wall s  result
   cases                   1        0     15      15  pass
   function               13        0   1723    1723  pass
   tile_place              1        0     90      90  pass
   bump_map                1       15     16       1  pass
   model_tests             1       16    133     117  pass
   tile_proof              1       90    231     141  pass
   check_selftests         1      133    173      40  pass
   top_synthesis           1      173    187      14  pass
   early_top               1      187    409     222  pass
   target_check            1      231    233       2  pass
   early_tile              1      233    630     397  pass
   total                            0   1723    1723
   ci: 11 passed, 0 failed

At e14d542 the checks lane gained the tile bench (15 s), and CI ran from a
clean clone with an empty HOME while the release's sign-off of the top ran
on the same machine::

   step              threads  start s  end s  wall s  result
   cases                   1        0     14      14  pass
   function               13        0   1982    1982  pass
   tile_place              1        0     85      85  pass
   bump_map                1       14     14       0  pass
   model_tests             1       14    121     107  pass
   tile_proof              1       85    224     139  pass
   tile_bench              1      121    136      15  pass
   check_selftests         1      136    168      32  pass
   top_synthesis           1      168    181      13  pass
   early_top               1      181    440     259  pass
   target_check            1      224    228       4  pass
   early_tile              1      228    718     490  pass
   total                            0   1982    1982
   ci: 12 passed, 0 failed

At 853f398 the tile has a bench of its own, so the function lane records
the tile bench's traces from the block's bench (twelve runs of the
simulator, about 1.5 minutes) and then runs the tile's function checks after
the top's. The tile bench left the checks lane, since the tile's function
checks run it. CI ran from a clean clone with an empty HOME while the
release 1.1 sign-off of the top and the own checks of ``make signoff`` ran
on the same machine::

   step              threads  start s  end s  wall s  result
   cases                   1        1     19      18  pass
   function               13        1   2211    2210  pass
   tile_place              1        1     97      96  pass
   bump_map                1       19     20       1  pass
   model_tests             1       20    146     126  pass
   tile_proof              1       97    311     214  pass
   check_selftests         1      146    190      44  pass
   top_synthesis           1      190    203      13  pass
   early_top               1      203    479     276  pass
   target_check            1      311    314       3  pass
   early_tile              1      314    799     485  pass
   total                            0   2211    2211
   ci: 11 passed, 0 failed

The function lane was not split into its parts' times.

With the top's target check
---------------------------

The top's synthesis and early sign-off moved into the layout lane beside its
new target check (runs record of the top's target check). ``.ci/run`` from a
clean clone of 7ea9994, with an empty ``HOME`` and a bare environment,
passed in 1,573 s. Nothing else ran on the machine after its first five
minutes, in which the own checks' view timing of the same build ran on four
threads::

   step              threads  start s  end s  wall s  result
   cases                   1        0      8       8  pass
   function               13        0   1573    1573  pass
   tile_place              1        0     42      42  pass
   bump_map                1        8      8       0  pass
   model_tests             1        8     73      65  pass
   tile_proof              1       42    113      71  pass
   check_selftests         1       73     97      24  pass
   target_check            1      113    115       2  pass
   top_synthesis           1      115    120       5  pass
   top_targets             1      120    125       5  pass
   early_tile              1      125    348     223  pass
   early_top               1      348    471     123  pass
   total                            0   1573    1573
   ci: 12 passed, 0 failed

Open
----

- The aim of about 20 minutes is not met. Run 2 measured 2,157 s, the
  landing run 1,723 s and the run at 7ea9994 1,573 s, against 2,371 s before. Tests that catch the survivors would shorten the last
  phase, and nothing in the Makefile can shorten the first.
- Neither run was made on an idle machine, and the old arrangement was not
  timed again under the same load.

Release 1.2
-----------

``.ci/run`` from a clean clone of 191c641 with an empty HOME passed
(``ci: 14 passed, 0 failed``, 2,264 s, the function step alone at 13
threads set the length) while a timing run of the top's second start ran
beside it on three threads. The new steps ``handshake`` and
``reset_timing`` took 8 s and 6 s.
