Release 1.2 build
=================

Run 41 is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh
clone of ``1554506`` (whose code is that of ``548f5ef``; the commit after it
adds records and documents only), with ``build/`` linked to an empty folder
and an empty home, started at 06:18. It is the first run of the side-by-side
``make signoff``: four branches at four threads each, every layout at eight
threads, then the views checks and both row sign-offs at seven threads each.
Three earlier starts of the same run were stopped within two minutes and are
not counted: the first ran layouts at four threads, which would have made
layouts other than the recorded ones (``LAYOUT_THREADS`` now pins them at
eight), and the next two met two races between the branches (the grade's copy,
which the spare base's branch reads too, and a stamp's temporary file), fixed
in ``9935b20`` and ``548f5ef``.

Branches
--------

=========================================== ======== ======== ===================================
Branch                                      Started  Ended    Verdicts
=========================================== ======== ======== ===================================
1.0, then 1.1's ECO                         06:18    07:39    PASS (27 passed), PASS (28 passed)
2.0, the grade                              06:18    07:06    PASS (27 passed)
The spare base, then 2.1's ECO              06:18    07:55    PASS (27 passed), PASS (28 passed)
1.2                                         06:18    07:04    OPEN (26 passed, the power goal)
=========================================== ======== ======== ===================================

Every block level's own checks, floorplan check, twelve slots and views passed,
and so did the views checks against 1.0's abstract after the branches ended,
for 2.0, the spare base, 2.1 and 1.2 (``views-same: PASS, size 171.45 x 171.99
um, 392 pins with the same shapes``, each with its moved-pin case caught). The
spare base's digest matched. Each level's ``--record`` left its rows of
``runs/signoff.csv`` unchanged but for 1.2's, which are new.

The five block levels' 65 hand-off views and five synthesized netlists have
the same digests as run 38's build (``runs/41_view_digests.txt``, which also
lists 1.2's). Three Liberty views first differed, the spare base's TT and FF
and 2.1's FF: their templates and cells were the same, in another order, and
the digest script now sorts the templates apart from the cells (``a1af6a1``).
Run 38's build, digested again by it, gives the same 70 lines.


1.1 against 1.2
---------------

From the same run, each level's full sign-off at the locked workload.
``power/breakdown.py`` gives the groups.

============================================ ======== ======== ========
Figure (mW)                                  1.1      1.2      Change
============================================ ======== ======== ========
``power_mw``                                 51.861   51.087   -0.773
``macro_power_mw``                           38.303   38.308   +0.005
``cell_power_mw`` (goal 12.2)                13.558   12.780   -0.778
``internal_power_mw``                        23.582   23.189   -0.393
``switching_power_mw``                       6.487    6.106    -0.381
``leakage_power_mw``                         0.792    0.792    0.000
``clock_power_mw``                           2.284    2.043    -0.241
``sequential_power_mw``                      5.961    5.667    -0.293
``combinational_power_mw``                   5.313    5.070    -0.243
``workload_ns``                              4,146    4,146    0
============================================ ======== ======== ========

============================================ ======== ======== ========
Cell function (mW)                           1.1      1.2      Change
============================================ ======== ======== ========
SRAM macros' own rows                        17.303   17.308   +0.005
Combinational cells                          5.215    5.002    -0.213
Flip-flops behind a gate                     5.277    5.126    -0.151
Clock buffers                                1.736    1.461    -0.275
Clock gates                                  0.548    0.583    +0.035
Flip-flops on the free clock                 0.684    0.540    -0.144
Hold and delay cells                         0.098    0.067    -0.031
============================================ ======== ======== ========

============================================ ======== ======== ========
Unit (mW), logic and registers               1.1      1.2      Change
============================================ ======== ======== ========
MAC lanes                                    5.232    4.839    -0.393
Scoring lanes                                3.795    3.814    +0.019
Clock tree buffers                           1.736    1.461    -0.275
Weight memory registers                      0.753    0.701    -0.052
Matrix memory registers                      0.428    0.395    -0.033
Accumulator file                             0.422    0.420    -0.002
Stream input                                 0.379    0.375    -0.004
Decide                                       0.257    0.269    +0.012
Write-back                                   0.238    0.235    -0.003
============================================ ======== ======== ========

1.2 gates no macro clock, so the macros' rows of ``power/instances.tsv`` and
``macro_power_mw`` are 1.1's to within 0.005 mW (review row P1). Setup is
+40.0 ps at SS against 1.1's +35.3, and hold +4.1 ps at FF against +8.1.

Views checks and the row
------------------------

The views checks ran from 07:55, and the row from its synthesis at 07:57: its
layout, both sign-offs side by side at seven threads each, and its own checks,
to 08:55. Both row levels gave SIGNOFF OPEN with 27 checks passed, open only on
the 'tool:' items, which were tried again and fail as in run 38:

.. code-block:: text

   fail SS: 3144 of 5866 loaded nets have no or partial parasitics (unrouted or open?): s_axis_tdata[0], ...
   fail port_buffers: 3144 ports meet logic with no buffer or pad between: s_axis_tdata[0], ...
   SIGNOFF OPEN feedline_row (not signed off): 27 passed; open: parasitics, electrical
   SIGNOFF OPEN feedline_row_1250mhz (not signed off): 27 passed; open: parasitics, electrical
   row-check-all: 6 passed, 0 failed
   row-check-cases: 0 failed

The row's rows of ``runs/signoff.csv`` came out unchanged. The whole run took
157 minutes (``real 157m17.604s``), against 262 for run 38's sequential one:
97 for the four branches, which the spare base and 2.1 set, and 58 for the row.

Release run of 1.2
------------------

``signoff run signoff/discriminator_1_2.toml --release`` on run 41's build, at
``-j 3`` with its own ``--out``, run from the project's own checkout so that
the lock is compared (from the clone the lock check is N/A, there being no
locked copy beside it):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail cell_power_mw: 12.78 (at most 12.2)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL discriminator_1_2 (not signed off): 28 passed; failed: goals

Every item passed but the power goal, which a release run counts as failed
although it stands in ``signoff/pending``.

CI
--

``.ci/run`` on a fresh clone of ``1554506`` with an empty home, started beside
this run's branches (load about 18 on 15 cores): 32 passed, 0 failed, in
36 min 48 s. That time is not CI's own. Run alone on a fresh clone of
``4780e76`` (records only since), it passed 32 of 32 in 26 min 37 s.

