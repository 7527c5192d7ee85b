Release 1.2 layouts and power tries
===================================

Run 40 lays out release 1.2 from its synthesis to the routed layout after the
ECO, at 8 threads for the level's own build and 4 for each try beside it, and
judges each try by the sign-off's power check on that layout, at the locked
workload (``make power-estimate``, which runs ``--only power`` with its own
``--out`` and the breakdown). A layout takes about three minutes and a power
check about five, so every try was taken to the routed layout and its
parasitics rather than judged on placement estimates. The tries ran in build
folders of their own, with copies of the flow settings changed as the table
says.

First layout
------------

``a21a32a`` (one row adder for each MAC lane, the sample taken with slot 0, the
macro address registers on the next cycle's chip enable) synthesized to 22,983
cells against 1.1's 24,064 and 107 clock gates against 93. Its first global
route left five overflowing places, each one to three horizontal tracks over,
in the gcells that straddle lane B's column east edge at the weight channel's
mouth, the place where 1.0 counts two. Detailed routing from them closed with
no violation, and 1.2's own setting allows five.

.. code-block:: text

   figures: power_mw=51.087
   breakdown: views' total 30.087 mW, of it the macros' views 17.308 mW and the standard cells 12.780 mW
   stage: 7_eco setup  worst slack max 34.07
   stage: 7_eco hold   worst slack min 8.08

Against 1.1 (run 39), by the groups that the changes touch:

========================================== ======= ======= =======
Group (mW)                                 1.1     1.2     Change
========================================== ======= ======= =======
MAC lanes' row adders, logic               0.940   0.777   -0.163
MAC lanes' row sums, registers             0.601   0.605   +0.004
MAC lanes' samples, registers              0.261   0.182   -0.079
The eight sample gates                     --      0.045   +0.045
Macro address registers and their logic    0.208   0.099   -0.109
The six address gates                      --      0.030   +0.030
Clock tree buffers                         1.736   1.461   -0.275
Standard cells                             13.558  12.780  -0.778
========================================== ======= ======= =======

The three changes give 0.30 mW net. The rest comes from the new layout, whose
tree is built for its own registers; 1.1's was 1.0's tree with the ECO's
registers added to its nets.

Tries on the first layout
-------------------------

Each try changes one thing against the first layout and keeps the rest.

===== ================================================ ========= ====== ====== =======
Try   Change                                           Cells mW  Setup  Hold   Tree
===== ================================================ ========= ====== ====== =======
--    first layout                                     12.780    +34.1  +8.1   284
x1    ``repair_timing -recover_power`` after the tree  12.775    +34.5  +3.5   284
      and after global routing
x2    sink clusters of 40 within 60 um                 12.791    +25.5  +9.6   296
x3    x1 and x2                                        12.793    +21.6  +1.3   296
x4    the router's power price in placement and repair 12.872    +11.6  +6.7   272
x5    synthesis with a weight on power                 13.093    -210.7 +3.9   254
x6    placement density 0.80 in place of 0.65          --        -95.2  --     --
x7    70 ps edges at the registers in place of 50      12.905    +29.0  +3.3   199
x8    35 ps edges                                      13.230    +28.4  +7.7   406
x9    42 ps edges                                      13.071    +24.2  +7.2   279
x10   the router's setting that spends spare slack     12.878    +19.5  +9.5   301
      on area and power
===== ================================================ ========= ====== ====== =======

Setup (SS) and hold (FF) are the flow's own figures after the ECO, in ps, and
the tree column counts the clock buffers that the tree builder made. x6 was
stopped at global routing, with 47 overflowing places and -95 ps.

- The recovery step of x1 changed no cell: every end still lies within a few
  percent of the clock, so it found nothing to give back.
- Bigger sink clusters (x2) left the tree as it was, since the 50 ps edge aim
  bounds a leaf's load before its count does.
- Slower edges (x7) took a third of the tree's buffers away, yet the tree drew
  more and the flip-flops' internal power rose by 0.085 mW, since a flip-flop
  burns more on a slow clock edge. Sharper edges (x8, x9) added buffers and
  drew more again. 50 ps is kept.
- Denser placement (x6) crowded the MAC lanes' fans and the channel mouths.
- Power-priced placement, repair and synthesis (x4, x5, x10) gave larger or
  slower netlists; x5's synthesis of 24,118 cells missed the clock by 48 ps
  before layout and by 211 ps after it.

Between layouts that differ only in settings, the cells' figure moves by up to
0.1 mW, mostly in the MAC lanes' and scoring lanes' switching, with no change
to their RTL.

x11 laid out 1.1's own RTL (without 1.2's patch) by the same flow, to part the
changes from the new layout: 13.729 mW, with 5.472 mW of logic and a tree of
1.609 mW, and setup missed by 122 ps after the ECO though the global route had
met it by 17 ps. So the 0.5 mW that 1.2 gains beyond its changes' own groups
is not the fresh layout alone.

Second set of gates
-------------------

A second RTL set added seven gates on registers that the breakdown showed
clocked far more often than their data change: each scoring lane's operands
(14% of loads change them, since a tone's two to four pairs read the same file
entries), reloaded for a tone's first pair and after any file write; the decide
unit's best scores, on the compare that takes them; the file's read address
registers, on a change of address; and the control unit's return word and drop
count, on a completed request and a drop. The locked bench passed with an
assertion (``operands_kept``) on every skipped load.

.. code-block:: text

   breakdown: views' total 30.150 mW, of it the macros' views 17.318 mW and the standard cells 12.832 mW
   stage: 7_eco setup  worst slack max 35.42
   stage: 7_eco hold   worst slack min 8.09

The gated registers drew 0.17 mW less (operands -0.060, return word and drop
count -0.055, best scores with their logic -0.045, read addresses -0.014), but
the tree drew 0.082 mW more with seven more gated branches, and the MAC lanes,
whose RTL did not change, drew 0.1 mW more in the new layout. The cells' figure
rose from 12.780 to 12.832 mW, so the set was not kept.

Not run
-------

No try changed a product stage. The MAC lanes' and scoring lanes' product
stages set the clock (their ends lead the setup report at about +28 ps), and a
change there moves the clock's margin rather than the power alone.
