=================
Surviving mutants
=================

sign-off's mutant check draws 30 mutants over all modules and 20 in control logic. With the bench of commit 4db7ce2,
``make function`` catches 26 of 30 and 20 of 20. The control survivor of the previous run (``aged`` stuck at 0 for
``AGE_LIMIT`` 0 in ``u_tile4``, entry 17) is now caught by run ``conflict``, which holds a pair of loads deep in each
queue at ``AGE_LIMIT`` 0 and checks that no younger load reads ahead of it after a lock timeout.

The BIST lock change moved the draw. At commit 5cc30fc, in a clean checkout, the check caught 26 of 30 and 19 of 20.
The general survivors are the four below, at new line numbers. The control survivor was mutant 110, the clear of
``holding`` in ``smx_bist.sv:197`` stuck at 1, which in bank 10 cuts the 64 cycles after a release to one. Run
``lock`` did not see it because each port's waiter on bank 10 answered behind its own older waiter on bank 2, one
cycle later with or without the mutant. Run ``lock`` now sends the upper banks' waiters first in one of its three
passes over all banks and checks that two answers of a lone waiter in consecutive claims are T + 63 to T + 85 cycles
apart. Mutant 110, run alone on the mutated netlist of that draw, now fails run ``lock`` with "bank 10 answered its
first waiter T + 2 cycles after the claim before", and the bench with no mutant passes.

The arbiters' one-cycle pointer hold moved the draw again. At commit 849d1bc, in a clean checkout (build/fn2), the
check caught 26 of 30, the same four general survivors, and 19 of 20. The control survivor was mutant 96,
``segment == 0`` stuck at 1 in ``smx_bist.sv:153``, which makes every access of bank 9's sequencer a write, so the
bank never reads and never reports a failure. Run ``bist`` injected failures only on banks 0, 1 and 8. It now also
runs one pass on all 16 banks with ``BIST_INJECT`` at 0xFFFF and requires ``BIST_FAIL`` at 0xFFFF. Mutant 96, run
alone on the mutated netlist of that draw, fails run ``bist`` with "BIST fail mask fdff, expected ffff", and the
bench with no mutant passes.

No test against the specification catches the four general survivors. Each was read against the RTL and the
specification.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no test catches it
   * - ``smx_bank_arb.sv:144``, contention part of ``u_arb11.busy`` stuck at 0
     - The busy hint reaches the ports only as issue order and grant timing at a contended bank. The specification
       leaves that order free and bounds only the waits, which the waiting bits hold with or without hints. A bound at
       the ports on loads to idle banks behind a contended bank with ``HINT_EN`` set would make it testable; the
       specification gives none yet.
   * - ``smx_bist.sv:149``, bank 0, ``segment <= 8`` read as ``segment <= 9``
     - Equivalent. ``down`` selects the row only in segments 1 to 8, and segment 9 takes its row from the step. The
       equivalence proof ran out of its time before deciding, so sign-off counts it as a survivor.
   * - ``smx_ring_core.sv:96``, ``u_tile7`` configuration gate with ``rst_n`` inverted
     - The core's copy of ``TILE_CTRL`` then follows the ring side's word every cycle. The specification bounds the
       update only from above (16 ``ring_clk`` cycles), and the value changes only issue order. The real fault, a word
       taken without its synchronised request, is a clock-crossing error that zero-delay simulation cannot show.
   * - ``smx_conflict_pred.sv:52``, ``u_tile1``, lost reset on ``denied``
     - Equivalent in effect. ``denied`` is loaded from ``grant_valid``, which the same reset clears, so it is 0 one cycle
       into reset, when every queue entry is still invalid and nothing reads the prediction.
The tile's own draw
-------------------

``signoff run signoff/smx_tile.toml`` draws its own 30 and 20 mutants from the tile's RTL. With the bench of commit
8419541 it caught 24 of 30 and 14 of 20. Eight survivors sat in the aging allowance of single queue entries (3, 5, 10,
21 and 22), one in bank 12's busy hint, and one let the second of two quick ring writes to a tile node go missing. Run
``conflict`` now holds a pair of loads at those queue depths, behind a held load and stores that may not pass it, and
checks that exactly the oldest AGE_LIMIT + 2 younger loads read before the pair takes every pick. The pair's first AGE_LIMIT is
written in two ring frames back to back, so a core that misses the second frame fails too. The check of the pair at
entries 0 and 1 is now exact as well. With this bench the draw catches 28 of 30 and 20 of 20, every catch in run
``conflict``, which takes 44 us of simulated time instead of 39 us.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no test catches it
   * - ``smx_ring_core.sv:73``, tile node, ``rst_n`` inverted as the condition of ``waiting``
     - Equivalent in effect. A tile node has no command, so ``waiting`` only drives ``ask``. The mutant raises ``ask``
       while the core is in reset rather than after it, for at least the 4 ``ring_clk`` cycles of the shortest reset.
       The acknowledge falls and the ask rises at the same core edge and cross in identical synchronisers, so the
       ring side either sends its registers inside that window or still holds a word with its request up, which the
       core takes as it leaves reset. The core holds the ring's values a few ring cycles after the release either way.
       The proof leaves the reset length free, so it cannot decide. The timing run described in the next row gave
       the same figures with this mutant.
   * - ``smx_sync.sv:14``, tile node, first stage of the ask synchroniser inverted
     - Not observable under the specification. The ring side reads the core's ask the wrong way round, so a tile core
       that has taken its first word keeps asking for good, and the ring side sends only on a write, as it does without
       the mutant. During a core reset the ask is low, the ring side sees a request, and the word it sends restores
       the core's copy after the release. A tile node has no command, so the ask has no other use. A run that timed
       40 ring writes to node 1 saw the core act at most 3 ``ring_clk`` cycles after the data beat with and without
       the mutant, and ``TILE_CTRL`` restored after a core reset.

Faults outside the draw
-----------------------

Each patch tests/cases/bench_*.patch is a one-line RTL fault that the draws did not make and that some run must
catch. ``make bench-cases``, which is part of ``make ci``, applies each to a copy of the RTL, builds it with the
bench and requires the run that the patch names to fail with the line that it names.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - fault
     - what catches it
   * - ``smx_ring_node.sv:137``, reset value of ``out_data`` 0x01 instead of 0 (bench_ring_reset_data.patch)
     - Every node resets its forwarded data to 0x01, so ``ring_out_data`` is 0x01 while the ring is in reset and
       ``ring_out_valid`` is low. The bench compares ``ring_out_data`` with 0 at every ring edge where
       ``ring_out_valid`` is low, outside a scan shift. A Verilator build of the patched RTL (build/mut) failed all
       12 runs by 33.5 ns, in the first reset, with "ring_out_data 01 while ring_out_valid is low", and the same
       bench on the unpatched RTL passed all 12.
