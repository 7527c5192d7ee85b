Power baseline of release 1.1
=============================

Run 39 is the power check of 1.1 alone (``signoff run
signoff/discriminator_1_1.toml --only power`` with its own ``--out``) on run
38's routed layout of ``faa5c70``, at the locked workload (``test=workload``,
307,550 to 311,696 ns, typical corner, 1.0 ns). It repeats run 38's figure to
the microwatt, and ``power/breakdown.py`` groups its instance table by unit and
by cell function, with each flip-flop's clock traced back to its gate.

.. code-block:: text

   figures: power_mw=51.861
   note: activity is counted from 307550 to 311696 ns of the run's 316420
   note: activity comes from a run without cell delays, so glitch power is left out

================================ ========
Figure                           mW
================================ ========
``power_mw``                     51.861
``macro_power_mw``               38.303
standard cells (difference)      13.558
``internal_power_mw``            23.582
``switching_power_mw``           6.487
``leakage_power_mw``             0.792
``clock_power_mw``               2.284
``sequential_power_mw``          5.961
``combinational_power_mw``       5.313
================================ ========

Of the macros' 38.3 mW, 21.0 mW is the stated power that the sign-off adds to
each instance and 17.3 mW is the views' own, a clock charge on every edge
whatever the chip enable holds. The cells' leakage is 0.008 mW.

By cell function
----------------

=================================================== ======= =========
Group                                               Cells   mW
=================================================== ======= =========
Combinational cells                                 20,203  5.215
Flip-flops behind a clock gate, no load enable       5,137  5.179
Clock buffers                                          296  1.736
Clock gates                                             93  0.548
Flip-flops on the free clock, no load enable           268  0.511
Flip-flops on the free clock, load enable              133  0.173
Flip-flops behind a clock gate, load enable             88  0.098
Hold and delay cells                                   457  0.098
=================================================== ======= =========

A flip-flop costs about 1.4 uW at a clock edge in every cycle and 0.3 uW more
when its data toggles, whatever its size and Vt (1.76 uW for RVT and 1.80 uW
for LVT product registers at 99% clock). Almost every register already sits
behind one of the 93 gates, so the flip-flops' power follows from how many
of them are clocked in a cycle.

By unit
-------

Cells without a unit's name (synthesized logic and repair buffers) are shared
among the units whose registers they feed. A unit's clock gates count with
the unit.

========================================== ===========
Unit                                       mW
========================================== ===========
MAC lanes, logic                           2.716
MAC lanes, registers and gates             2.516
Scoring lanes, registers and gates         2.129
Clock tree buffers                         1.736
Scoring lanes, logic                       1.666
Weight memory registers and logic          0.753
Matrix memory registers and logic          0.428
Accumulator file                           0.422
Stream input                               0.379
Decide                                     0.257
Write-back                                 0.238
Score sequencer, control, ring, resets     0.242
Logic at ports and macro pins alone        0.076
========================================== ===========

Inside the MAC lanes the two row adders of each lane cost 0.940 mW and their
registers 0.601 mW, the two half products 1.523 mW of logic and 0.860 mW of
registers, and the input sample 0.261 mW of registers. The free clock drives
362 flip-flops (0.677 mW), among them the weight macros' address registers
(0.094 mW and 0.062 mW of logic), the file's read addresses (0.050 mW) and the
matrix banks' addresses (0.042 mW).

Causes and candidates, ranked
-----------------------------

1. Row adders computing for no row. Each MAC lane adds the product to both
   rows' sums in every cycle, and only the row of the product's slot takes the
   result. Kept: one shared adder a lane, whose start value is the slot's own
   row sum. Estimate -0.3 to -0.45 mW.
2. Clock tree, 2.284 mW with its gates. The free tree has 95 leaf buffers for
   461 sinks, and gated branches a leaf buffer for about 20 registers. Kept as
   a candidate for layout settings of 1.2's own, judged by the power check of
   each try.
3. Registers loaded with what they hold. A MAC lane's sample is the same for
   a column's two slots, so half its loads repeat it. Kept: the sample is
   taken with slot 0 only, on a gate of its own. Estimate -0.1 mW.
4. Address registers on the free clock. The macros' address registers load in
   every cycle though a macro reads its address only in a cycle that enables
   it. Kept: a gate on the next cycle's chip enable. Estimate -0.1 mW. The
   file's read addresses and the control unit's return word stay, at 0.05 mW
   each.
5. Vt. Dropped: the cells' leakage is 0.008 mW and a flip-flop's clock power
   differs by 2% between RVT and LVT.
6. Macro clock gate. Dropped: the six SRAM clock buffers draw 0.117 mW, so
   gating them at the macros' busy rates (43% and 49%) saves at most 0.06 mW
   of cell power before the six gates' own 0.03 mW, while the macros' figure
   would fall by about 8.8 mW as a view effect. It would also bring the gate
   enable timing and the gated macro branches' hold into a tree that meets
   hold by 8 ps.
