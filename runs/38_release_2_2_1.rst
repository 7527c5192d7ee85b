Release 2.2.1, clean build and release runs
===========================================

Run 38 is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of ``3eb7519`` with ``build/`` linked to an empty folder and an empty
home, started at 23:04 and ended at 03:26 (262 minutes). It built and
signed off 1.0, 1.1, 2.0, the spare base and 2.1, wrote the views, laid out the
row and signed off both row levels, and ran the row's own checks and their
cases. One hour into the run, before any row stage, the clone was
fast-forwarded to ``faa5c70``, which changes only
``checks/row_floorplan.tcl`` (the floorplan check had used accessors that the
timing session's database lacks, and stopped after its M9 item on run 37's
row). That file is read only by the row's floorplan check at the end, so every
file that the run read is that of ``faa5c70``.

.. code-block:: text

   SIGNOFF PASS discriminator: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS discriminator_1_1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS discriminator_1250mhz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS discriminator_1250mhz_spares: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS discriminator_2_1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN feedline_row (not signed off): 27 passed; open: parasitics, electrical; not applicable: lock, frozen, antenna, rebuilt, record
   SIGNOFF OPEN feedline_row_1250mhz (not signed off): 27 passed; open: parasitics, electrical; not applicable: lock, frozen, antenna, rebuilt, record
   row-check-all: 6 passed, 0 failed
   row-check-cases: 0 failed

With ``--record`` the record check has nothing to compare and stands as not
applicable. The record rewrote the rows of all seven levels in
``runs/signoff.csv`` with the values they had (``git diff`` empty after the
run), so the block levels' figures and the row's recorded ones are those of
runs 33, 28 and 36. At both row levels ``gatesim`` passes from seeds 1 to 3
and all ones on the synthesized and the final netlist, ``levels`` passes on
the slices' new reports, and DRC finds no violation. Own checks (5 of 5), the floorplan
check, the twelve slots, the views checks and the base digest passed on every
level, and the ECO used the same 75 spare gates.

Digests
-------

``runs/38_view_digests.txt`` lists the digests of the 13 hand-off files
(GDS, LEF, outline DEF, netlist, Liberty and SPEF for SS, TT and FF, both
modes' SDC and the file report) and the synthesized netlist of each of the five
block levels, 70 files, made by ``flow/lib/view_digest.py``. Run 37's build of
``b9fc4ac``, release 2.2's last commit, gave the same 70 digests. The
netlists, SPEF, LEF and outline DEF are equal byte for byte. The GDS headers
carry the time of the run, the Liberty writer numbers its table templates and
the SDC writer orders its lines differently on each run, so those digests are
taken with the dates zeroed, templates named by their content and lines sorted.
Run 36's own build was lost with the machine before this release, so its
digests could not be read; run 37 rebuilt its commit, and its record checks
met run 36's figures.

The row
-------

The row's layout is the same, byte for byte in its DEF, as run 37's, and all
its figures match run 36's but the supply pins and the drop that they feed:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``feedline_row``
     - ``feedline_row_1250mhz``
   * - Setup at SS, functional / shift (ps)
     - +132.6 / +4,448.7
     - +23.0 / +4,414.6
   * - Hold at FF, both modes (ps)
     - +4.9
     - +3.0
   * - Static drop, worst rail
     - 0.140% (0.98 mV, VSS)
     - 0.175% (1.23 mV, VSS)
   * - Power with the slices (mW, estimate)
     - 623.2
     - 792.1
   * - Die (um2), row's cells, wire length (um)
     - 421,130, 1,494, 68,681
     - same
   * - Hops' worst hold at FF, flat timing (ps)
     - +58.4 (ring hop 5 to 6)
     - +36.0 (scan hop 5 to 6)
   * - Supply pins
     - 192, all on M9
     - same

The drop was 0.14% and 0.17% in run 36, when the edge pins on M1 to M9 fed
the grid too. The own checks passed 6 of 6:

.. code-block:: text

   check: PASS supply pins on M9: supply pins on M9
   check: PASS one supply pin over each slice strap: 192 supply pin shapes for 192 slice straps, 0 straps without a pin
   flat: 1_1 func FF     setup    316.9 ps (decisions at slice 6), hold    7.0 ps (stream at slice 4), hops' hold   58.4 ps (ring_hop at slice 5)
   flat: 2_1 shift FF    setup   4871.7 ps (ring_in at slice 0), hold    3.9 ps (scan_in at slice 0), hops' hold   36.0 ps (scan_hop at slice 5)
   skew: 1_1 SS   ring_clk pins, worst   23.1 ps from slice 5 to 6
   row-check-stream-ports: PASS
   row-check-port-table: PASS
   row-check-scan-shift: PASS

``runs/feedline_row_routed.png`` and ``runs/feedline_row_channel.png`` are
made again from this layout.

Open items
----------

``parasitics`` (items SS, TT and FF) and ``electrical:port_buffers`` fail at
both row levels on the 'tool:' rows of ``signoff/pending`` and on nothing
else. Each parasitics item reads ``3144 of 5866 loaded nets have no or partial
parasitics``. Of the row's 5,866 declared nets, the sign-off's SS SPEF has
2,722, and the 3,144 without one are exactly the stream nets
(``s_axis_tdata`` 3,072, ``s_axis_tuser`` 48, ``s_axis_tlast`` 12,
``s_axis_tvalid`` 12). ``port_buffers`` reads ``3144 ports meet logic with no
buffer or pad between``. The row has 4,108 signal ports; the 964 that are not
stream ports each have a buffer on their net, so the 3,144 are the stream
ports. ``make row-check-stream-ports`` stands in and passed (each stream port
on exactly one slice input pin, in the layout and the netlist), and its case
still fails on a port left open.

Release runs
------------

Both release runs ran from a fresh clone of ``8146d78`` (the pending list
narrowed, nothing else changed since ``faa5c70``) whose ``build/`` was linked
to run 38's build, started at 01:54 once the row's layout was written and
ended at 03:46, beside run 38's own row sign-offs, at three threads each:

.. code-block:: text

   SIGNOFF FAIL feedline_row (not signed off): 28 passed; failed: parasitics, electrical; not applicable: lock, frozen, antenna, rebuilt
   SIGNOFF FAIL feedline_row_1250mhz (not signed off): 28 passed; failed: parasitics, electrical; not applicable: lock, frozen, antenna, rebuilt
   FAIL  parasitics   0 of 3 items passed
           fail SS: 3144 of 5866 loaded nets have no or partial parasitics (unrouted or open?): s_axis_tdata[0], ... and 3139 more [open: tool: ...]
   FAIL  electrical   10 of 11 items passed
   PASS  record       22 of 22 items passed

A release run allows nothing open, so each stops on exactly the four items of
the 'tool:' rows (``parasitics`` SS, TT, FF and ``electrical:port_buffers``)
and on nothing else; every other check passes, ``record`` among them against
the committed rows. The lock check is not applicable in a clone, which has no
lock to compare with.

CI
--

``.ci/run`` on a fresh clone of ``fdb75fa`` with an empty home: 27 passed, 0
failed, in 1,644 s (27 minutes, beside the run above). It adds
``assertion-cases`` and ``row-random-start-case`` to the earlier steps.
Later commits change only ``signoff/pending``, the run records and the
documents, which no CI step reads but the row's lock, design and bench checks,
whose items the pending list does not touch.
