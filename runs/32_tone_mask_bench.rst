Release 2.1, function and the mask's testbench
==============================================

2.1's RTL is the grade's copy with ``mask/rtl.patch``. The locked bench, with
release 1.1's bench patch, runs on it unchanged, since the mask resets to 0 and
that bench never writes address 2. The mask's own testbench,
``mask/tb/mask_tb.sv``, is an extra bench of ``signoff/discriminator_2_1.toml``
and takes the locked model's words and masks them itself. It was written from
the interface page, apart from the RTL, and run in the simulator
(``make mask-own-bench``) and by sign-off's bench, gate and mutant checks.
These runs were made on the working tree between ``c560fa7`` and ``ed27be0``.

Runs of the mask testbench
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Run
     - What it checks
     - Result
   * - ``patterns``
     - Masks none, each single tone, tones 0 and 7, all, written between
       windows, each read back, words checked exactly
     - pass
   * - ``flags``
     - A mask and a saturation flag on one tone, on neighbouring tones and on
       the edge tones, and a mask changed inside a paused window
     - pass, 9 tones erased by both at once
   * - ``write_sweep``
     - 64 writes during traffic, E on each of the 32 cycles of a stride twice,
       either mask accepted only inside the ring ports' one-cycle window
     - pass, every phase hit
   * - ``registers``
     - Address 2 reads the mask in bits 7:0 and 0 above, bits 29:8 of a write
       ignored, addresses 3 to 15 read 0 and ignore writes, STATUS and
       DROPPED unaffected
     - pass
   * - ``register_word``
     - Bits 14:8 of the register word ignored; addresses 18 and 242 do not
       reach TONE_MASK
     - pass, after the interface was corrected (below)
   * - ``one_reset``
     - Mask 08 and a core reset alone in mid-window with a refused mask
       write, a window from the first cycle after; mask 91 and a ring reset
       alone cutting a mask write, read in the first ring cycle after
     - pass
   * - ``both_resets``
     - Separate resets keep the mask, overlapping or simultaneous resets
       clear it (read 0, words unmasked)
     - pass
   * - ``random_start``
     - Power-up from random registers (the bench build's
       ``+verilator+rand+reset+2``), mask reads 0, then works
     - pass

The sweep measured that tone 7 takes the mask at S - 2, S being the cycle in
which the word is sent, and tone t at about S - 28 + 4t. Writes executed 3 to
28 cycles before S gave the old mask for the low tones and the new one for the
high tones, never the reverse, as the interface states.

The first ``register_word`` run failed: the interface said that bits 14:4 of a
register word are not used, while the RTL has compared all eight address bits
since 1.0, so 16'h87F2 wrote nothing. The RTL is locked and its reading is the
safer one (no address aliases onto STATUS, DROPPED or TONE_MASK), so the
interface now gives the register word's [7:0] address, and the run checks that
rule. On the grade's RTL, which has no mask, every run fails, for example
``pattern 00000001: register 2 reads 00000000, expected 00000001``
(``make mask-bench-case``, in CI).

Coverage and mutants
--------------------

With both benches, lines 100% (608 of 608) and branches 99.6% (249 of 250,
the miss is ``score_sequencer.sv:215``). The locked bench alone, which binds at
a release, reaches 99.7% of lines and 99.2% of branches, since it never
touches the mask's lines. Mutants: 29 of 30 and 20 of 20; the survivor is the
ring agent's ``reset_history[1]`` stuck at 1, as in every release. The
locked bench alone catches 93.3% of all mutants.

Sign-off's draws held few mutants in the mask's logic, so 18 more were made
by hand in scratch copies and run on both benches, outside sign-off.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Mutant
     - Caught by
   * - Write decode without ``write_register``; address compare inverted;
       erasure term as ``&&``; erasure term without the mask
     - both benches
   * - Mask address moved to 3; write bits stuck; clear on a core reset alone,
       on a ring reset alone, on either, or never; clear wired to the core
       reset; read-back 0, a bit stuck or an extra bit; erasure term reversed
       in tone order
     - the mask bench alone
   * - Erasure term as ``^``
     - the mask bench alone, in ``flags``
   * - From sign-off's draws: ``write_mask`` stuck at 0 (mask bench,
       ``registers``); ``complete && write_register`` inverted (locked bench,
       ``ties``); ``request_address == REGISTER_TONE_MASK`` stuck at 0 (mask
       bench, ``random_start``)
     - as named

None survived. The release bars hold on the locked bench alone (sign-off's
coverage and mutant checks, run 33).

What is not covered
-------------------

- The bench takes no tone's mask before its stride's beat arrives, which makes
  a write during a pause in a window exact where the interface's table alone
  would allow a mix within a word.
- Within a word it checks only the old-then-new order of the masks. The
  per-tone cycles it measured are printed, not enforced.
- It accepts the ring ports' one-cycle window on every write, so RTL that
  always took the fifth edge would also pass.
- The sign-off bench builds without assertions, so its random start checks
  outputs alone. With assertions on, random starts still stop before the
  reset on ``score_lane_latency``, ``flags_of_own_stride`` and
  ``stride_not_overtaken``, which the patch does not hold, and the
  simulator's two-state random start also randomizes the guard register of
  ``lanes_in_step`` and ``one_memory_done``, so those can fire too.
