===============
Protocol models
===============

The ordering and replay rules of the tile and the spine are checked in two Murphi models before the issue logic and
the bank arbiters are written. The message model ``model/smx_messages.m`` follows every message between the ports,
the bank arbiters, the reservations and the BIST lock. The pipeline model ``model/smx_issue_pipe.m`` follows one
tile's issue logic cycle by cycle against the spine's kill and arbiter. Both are synchronous: one rule is one clock
cycle, and the registers R, G, P and ``prev_denied`` of the `Specification <plan.html>`__ appear as state variables.
The DSP may push a new access into a free queue slot between any two cycles, with any opcode and address, so every
program that fits the queue is covered.

``make model`` builds and runs them with rumur (Debian package ``rumur``, C compiled with ``-O2 -mcx16``) on two
threads. It runs outside CI, writes to ``build/model/`` and fails at once if rumur is not installed.
``make model-mutants`` builds each model with one rule broken and passes only if every broken model fails.


Message model
=============

Ports 0 and 2 run programs through a queue of two entries and issue them as the tile does: one request every cycle
on the assumption that the previous one is granted, with ``dep`` and the hold-back of the issue rules, taking the
oldest entry that may go. Ports 1 and 3 stand for any other traffic. In each cycle port 1 may or may not ask bank 0
and port 3 may or may not ask bank 1, with no rule at all. In the fairness runs port 3 may ask bank 0 instead, so
four ports meet at bank 0. Two banks hold one word each, so every pair of accesses
meets at a bank. Every message is checked against the state of its receiver, and a reply for an entry that is not in
flight, a request without a reply, or a response that the port does not expect stops the run.

The BIST engine is requester 4 and tests bank 0 only. A pass is two engine grants, and the lock timeout T is two
cycles, as short as the specification allows (one pass). When T runs out with a port waiting, the engine gives the
bank up, and its next claim starts the cut pass again while completed passes stay done. After every release of the
bank, at a take-back or at the end of a run, the engine leaves the bank alone for ``STAY_AWAY`` cycles. After that it
asks in every cycle in which it has a claim to make, as an ordinary requester with its own waiting bit. The tester
may start a new run in any cycle after the previous one has ended. The new run's first claim waits for the rest of
the stay-away, or asks at once if the stay-away is over or the bank was never released.

``STAY_AWAY`` is 10 cycles, scaled down from the 64 of the `Specification, Lock and BIST <plan.html#lock-and-bist>`__
by the same reasoning. Three ports can ask for bank 0. A waiting port that asks every second cycle loses at most one
turn to each of the other two, so it is granted at its third ask, within five cycles. If the lock is off from cycle
L, a port waiting then asks by L + 1 and is granted by L + 5. The access queued behind it was killed during the claim
and has no waiting bit. It asks from the next cycle and is granted by L + 10, which is when the engine may ask again.
This holds whether the claim was taken back or ended with its run. The engine is then granted within five cycles as
well, so it claims the bank no later than 4 cycles (``CLAIM_LIMIT``) after the first cycle in which it may ask. That
cycle is L + 10 after a take-back, which gives a new claim by L + 14. After a start it is the first cycle after the
start or L + 10 after the previous release, whichever is later.

The model runs in three configurations of the same file, selected by ``FAIRNESS`` and ``LOCK``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - configuration
     - contains
     - leaves out
   * - data
     - all four opcodes, store data, LR/SC reservations, BIST runs of one pass with claim, lock and release on bank 0
     - ports 1 and 3, the bounded wait, a second entry in port 2, the take-back (a run of one pass always ends before
       T), the stay-away after a run (it only delays the next claim, as a later start does)
   * - fairness
     - loads and stores, ports 1 and 3 with port 3 free to ask either bank, bounded wait of port 0 or of port 2
     - store data, LR and SC, the BIST engine
   * - lock
     - loads and stores, ports 1 and 3, BIST runs of two passes on bank 0 with take-back and new claim, the
       stay-away after every release, a new start in any cycle after a run ends, the lock checks
     - store data, LR and SC, the bounded wait

The fairness configuration is run twice, once with the wait counter on port 0 and once on port 2
(``WATCHED_PORT``), because one counter per run keeps the state space small.

The checks are these.

* Ownership. While the lock is held only the BIST engine reaches the bank. A claim drops every reservation in the
  bank, and an SC succeeds exactly when its port's reservation is still on the word at its grant.
* Data. A load or LR returns the last write granted at its bank before it, including the BIST pattern.
* Order. When an entry is granted, no older entry of its port is still waiting unless the granted one is a plain
  load to another word (`Design review <design_review.html>`__, R2 and R3).
* Fairness. A port with queued work sees a grant at least once in every 11 cycles, which is two cycles for each of
  the four ports at bank 0 plus two. Ports 1 and 3 may keep a waiting bit set and then stay away from the bank for
  any number of cycles, which a real port does only until aging forces its entry. The pointer may therefore rest on
  an absent requester that is waiting, while the watched port asks every second cycle from further round.
* Lock. The engine claims bank 0 no later than 4 cycles after the first cycle in which it may ask, whatever ports 1
  and 3 do, so every run finishes. No access of port 0 or 2 is held off by two claims, whether they belong to one
  run or to two runs in a row. An access is held off by a claim when it is denied or killed while the bank is locked
  or in the cycle of the claim.


Pipeline model
==============

One port has a queue of three entries in age order, with an issued flag per entry, the issue register R, the grant
register G coming back from the spine, the spine's ``prev_denied`` register, and per bank the arbiter's pointer and
waiting bits. A second port is abstract and asks bank 0, bank 1 or nothing in every cycle. Three words are spread
over two banks, so two words share bank 0. In every cycle the tile computes two picks, one for a granted and one for a
denied request in G, while the request in R counts as granted in both, and G selects between them. The predictor is
free: in every cycle it may prefer any entry that the rules allow. Aging counts the picks in which the oldest entry
that may go was passed over, and at ``AGE_LIMIT`` (2 in the model) that entry is forced.

The checks are the order check above, that no entry is granted twice and that the tile never returns a granted entry
to waiting, so no write or reservation is undone, and that the oldest entry is granted within 8 cycles of becoming
the oldest. The stated fairness assumption is the aging rule alone. The other port is unconstrained.

The pipeline model leaves out the reorder buffer, the response path and the lock.


Results
=======

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - run
     - states
     - time
     - result
   * - ``smx_messages``, data
     - 6,432,124
     - 110 s
     - no error
   * - ``smx_messages_fairness``, port 0
     - 2,265,475
     - 168 s
     - no error
   * - ``smx_messages_fairness_port2``, port 2
     - 2,450,331
     - 176 s
     - no error
   * - ``smx_messages_lock``
     - 1,571,764
     - 76 s
     - no error
   * - ``smx_issue_pipe``
     - 393,497
     - 18 s
     - no error

The figures are from ``make model MODEL_BUILD=build/model-arb`` on two threads of a shared machine, while ``make
model-mutants`` ran beside it on two more. Bounds were found by lowering the limit until the run failed. In the fairness
runs a port goes at most 10 cycles without a grant (a limit of 9 fails for port 0), and in the pipeline model the oldest
entry waits at most 8 cycles (7 fails). In the lock run the engine claims bank 0 within 4 cycles of the first cycle in
which it may ask (3 fails), and a stay-away of 8 cycles lets an access be held off by two claims, while 9 passes
with the arbiter's rule 5 as built. At full size we expect
two cycles per requester plus two, 20 cycles for nine requesters, as the fairness runs give 10 for four, plus the length
of a lock. That figure is not modelled, and the testbench measures it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - broken rule (``make model-mutants``)
     - failure seen
   * - no kill of ``dep`` requests
     - a store is granted before an older, denied load of its port
   * - no lock
     - a port access reaches a bank during a BIST claim
   * - arbiter of the first plan: no priority for waiting requesters, kills setting waiting bits, pointer held for as
       long as its requester is waiting and absent
     - port 0 starves (case A)
   * - pointer held for as long as its requester is waiting and absent
     - port 0 goes more than 10 cycles without a grant (case H)
   * - ``dep`` set for any request to the same word
     - livelock of two kills (case B)
   * - engine asks again after a take-back as soon as no port is waiting
     - an access is held off by two claims (case E)
   * - the same, with the check of case E off
     - the engine has not claimed bank 0 again by L + 14 (case F)
   * - stay-away of 9 cycles
     - not caught. With the pointer held for one cycle only, the model's round is shorter than when the stay-away of
       10 was derived, and 9 cycles already serve the waiting ports and the accesses behind them. The mutant stays in
       as a miss, so ``make model-mutants`` fails on it
   * - stay-away of 8 cycles
     - an access is held off by two claims
   * - stay-away only after a take-back, so a new start claims at once
     - an access is held off by the last claim of one run and the first claim of the next (case G)
   * - no hold-back behind a denied entry
     - a store is granted before an older, denied access
   * - issue order per word instead of per bank
     - the oldest entry starves (case D)


Rules decided for the models
============================

These rules were left open by the first reading of the specification and are fixed here. The RTL follows them.

``dep`` is set only against an older request. A request carries ``dep`` when the request issued in the cycle before
is older in the port's age order and the new one may not pass it. A denied entry that is picked again behind a
younger request in flight never carries ``dep``, so it cannot be killed again for a request that was issued after it.

The issue logic keeps accesses of a port to one bank in order. A younger access may not pass an older one when it is
a store, LR or SC, or when both go to the same bank. This is stricter than the visible rule, which lets a load pass
older accesses to other words, and the visible rule stays as it is. Both the hold-back in the pick and ``dep`` use
the per-bank test. Conflict-free traffic is not slowed, because a kill still follows only a denial.

The arbiter grants in this order: the pointer's requester if it is present, then the first present requester with
its waiting bit set after the pointer in round-robin order, then the first present requester after the pointer.
Every present requester that is not granted sets its waiting bit and the grantee clears its own. A killed request is
not present and changes no bit. A waiting requester that is absent holds the pointer for one cycle only
(case H). Each arbiter keeps a register ``pointer_held`` for this. It is set at the end of a cycle in which the
pointer's requester was waiting and absent and the pointer did not move, and cleared at the end of every other cycle.
The pointer stays when its requester is waiting and absent and ``pointer_held`` is clear. Otherwise, after a grant,
it moves to the first waiting requester after the grantee, or to the requester after the grantee when none is
waiting, and without a grant it stays. While a bank is locked nothing is granted, every present port request sets
its waiting bit and the pointer stays. A move onto the same requester counts as a move and clears
``pointer_held``, as in the RTL.

Note that in the fairness runs the one-cycle hold alone also prevents case A. With kills setting waiting bits and
without priority for waiting requesters, but with ``pointer_held``, port 0 still sees a grant within 10 cycles. We
keep the priority, because only the four-port case has been checked without it.

The pipeline model keeps the earlier rule, in which the pointer stays for as long as its requester is waiting and
absent. With two requesters both rules put the pointer on the same requester in every cycle, because a move after
the other requester's grant lands on the waiting one again.

An SC ends its port's reservation whether it succeeds or fails. A successful SC, a store and a BIST write each clear
every reservation on their word, and a BIST claim clears every reservation in its bank.


Counterexamples
===============

Each case below is a directed testbench run. Cases A, B, D and H led to the rules above, and cases E, F and G to the
stay-away of the `Specification, Lock and BIST <plan.html#lock-and-bist>`__.

**A. A stale waiting bit holds the pointer.** This was found with the arbiter of the first plan, which gives the
pointer's requester priority but not a waiting one. At bank 0, port 2 is granted and port 1 is denied, so the
pointer stays on port 1. Port 1 then asks other banks for a while. Ports 0 and 2 ask bank 0 every second cycle in the
same cycles. Each time, port 2 comes first after the pointer and port 0 is denied, for as long as port 1 stays away.
With priority for waiting requesters port 0, which is waiting, wins at once. Whether kills set waiting bits made no
difference here. Testbench: ports 0 and 2 stream loads to bank 5 in step, port 1 asks bank 5 once and then only
bank 6, and port 0 must be granted within the bound.

**B. Two kills feed each other.** This was found with ``dep`` set for any request to the same word. Port 0 holds two
loads of word A. The first is denied, so the second, issued behind it with ``dep``, is killed. The first is picked
again behind the second and also gets ``dep``, because the second is to the same word, and it is killed because the
second was not granted. From then on the two alternate and are killed for ever, even when the bank is free.
Testbench: port 0 issues two loads of one word, and then a store and a load of one word, while port 1 takes the bank
in the first cycle only. Both pairs must complete with the right data.

**C. Killed stores from two ports** (`Design review <design_review.html>`__, S1). Port 0 loads Y and then stores X,
port 4 loads X and then stores Y, and ports 1 and 5 stream loads to X and Y. With the arbiter above no port starved
in the four-port model. The model's own port order could not reproduce the exact case with the first plan's
arbiter, because case A starves a port sooner. Testbench: this sequence with the streams running for 200 cycles,
and ports 0 and 4 must finish within the bound.

**D. A younger load uses the older entry's turn.** This was found with the issue order kept per word. Port 0 holds an
SC to word 2 and younger loads to word 0, both in bank 0, and the other port asks bank 0 in every cycle. The SC is
denied and the pointer moves to port 0. The load issued right behind the SC carries no ``dep``, reaches the bank with
the pointer on port 0 and is granted, and the pointer moves back to the other port. The SC is picked again, denied
again, and the next load takes the turn again. Aging does not help, because the SC is picked every second cycle.
With per-bank order the load carries ``dep`` and is killed, and the SC keeps the turn. Testbench: port 0 sends an SC
or a store to one word of bank 5 followed by a stream of loads to another word of bank 5, port 1 streams bank 5,
and the SC or store must complete within the bound.

**E. A killed access meets the next claim** (`Design review <design_review.html>`__, L2). This was found with the
engine asking again after a take-back as soon as no port was waiting (``RECLAIM_WHEN_NO_WAITING``). Port 0 holds loads
A and B of bank 0. The engine claims the bank in the cycle in which A asks, so A is denied, and B, issued behind it
with ``dep``, is killed during the lock. T runs out and A, which is waiting, is granted in the first cycle with the
lock off. B asks in the next cycle. A kill sets no waiting bit, so no port is waiting, the engine asks, comes before
port 0 in round-robin order and claims the bank again. B is then denied for the whole second claim. The trace is 5
cycles long. With the stay-away, B is granted before the engine asks again. Testbench: a BIST run of two passes on
bank 5 with ``LOCK_TIMEOUT`` at 2,560, and port 0 sends two loads to bank 5 just after the claim. Neither may be
denied after the engine claims bank 5 again, and both must be granted within T + 40 cycles of the first one's request.

**F. A waiting bit in every cycle** (`Design review <design_review.html>`__, L1). This was found with the same rule.
After a take-back, port 1 asks for bank 0 in every cycle while ports 0 and 2 keep loads of bank 0 queued. Every grant
leaves one of the others denied, so some waiting bit is set in every cycle. The engine never claims the bank again
and the run never finishes. With port 1 made to ask in every cycle the trace is 19 cycles long, and the engine
has still not claimed the bank at L + 14. The shortest trace (18 cycles) is simpler still, as port 1 is denied once
during the lock and then stays away, and its stale waiting bit alone keeps the engine out. Testbench: a BIST run of
two passes on bank 5 with ``LOCK_TIMEOUT`` at 2,560, while ports 1 and 2 stream loads to bank 5 without a pause. The
engine must claim bank 5 again within 84 cycles of giving it up, and the run must finish.

**G. Two runs back to back** (`Design review <design_review.html>`__, L4). This was found with the stay-away only after
a take-back, so that the first claim of a new start asked at once (``STAY_AWAY_AFTER_RUN`` false), and with a start
allowed in any cycle after a run ends. Port 2 holds one load of bank 0. It asks in the last cycle of a run's claim,
together with port 1, and both are denied. The run ends, so the lock is off from the next cycle L, in which port 2 does
not ask because a denied request is picked again only after its reply. The tester starts a new run at once. In cycle
L + 1 ports 1 and 2 and the engine ask. Both ports are waiting, and port 1 comes first after the pointer and wins. The
engine claims the bank in cycle L + 2, and in cycle L + 3 the load is denied by the second claim. The trace is 8 cycles
long. With the stay-away after every release the engine may not ask before L + 10, and the load is granted by L + 5.
Testbench: a BIST run of one pass on bank 5 while port 1 streams loads to bank 5 and port 2 sends a load to it near the
end of the claim, with a second start timed to reach the core just after ``DONE`` is set. The second claim must come no
sooner than 64 cycles after the first run gave bank 5 up, and port 2's load must be granted before it.


**H. An absent requester keeps the pointer.** This was found with the earlier pointer rule, in which the pointer
stayed on its requester for as long as that one was waiting and absent (``HOLD_ONCE`` false). Port 2 holds two loads
of bank 0 and port 0 one. In cycle 1 ports 1 and 3 ask, port 1 wins and the pointer goes to port 3. In cycle 2 port 3
wins against ports 1 and 2, and the pointer goes to port 1, which is waiting. Port 1 then stays away for cycles 3 to
6 while port 3 asks in every cycle. With the pointer held on port 1, ports 2 and 3 come first and win cycles 3 to 6,
so port 0 is denied in cycles 3 and 5. Port 1 returns and wins cycle 7. The pointer goes to port 2, which is absent
in cycle 8 and keeps it, and port 2 wins cycle 9. Port 3 stays away in cycle 10, keeps the pointer and wins cycle 11.
Port 0 asks in every odd cycle from 3 to 11 and is denied each time. The trace is 15 rules long (three pushes and 12
cycles), and port 0 goes more than 10 cycles without a grant. With the pointer held for one cycle only, the pointer
leaves port 1 in cycle 4, lands on port 3 and then on port 0, and port 0 is granted in cycle 7. Testbench: port 1
is denied once at bank 5 and then asks only other banks for four cycles at a time, ports 2, 3 and 4 stream loads to
bank 5 so that one of them asks in every cycle, and port 0 sends loads to bank 5. Every load of port 0 must be
granted within the bound of `Ports and registers, Where requests meet <interface.html#where-requests-meet>`__.

Not covered
===========

The lock timeout is fixed, so a ring write that changes ``LOCK_TIMEOUT`` during a claim is left to the testbench.
Neither model has eight ports, the reorder buffer, the resets or the register ring, and the fairness run has no lock.

The lock run keeps port 3 on bank 1, so only ports 0, 1 and 2 meet the engine at bank 0, and with port 2 asking
every second cycle the engine wins in the cycles between. That run passes with the earlier pointer rule as well. The
effect of an absent requester on the engine's claim bound and on the check against two claims is therefore left to
the testbench. The lock run has not been tried with port 3 at bank 0.

Ports 1 and 3 may ask a bank in the cycle after they were denied there, which a tile cannot do because its next
access to that bank carries ``dep`` and is killed. The bound of the fairness runs is therefore not tight for real
ports.
