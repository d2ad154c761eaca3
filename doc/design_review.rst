=============
Design review
=============

The plan of chromis-smx was reviewed against the requirements before design work began, by working concrete cases
through it and recomputing its budgets. Every fault below was shown with a failing case, and the plan was fixed as
stated, so the `chromis-smx specification <plan.html>`__ and `Ports and registers <interface.html>`__ already contain
the fixes. R1 to R13 come from the first reading and S1 to S3 from a second one. M1 to M3 are counterexamples of the
`Protocol models <models.html>`__ (their cases A, B and D), and I1 was found when the first RTL was built. Tests are
named by their testbench run, the models are in model/, and results are recorded in runs/. L1 to L3 were found in
the BIST lock after the first layouts, L4 in the first form of their fix by the message model, and L5 to L9 by the
same kind of review of the changed lock rule, given only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 32 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - test or run
   * - R1
     - serious
     - Port 0 issues LR A and then SC A, and the SC wins. The SRAM returns the old word during a write, so the SC
       responds with the old data instead of 0, and a losing SC responds with a word instead of 1. No pin brought the
       reservation outcome back to the tile.
     - The SC result is registered at the cycle-4 reservation check and returns on ``xbar_rsp_sc_fail`` beside the
       read data, outside the 16:1 select. The tile writes 0 or 1 into the SC's reorder slot.
     - ``lrsc`` (every SC response, for a win and a loss), ``model/smx_messages.m``
   * - R2
     - serious
     - Port 0 loads A in bank 3 and then stores B in bank 5, while port 1 streams bank 3. The load is denied, the
       store has ``dep`` clear and is written, and the load reads later. Another port sees B before port 0's older
       load has read, so a consumer can read a slot that was already refilled.
     - Only plain loads are reordered. A store, LR or SC carries ``dep`` behind an older request, and it is not picked
       while an older entry of its port is still waiting (the issue rules as built are those of M2 and M3).
     - ``order`` (order of effects at the banks), ``model/smx_messages.m``, ``model/smx_issue_pipe.m``
   * - R3
     - moderate
     - Port 0 issues LR A, SC A, LR B, SC B while port 1 streams A's bank. SC A loses, LR B passes it and moves the
       port's single reservation to B, and the retried SC A fails although nothing wrote A. Repeated, SC A never
       succeeds.
     - LR and SC keep program order with every older access of the port, by the rule of R2.
     - ``lrsc`` (this sequence), ``model/smx_messages.m``
   * - R4
     - serious
     - The configuration crossing used a toggle. After one ring write, a ring reset alone returns the ring side's
       toggle to 0, and the core takes that for a new transfer, while after two writes nothing happens. A core reset
       after one BIST run makes the core see a pending start and run the March test again over live buffers. A core
       reset during a test leaves the status at running, and a polling tester hangs.
     - A four-phase handshake whose request and acknowledge return to idle under their own domain's reset. The
       configuration is always a copy of the ring registers, sent as defaults after a ring reset and asked for after a
       core reset. BIST start is a command that is never replayed, and a core reset during a test reports it aborted.
     - ``reset_ring`` and ``reset_core`` (after one and after two writes, each landing in every core cycle of the
       transfer), ``reset_both`` (a core reset after a BIST run and during one), and ``ring``
   * - R5
     - serious
     - A denied port asks only every second cycle. Ports 1 and 2 ask for bank 5 every cycle and port 0 every other
       cycle. The round-robin pointer passes port 0 whenever it is absent, so ports 1 and 2 alternate and port 0
       waits indefinitely. A model with two ports cannot show this.
     - A waiting bit per requester, set on a denial and cleared on a grant, and a pointer that stays on a waiting
       requester until it is granted (rule completed by M1 and S1).
     - ``model/smx_messages.m`` (four ports), ``conflict`` (bound on the victim port's wait)
   * - R6
     - serious
     - March C- needs 2,560 cycles per bank. With a lock timeout of 1,000 cycles and a port waiting, the lock is taken
       back in mid-test, the engine claims again and restarts, and bank 9 never finishes. The new claim can also beat
       a port that asks every second cycle.
     - The timeout counts from the claim and is never shorter than one March pass (2,560 cycles). When it runs out,
       waiting ports are served before a new claim, the cut pass restarts and completed passes stay done, so every
       bank finishes. A port's wait is bounded by the timeout plus one round of the other requesters (see I1).
     - ``lock`` (ports waiting on a bank under test, at timeouts of both parities), ``bist`` (all 16 banks finish)
   * - R7
     - serious
     - ``dsp_req_valid`` is held high and ``rst_n`` falls 200 ps after an edge. Ready was a register reset through the
       synchroniser, so it stayed high for one to three edges, and the requests taken at those edges were lost in the
       reset.
     - ``dsp_req_ready`` is its register ANDed with the synchronised core reset, so it is low at the first edge at
       which the synchronous resets act. The plan's asynchronous assertion of that reset was later replaced by the
       synchronous one of S3.
     - ``reset_core`` (``rst_n`` falling at several phases within a cycle with the valid held high)
   * - R8
     - moderate
     - ``scan_out`` had an output delay only in ``shift`` and the DSP outputs had none there, so check_setup was not
       clean in any mode. ``scan_en`` was held by case analysis in every mode and never timed to its scan muxes and
       clock-gate enables.
     - In ``shift``, ``scan_en`` is free with the 5 ns scan budget, the ``dsp_*`` budgets hold in every mode, and
       ``scan_out`` is gated by ``scan_en``. The locked limits say so.
     - sign-off timing checks ``sdc`` and ``constrained`` in ``func``, ``shift`` and ``bist``, and ``signoff run
       --early`` in CI
   * - R9
     - moderate
     - The IR split in the limits (tile 0.5%, top 1.9%) differed from the plan (0.4% and 2.0%), so a top at 1.95% met
       the plan and failed the limit.
     - The limits were corrected to 0.4% for the tile and 2.0% for the top, 2.4% at peak power.
     - sign-off IR at both levels (tile 0.29% of its 0.4%, runs/tile_signoff.rst; top not yet routed) and
       ``make ir-per-placement``
   * - R10
     - serious
     - The locked cell counts, 48,000 for the tile and 38,000 for the top, are twice the estimates, so with the 1.5
       allowance a tile of 60,000 cells passes the size check.
     - Not changed. The locked figure is a ceiling against a runaway synthesis at twice each level's estimate,
       because synthesis settings alone move the ASAP7 count by half. The size target is held by the project's own
       cell count and ``QUEUE_DEPTH``, and an oversized tile also misses its 58% outline.
     - cell count at every synthesis against 24,000 per tile and 19,000 for the spine, in runs/ (the tile's count at
       depths 24 to 28 set ``QUEUE_DEPTH`` to 28)
   * - R11
     - serious
     - The outline was sized from the synthesised area, 3,100 um\ :sup:`2` at 58%. Scan flops (about 315 um\ :sup:`2`)
       and tap cells put the first placement near 65%, so the floorplan check fails at once and legalisation loses
       slack.
     - Utilisation is defined on the placed, scan-inserted tile with tap cells, without fill or decap, and the outline
       is fixed from it at RTL freeze. The estimate becomes 110 x 55 um and the die 470 x 226 um.
     - the floorplan-target script in CI, and the outline recorded at RTL freeze
   * - R12
     - moderate
     - The tiles run near 2.3 W/mm\ :sup:`2`. With the bump array anchored at one corner, the north corners of the end
       tiles were 83 to 89 um from a VDD bump, and a resistive-sheet estimate put the worst drop there, 1.45 times that
       of a uniform die and above the tiles beside the keep-out.
     - The bump array is centred on the die, so both rails have the same worst distance (93 um at two die corners
       each) and every tile has one bump of each rail above it. The M8 and M9 straps over the four corner tiles are
       sized up, as are those around the keep-out.
     - ``make ir-per-placement`` for all eight tiles; its first estimate (vectorless power on the placed top) reads
       3.10 to 3.94%, highest at the corner tiles, and waits for the routed top and the measured power
   * - R13
     - moderate
     - The cut between a bank group and the core carries about 1,100 bank wires plus the tile buses, about 1,670 in
       all, against about 1,800 usable east-west tracks, since only M6 crosses the SRAMs. The plan also put the SRAM
       pins on a short side, where they are on the 42 um side.
     - The gap between the SRAM rows stays free of cells as a routing channel, and bands along the tile rows carry the
       tile buses. The first top global route decided the widths: 20 um pin channels, 8 um bands and a 110 um core.
     - ``make top-congestion``, recorded with its congestion map in runs/top_congestion.rst. The first detailed route
       (runs/top_route.rst) passed the cuts and bands but left its violations in the core around the keep-out.
   * - S1
     - serious
     - Ports 1 and 5 stream loads from banks X and Y. Port 0 has a load to Y and then a store to X, and port 4 a load
       to X and then a store to Y. Both loads are denied, so both stores are killed, and the kills set waiting bits.
       X's pointer comes to rest on port 0 and Y's on port 4, each on a store that cannot go before its own load, and
       in pointer order port 1 beats port 4 at X and port 5 beats port 0 at Y. Ports 0 and 4 are blocked until a
       stream ends.
     - A kill sets no waiting bit, and when the pointer's requester is absent a waiting requester is granted before
       any other. Fairness is checked with four ports.
     - ``model/smx_messages.m`` (four ports), ``conflict`` (this sequence), ``random``
   * - S2
     - serious
     - The ring side raises its request with a BIST start, and the core takes it, starts the test and raises its
       acknowledge. Before the ring side has sampled the acknowledge, ``rst_n`` is asserted. The acknowledge returns to
       idle while the ring's request stays up, so after the reset the core takes the same request again and runs the
       test a second time over live data, after the tester was told it was aborted.
     - After a core reset, a start is acknowledged, ignored and reported as aborted until the core has received the
       configuration it asked for.
     - ``reset_both`` (a core reset in each core cycle of the start handshake)
   * - S3
     - serious
     - ``rst_n`` is asynchronous to ``clk``, and through the AND gate ``dsp_req_ready`` can fall inside the setup
       window of the DSP's flops. Part of the DSP then sees its request accepted and part sees it refused, and it
       skips or repeats a request. RTL simulation shows a clean edge and the 400 ps budget covers only paths launched
       by ``clk``, so sign-off would pass.
     - The reset synchroniser takes assertion as well as release through its two flops, and ready keeps the AND, so
       ready falls just after a ``clk`` edge and the synchronous resets act at the next one.
     - ``reset_core`` (``dsp_req_ready`` changes only just after a ``clk`` edge), sign-off clock-domain crossing check
   * - M1
     - serious
     - At bank 5, port 1 is denied once and its predictor then keeps that load back while the port serves other banks.
       Ports 0 and 2 ask for bank 5 every second cycle in the same cycles. With the first plan's arbiter the pointer
       stays on port 1, which is waiting but absent, port 2 comes first after it every time, and port 0 is denied for
       as long as port 1 stays away.
     - When the pointer's requester is absent, a waiting requester is granted before one that is not waiting, so port
       0 wins at once.
     - ``model/smx_messages.m`` (fairness, four ports), ``conflict`` (this case, and a victim's wait of at most 20
       cycles)
   * - M2
     - serious
     - Port 0 holds two loads of word A, and the first is denied. The second, issued behind it to the same word,
       carries ``dep`` and is killed. The first is picked again behind the second, also carries ``dep`` because the
       word is the same, and is killed because the second was not granted. The two are killed in turn for ever, even
       with the bank idle.
     - ``dep`` is set only when the request issued in the cycle before is older than the new one. A denied entry that
       is picked again behind a younger request carries ``dep`` = 0.
     - ``model/smx_issue_pipe.m``, ``order`` (two or three accesses of one port to one word around a short conflict)
   * - M3
     - serious
     - Port 0 holds an SC to one word of bank 5 and younger loads to another word of it, while port 1 streams bank 5.
       Each time the SC is denied the pointer moves to port 0, and the load issued right behind the SC, with ``dep``
       clear because its word differs, takes that turn. The SC is picked every second cycle, so aging never forces it,
       and it waits while the loads last. The ``conflict`` run saw this on the first RTL, an SC waiting 53 cycles.
     - Inside the tile a younger entry may not pass an older one to the same bank, for ``dep`` and for the pick. The
       load behind the SC is then killed and the SC keeps the turn. Loads pass only across banks, and the rule seen at
       the ports is unchanged.
     - ``model/smx_issue_pipe.m``, ``conflict`` (an SC or a store followed by loads to another word of its bank)
   * - I1
     - moderate
     - With the fix of R6 the timeout was never shorter than one bank's whole test, and a test was one March pass, so
       the test always ended first. ``LOCK_TIMEOUT`` had no effect, and no run could show the lock taken back.
     - ``BIST_PASSES`` runs one to four passes per bank, with the backgrounds 0 and 0xAAAA_AAAA_AAAA_AAAA. The
       effective timeout is max(``LOCK_TIMEOUT``, 2,560), one pass, so a timeout below the run's length takes the bank
       back while a port waits, and the cut pass restarts at the next claim.
     - ``lock`` (two to four passes, timeouts of both parities below one pass and between one pass and the whole
       run), ``bist``
   * - L1
     - serious
     - ``LOCK_TIMEOUT`` 0, two passes on one bank, and ports 2 and 6 each asking for that bank in every cycle. The
       lock is taken back at T with a port waiting, and from then on one of the two is denied in every cycle, so a
       waiting bit is always set. The engine claimed again only in a cycle with no port waiting, so it never did, and
       ``BIST_STATUS`` still read ``RUNNING`` 60,000 cycles after the start.
     - After a take-back the engine stays away from the bank for 64 cycles and then asks every cycle as requester 8,
       so its waiting bit wins it the bank within one round. It claims again no later than 84 cycles after giving the
       bank up, whatever the ports do.
     - ``lock`` (two ports streaming loads and stores on a bank under test, the run must finish),
       ``model/smx_messages.m`` (lock configuration, case F)
   * - L2
     - serious
     - ``LOCK_TIMEOUT`` 0, four passes on one bank, and one port keeping two loads to it outstanding. The second load
       is killed behind the first while the lock is on, so only the first sets a waiting bit. At T the first is
       granted, the bank showed no waiting port in the next cycle, and the engine claimed again at once. The second
       load waited for the whole new claim, 5,116 cycles, and every later load 5,120.
     - The stay-away of L1. Every request waiting when the lock goes off is granted within one round, and the accesses
       queued behind it follow within the 64 cycles, so a request is denied by one claim at most and a request that
       is the only one waiting in its port's queue is granted within T + 40 cycles of its first ask.
     - ``lock`` (one port with two and three loads queued to a bank under test, each within its bound),
       ``model/smx_messages.m`` (lock configuration, case E)
   * - L3
     - moderate
     - ``LOCK_TIMEOUT`` 7,783, four passes, one port waiting, and ``LOCK_TIMEOUT`` lowered to 2,589 when the claim is
       about 4,500 cycles old, or a ring reset that restores the default 4,096 about 5,000 cycles into a claim at
       8,969. The engine matched the claim's position against the timeout only for equality, so a timeout that moved
       behind the claim was never reached, and the waiting load was answered after 10,237 cycles.
     - The claim runs out when its position is at or past the timeout's, so a claim already older than a lowered T
       ends at once and a waiting port is granted within the 16 ``ring_clk`` cycles of a ring write.
     - ``lock`` (``LOCK_TIMEOUT`` lowered below the claim's age, and a ring reset during a claim older than 4,096
       cycles)
   * - L4
     - moderate
     - With the fix of L1 and L2 as first written, the 64 cycles followed only a take-back. A run ends while a port's
       load waits on its last claim, and the tester's next start is taken at once. The load is not re-picked until its
       denial is back, the engine asks for the bank in the first cycles after the release and wins it, and the load
       is denied by a second claim (case G of the `Protocol models <models.html>`__, eight cycles).
     - The 64 cycles follow every release, at a timeout or at the end of a run, and a new start's first claim of the
       bank waits for them.
     - ``lock`` (a start right after a run's end with a port waiting), ``model/smx_messages.m`` (lock configuration)
   * - L5
     - serious
     - Rule 5 kept the pointer on a waiting requester while it was absent, for as long as it stayed away. A port whose
       predictor keeps its denied load back behind younger loads, or whose own older loads to banks under test hold
       R, holds its waiting bit and stays away, and the requesters just after the pointer then win again and again.
       Port 7, asking every second cycle at bank 0 against ports 0 to 6 that come back two to four cycles after each
       denial, waited 26 cycles against the round of 20. After a take-back the engine claimed again in L + 89, and a
       port waiting at L was denied by the next claim. With port 0 held away by its loads to two banks under test,
       port 4 waited about 2,000 cycles at a third bank outside any lock.
     - An absent waiting requester holds the pointer for one cycle only, which keeps the turn of a port that asks
       every second cycle. The round of 20 cycles and the lock's bounds built on it then hold.
     - ``lock`` (a port held away from a bank by its loads to two banks under test, and a lone load at that bank
       within the round; the same port waiting at a take-back, with a single load of another port granted by
       L + 20 and the new claim by L + 84), ``conflict`` (a port whose denied load the predictor keeps back for 18
       cycles at a time, and single loads of port 7 within 27 cycles of their transfer),
       ``model/smx_messages.m`` (fairness configuration, case H)
   * - L6
     - minor
     - Ports and registers said that up to three accesses queued behind a waiting request are granted before the
       engine asks again. With a round of 20 cycles the third can first ask in L + 63 and is granted only by L + 83.
     - Two queued accesses are stated.
     - ``lock`` (two and three loads kept outstanding)
   * - L7
     - minor
     - A four-pass run takes 10,240 grants, so with T = 10,240 the engine's last grant with a port waiting is the run's
       last grant. Ports and registers gave 10,241 as the least T that never takes a bank back.
     - 10,240 is stated.
     - none, a change of the document only
   * - L8
     - minor
     - The specification and the lock row of Where requests meet said that the waiting ports are granted within one
       round after a take-back. A port whose older loads to other banks under test hold R cannot ask again in that
       time.
     - Both say it of requests that ask at least every second cycle, as Lock timeout does.
     - none, a change of the document only
   * - L9
     - minor
     - The specification said that the engine asks again like a port, which asks at best every second cycle after a
       denial, and the example of Lock timeout said that port 2 waits in the second claim as in the first, where the
       first held it for T = 3,000 cycles and the second for the 2,560 of the last pass.
     - The engine asks in every cycle, and the example gives 2,560 cycles.
     - ``lock`` (the example, to the cycle)

The first reading found the rest of the plan sound. The two-cycle loop keeps stores and same-address pairs in order
through kills and re-issues, an uncontended load returns in 7 cycles, and conflict-free streams reach one access per
port per cycle. The first-cut timing paths keep about 300 ps of slack at SS with 30 ps of uncertainty and 5% OCV, the
one-hot return select masks the unknown value that an idle SRAM drives, and the clock and port entries of the limits
bind as intended in each mode.

The review of the changed lock rule found the rest of it sound, each by a worked case: the example of `Ports and
registers, Lock timeout <interface.html#lock-timeout>`__ to the cycle, every claim completing at least one pass, cuts
at a pass boundary (T = 5,120 and 5,121 with three passes), the restart of a cut pass with w0 before any read,
``LOCK_TIMEOUT`` lowered below a claim's age, raised above it and written in two halves, a ring reset under a claim
older than 4,096 cycles, a core reset during a claim or during the 64 cycles, runs back to back with the 64 cycles
after every release, reservations cleared by a new claim, the busy hints, and the 27-cycle return of an uncontended
load given the round of 20.
