=========================
chromis-smx specification
=========================

chromis-smx is the shared scratch-memory interconnect of one DSP cluster in a 5G modem. Eight DSP load/store ports
reach 16 single-port SRAM banks of 256 words of 64 bits (32 KiB in all), which hold shared sample buffers and filter
state. Every port has its own port tile, and a bank spine between the two rows of tiles holds the bank arbiters, both
crossbars, the load-reserved/store-conditional reservations and a memory BIST engine. A register ring on its own clock
sets the arbitration and the lock timeout and runs the BIST.

The block is built in ASAP7 at 1.0 GHz, about 211,000 placed cells and 16 SRAM macros. It is signed off at two levels:
the port tile ``smx_tile``, hardened once and placed eight times, and the top ``smx_top``, which holds the spine, the
SRAMs and the tiles. Without conflicts every port sustains one access per cycle, so the cluster moves
8 ports x 8 bytes x 1 GHz = 64 GB/s, and an uncontended load returns 7 cycles after its request (the requirement is
at most 8).

What the ports and registers show, cycle by cycle, is specified in `Ports and registers <interface.html>`__. Measured
figures name the run that gave them and are collected under `Results so far`_. Every other figure is marked
(estimate) and is replaced when a run measures it.


Requests and ordering
=====================

Each request carries a 12-bit word address, 64-bit write data and an opcode (load, store, load-reserved LR or
store-conditional SC). The low four address bits select the bank, so a port streaming consecutive words visits every
bank in turn and never meets its own earlier requests at a bank.

Within one port the tile keeps these rules:

* Only plain loads are reordered. A load can pass older accesses of its port to other words.
* A store, LR or SC never passes an older access of its port.
* Two accesses of one port to the same word keep their order.
* Responses (loads, LR and SC) leave the tile in request order. A store has no response.

Between ports, the order at a bank is the order in which its arbiter grants. We keep stores behind older loads because
another port would otherwise see a store before an older load of the same port had read, and a consumer could read a
buffer slot that its producer has already refilled. LR and SC keep their order because a port has a single
reservation, and a younger LR that passed an older SC would move it, so that the SC failed although nothing wrote its
word. The outcomes that follow from these rules, case by case, are listed in
`Ports and registers, Where requests meet <interface.html#where-requests-meet>`__.


Pipeline
========

We count cycles from the one in which ``dsp_req_valid`` and ``dsp_req_ready`` are both high (cycle 0). Each row names
the register that is loaded at the end of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 18 54 20

   * - cycle
     - place
     - work
     - register loaded
   * - 0
     - tile, DSP edge
     - valid and ready meet
     - input register
   * - 1
     - tile
     - the request is written into the queue, and a reorder buffer slot is taken for a load, LR or SC
     - queue entry
   * - 2
     - tile
     - the issue logic picks one entry and sets its ``dep`` bit
     - issue register R
   * - 3
     - spine core
     - bank decode, kill, lock and round-robin arbitration
     - grant G, payload P
   * - 4
     - spine core
     - G returns to the tile as ``xbar_grant``, the request crossbar drives P onto the SRAM pins, and the
       reservations are checked and updated
     - SRAM, reservations, SC result
   * - 5
     - spine core to tile
     - the SRAM read data passes the 16:1 return select
     - tile return register
   * - 6
     - tile
     - the reorder buffer takes the word, and its head goes to the response register
     - response register
   * - 7
     - tile, DSP edge
     - ``dsp_rsp_valid`` and ``dsp_rsp_data`` are on the port
     -

The arbitration loop is fixed at two cycles. In cycle 3 the request in R crosses to the spine and is arbitrated into
G, and in cycle 4 G returns to the tile and steers the next pick into R. The result of the request in R is therefore
not known when the next one is picked, so the tile issues one request every cycle on the assumption that the previous
one will be granted.

Every request carries a ``dep`` bit, set when the request issued in the cycle before is older than it and it may not
pass that request (`Issue rules`_). The spine keeps one bit per port that says whether the port's previous request was
denied, a killed one included, and it kills (denies) a request with ``dep`` set when that bit is set. The tile
therefore never has to undo a write or a reservation, and it can re-pick a denied entry in the cycle after it learns of
the denial. Conflict-free traffic loses nothing, because a kill only ever follows a denial.

As an example, port 0 loads word A in bank 3 and then stores word B in bank 5, while port 1 holds bank 3 in cycle c.

.. list-table::
   :header-rows: 1
   :widths: 10 25 35 30

   * - cycle
     - R of port 0
     - spine
     - port 0 learns
   * - c
     - load A
     - denied, port 1 is granted
     -
   * - c+1
     - store B, ``dep`` = 1
     - killed, because load A was denied
     - load A was denied
   * - c+2
     - load A again, ``dep`` = 0
     - granted
     - store B was killed
   * - c+3
     - store B, ``dep`` = 1
     - granted, since load A was granted
     - load A was granted

Store B reaches bank 5 only after load A has read bank 3, as the ordering rules require. Grant and payload are both
registered in the spine core, so the return of G and the SRAM write happen in separate cycles.


Port tile
=========

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - module
     - function
   * - port registers
     - ``smx_port_io``
     - input register at the DSP edge, and the response register at the same edge
   * - request queue
     - ``smx_req_queue``
     - ``QUEUE_DEPTH`` entries in age order, kept by an age matrix
   * - bank-conflict predictor
     - ``smx_conflict_pred``
     - per-bank prediction of whether the bank will be free, from the spine's busy hints and the port's own recent
       denials
   * - issue logic
     - ``smx_issue``
     - picks one entry a cycle by the issue rules, the aging rule and the prediction, and sets ``dep``
   * - reorder buffer
     - ``smx_rob``
     - ``QUEUE_DEPTH`` slots, written out of order by the returning words and drained in order
   * - stall path
     - ``smx_stall``
     - drives the registered ``dsp_stall`` and ``dsp_req_ready``
   * - ring node
     - ``smx_ring_node``
     - the tile's register on the ring, and its copy in the core clock domain

The issue logic is the hardest unit. Because the grant arrives late in cycle 4, the pick is computed for both outcomes
of the request whose grant is arriving, and ``xbar_grant`` selects between the two just ahead of R.

Issue rules
-----------

Inside the tile the issue logic keeps a stricter order than the ports need. A younger entry may not pass an older one
when the younger is a store, LR or SC, or when both go to the same bank. Plain loads are therefore reordered only
across banks, and the visible rule of `Requests and ordering`_, which lets a load pass older accesses to other words,
still holds. The same test decides two things:

* An entry may be picked only when no older entry that it may not pass is still waiting, whether that one has not been
  issued yet or is known to have been denied.
* ``dep`` is set when the request issued in the cycle before is older than the new one and the new one may not pass
  it. A denied entry that is picked again behind a younger request in flight carries ``dep`` = 0.

Both rules come from counterexamples of the `Protocol models <models.html>`__. With ``dep`` set for any request to the
same word, as first planned, two loads of one word kill each other for ever. The first is denied and the second is
killed behind it, then the first is picked again behind the second and killed because the second was not granted, and
so on even when the bank is idle (case B). With the order kept per word, a port that holds an SC and younger loads to
another word of the same bank starves the SC. Each time the SC is denied the arbiter's pointer moves to the port, and
the load issued right behind the SC takes that turn (case D). With one bank's accesses kept in order, that load carries
``dep`` and is killed, and the SC keeps the turn.

Aging and the predictor
-----------------------

The pick takes forced entries first, then entries whose bank is predicted free, then the rest, and the oldest first
within each group, always within the issue rules. Every entry gets an allowance of ``AGE_LIMIT`` (``TILE_CTRL[7:4]``,
reset 8) when it is written. The allowance drops by one for every cycle in which R holds a younger request of the port
while the entry waits, and each step takes effect one cycle later. An entry whose allowance has reached 0 is forced
whatever the predictor says, and the arbiter's waiting bits then bound its wait. A forced entry reaches R one cycle
after its last step shows. When younger loads reach R in consecutive cycles and the entry's bank stays predicted busy,
an entry that was in R in cycle c and denied is in R again in cycle c + ``AGE_LIMIT`` + 4, after ``AGE_LIMIT`` + 3
younger loads (``AGE_LIMIT`` of 1 or more). With ``AGE_LIMIT`` at 0 the pick is strictly the oldest entry that
the rules allow. A new value applies to entries written after the change.

The predictor takes a bank as busy after a busy hint from the spine or a denial of the port's own request there (a kill
does not count). A denial counts from the pick after the one made in the cycle in which it arrives. With ``PRED_EN``
cleared every bank is predicted free.

Queue depth
-----------

The queue and the reorder buffer have ``QUEUE_DEPTH`` entries each, and the depth sets the tile's size. The
requirements plan 24 and accept 16 to 28 after trial synthesis, so we synthesised the tile at several depths with the
flow's settings and took the depth nearest 24,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - ``QUEUE_DEPTH``
     - cells
     - RTL revision
   * - 24
     - 22,904
     - first tile RTL
   * - 28
     - 25,288
     - first tile RTL
   * - 26
     - 22,610
     - registered aging flag and bank prediction
   * - 27
     - 22,841
     - registered aging flag and bank prediction
   * - 28
     - 24,469
     - registered aging flag and bank prediction

An entry costs about 600 cells, but the mapper moves the count by up to about 1,500 cells between small variants of
one RTL, so only counts of one revision are compared. On the current revision 28 comes nearest the target (+2.0%), so
``QUEUE_DEPTH`` is 28. Conflict-free throughput does not depend on it, because a conflict-free stream holds about four
queue entries and five reorder buffer slots.

Ready and stall
---------------

A request that is accepted at the next edge is written into the queue two edges later, behind the one accepted now and
the one in the input register, so ``dsp_req_ready`` leaves room for all three. The queue counts a freed entry one
cycle late, because the grant that frees it arrives too late in the cycle for the count. The exact rules for
``dsp_req_ready`` and ``dsp_stall`` are given in `Ports and registers, Handshake and stall
<interface.html#handshake-and-stall>`__. Both are registers. ``dsp_req_ready`` is additionally ANDed with the tile's
synchronised core reset, which changes only just after a ``clk`` edge, so no request is accepted at an edge at which
the tile's logic is held in reset.


Spine
=====

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - unit
     - module
     - function
   * - bank arbiters
     - ``smx_bank_arb`` x16
     - round robin over the eight ports and the BIST engine (requester 8), with waiting bits, the bank lock, the kill
       of ``dep`` requests and the lock timeout
   * - request crossbar
     - ``smx_req_xbar``
     - for each bank, a one-hot select of P by G onto the SRAM's address, data, write and enable pins
   * - return crossbar
     - ``smx_rsp_xbar``
     - for each port, a 16:1 select of the bank read data, steered by a registered copy of the grant
   * - reservations
     - ``smx_resv``
     - one LR/SC reservation per port, and the SC result, which returns on its own pin outside the 16:1 select
   * - memory BIST
     - ``smx_bist``
     - claims banks through the lock and runs one to four March C- passes at speed on the selected banks in parallel
   * - SRAM wrapper
     - ``smx_sram`` x16
     - wraps ``fakeram_256x64`` and holds its enable off while ``scan_en`` is high
   * - ring node
     - ``smx_ring_node``
     - the spine's registers on the ring and their copies in the core clock domain
   * - common
     - ``smx_clock_gate``, ``smx_sync``, ``smx_reset_sync``
     - wrappers of the ICG cell, the two-flop synchroniser and the reset synchroniser

Arbitration
-----------

A port that was denied asks again at best every second cycle, because it learns of the denial one cycle late. A plain
round-robin pointer could then pass over it indefinitely between two ports that ask every cycle (`Design review
<design_review.html>`__, R5). Each arbiter therefore keeps a pointer and a waiting bit per requester. The pointer
starts at port 0, and in every cycle the arbiter works as follows.

#. A request killed for its ``dep`` bit counts as absent. The BIST engine is present when it claims the bank.
#. While the bank is locked, only the engine is granted, every present port sets its waiting bit and the pointer
   stays.
#. Otherwise the pointer's requester is granted if it is present. If it is not, the first present requester with its
   waiting bit set is granted, in round-robin order after the pointer, and if none is waiting, the first present
   requester after the pointer.
#. Every present requester that is not granted sets its waiting bit, and the grantee clears its own. An absent
   requester keeps its bit, so a kill sets none.
#. With the bits so updated, the pointer stays if its requester is waiting, but an absent requester holds it for one
   cycle only: if the pointer's requester was waiting and absent in the cycle before as well and the pointer did not
   move in that cycle, the pointer does not stay for it (a move back onto the same requester counts as a move).
   Otherwise, after a grant, the pointer moves to the first waiting requester after the grantee, or to the requester
   after the grantee when none is waiting. Without a grant it stays.

The priority for waiting requesters in rule 3 comes from case A of the `Protocol models <models.html>`__. A waiting bit
that only holds the pointer is not enough. At bank 0, port 1 is denied and the pointer stays on it, but port 1's
predictor then keeps that load back while the port serves other banks. Ports 0 and 2 ask for bank 0 every second
cycle in the same cycles, port 2 comes first after the pointer every time, and port 0 is denied for as long as port 1
stays away. With rule 3, port 0 is waiting and wins at once. The second review's case 1 (`Design review
<design_review.html>`__, S1) reached the same kind of starvation through kills. Two ports' stores were killed behind
their own denied loads, the kills set waiting bits, and each bank's pointer came to rest on a store that could not go.
In the model rule 3 alone already prevents this. We also keep kills out of the waiting bits, so that a pointer never
waits on a request that cannot go before its own port's denied one.

A port that asks every second cycle is absent for one cycle at a time, so rule 5 keeps its turn. A port can also keep
its waiting bit and stay away longer, when its predictor keeps the denied request back behind younger ones or its own
older requests to locked banks hold R. Without the one-cycle limit such a port kept the pointer on itself, and the
requesters just after it won again and again while a port further round waited: 26 cycles against the round of 20,
and about 2,000 cycles with a port held away by its own loads to banks under test (`Design review
<design_review.html>`__, L5).

The message model checks these rules with four ports, some of which keep their waiting bits and stay away, where a port
goes at most 10 cycles without a grant. At full size, with nine requesters that may each ask only every second cycle,
the bound is two cycles per requester plus two, as stated in `Ports and registers, Where requests meet
<interface.html#where-requests-meet>`__.

The busy hint ``xbar_busy[b]`` is registered in the spine. It is set in the cycle after the engine was granted bank b
or two or more requesters were present at it. The hints only help the predictor, and they are forced to 0 when
``HINT_EN`` is cleared.

Lock and BIST
-------------

The lock belongs to the BIST engine. The engine claims a bank by winning its arbiter, and from then on every port
request to the bank is denied, which the tiles see as an ordinary conflict. The engine then accesses the bank every
cycle. Each selected bank runs ``BIST_PASSES`` + 1 passes of March C- (w0, up r0 w1, up r1 w0, down r0 w1,
down r1 w0, r0) over its 256 words, 2,560 accesses a pass, starting at its own claim. Even passes use the background 0
and odd passes 0xAAAA_AAAA_AAAA_AAAA, each with its complement. A claim clears every reservation in the bank, because
the test overwrites its words.

The lock timeout bounds how long ports wait on a bank under test. It is counted from the claim, and its effective length
is T = max(``LOCK_TIMEOUT``, 2,560) cycles, so a claim always completes at least one pass. The engine compares the
claim's age with T as the register stands in every cycle, so a claim that is already older than a newly lowered T, or
than the default that a ring reset restores, runs out at once. When T runs out with a port waiting, the engine gives the
bank up at once. It then leaves the bank alone for 64 cycles, in which the waiting ports that ask at least every second
cycle are granted within one round and the accesses that each port had queued behind its waiting one can follow. After
that the engine asks for the bank again as requester 8, in every cycle, and the waiting bit that it sets on a denial
wins it the bank within one round however the ports ask. The same 64 cycles follow the release at the end of a run, and
the first claim of a new start waits for them, so back-to-back runs cannot hold a port off twice either. The new claim
restarts the pass that was cut from its first step. Passes already completed stay done, so every bank's run finishes
under any port traffic.

Two bounds follow, with one round being at most 20 cycles (`Arbitration`_). The engine claims a taken-back bank again no
later than 84 cycles after giving it up. A request that is the only one waiting in its port's queue asks at least every
second cycle, so it is granted within one round of the lock going off, before the engine asks again. Such a request is
therefore denied by one claim at most, and it is granted within T + 40 cycles of the first cycle in which it asks for
the bank. The exact cycles are given in `Ports and registers, Lock timeout <interface.html#lock-timeout>`__, and the
faults of the first re-claim rule are L1 and L2 of the `Design review <design_review.html>`__.

In the first design a run was one pass, and T was never shorter than the test, so the timeout could never expire
before the test ended and ``LOCK_TIMEOUT`` had no effect (`Design review <design_review.html>`__, I1). Up to four
passes make a run of up to 10,240 cycles, and a T below the run's length now cuts it while a port waits. For example,
with the default ``LOCK_TIMEOUT`` of 0x1000 (4,096 cycles), a run of two passes (5,120 cycles) is cut in its second
pass if a port is waiting when T runs out, and that pass runs again from its start at the next claim.

Reservations
------------

A reservation covers one word. An LR sets its port's reservation on the word, and an SC clears it whether it succeeds
or not. Any granted store or successful SC to a word clears every reservation on that word, and a BIST claim clears
every reservation in its bank. The check and the update take place in cycle 4, in grant order. The SRAM returns the
old word on a write, so the SC result is registered separately and returned on ``xbar_rsp_sc_fail`` beside the read
data.


Register ring and clock crossing
================================

The ring runs on ``ring_clk`` at 100 MHz, asynchronous to ``clk``. It is 8 bits wide with a valid bit, and every node
registers what it receives and forwards it one ring cycle later. The order is ``ring_in`` at the top, the spine node
(node 0), ``u_tile0`` to ``u_tile7`` (nodes 1 to 8), and ``ring_out``. The frame format and the register maps are in
`Ports and registers, Register ring <interface.html#register-ring>`__.

The core's configuration is always a copy of the ring registers. Each node sends all its writable registers, with
any command bits written since the last word, as one word by a four-phase request/acknowledge handshake. The sending
half loads the word one cycle before it raises the request and loads again only after it has seen the acknowledge
fall, and it never loads in reset, so a reset never changes a word that the other side may still be sampling. The core
takes a word when its synchronised request is high and its acknowledge low, raises the acknowledge and drops it when
the request falls. Each side returns its own half to idle under its own reset, so a reset of one side alone never
makes an edge that the other side takes for a new transfer. The core's copy is always one whole word, never a mix of
an old and a new one. The ring side sends a word after its reset, so the core gets the defaults, and after every write.
A command write of 0 is not a command, and commands written before their word leaves are merged into one.

After a core reset the core raises ``ask`` and keeps it up until it takes an answer, a word that the ring side loaded
while it saw ``ask``, and whose request the core first saw low. A request that is already up when the reset ends can be
one that the core took before the reset, so until the answer arrives every command is acknowledged, dropped and
reported, and BIST shows it as aborted. This is how a start is never replayed (`Design review
<design_review.html>`__, S2). The answer's own command runs, because it has never reached the core before. A core reset
during a test ends it and reports it aborted, so a tester polling for done does not hang.

BIST status crosses the other way by a handshake of its own. The core sends it without pause, one word per handshake,
about every 6 ring cycles, and holds the word in flight through a core reset for as long as the ring side may still
take it.

The minimum reset lengths come from these crossings. A ring reset must hold the node through three ``ring_clk`` edges,
so that the status handshake cannot take a reloaded status word on an old sample of its request. A core reset alone
must keep the core from reloading its status word until the ring side's third edge after the reset, because the ring
side may take the old request until then, which needs 32 ns. At power-up, with both resets, the ring's reset values
must cross first, which needs 33 ns. The minimums given in `Ports and registers, Resets
<interface.html#resets>`__ cover these with about 7 ns to spare.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16

   * - clock
     - port
     - ``func``
     - ``shift``
     - ``bist``
   * - core
     - ``clk``
     - 1.0 ns
     - 10 ns
     - 1.0 ns
   * - ring
     - ``ring_clk``
     - 10 ns
     - 10 ns
     - 10 ns

.. list-table::
   :header-rows: 1
   :widths: 12 14 24 50

   * - mode
     - ``scan_en``
     - held by case analysis
     - port budgets
   * - ``func``
     - 0
     - ``scan_en``
     - ``dsp_*`` 400 ps, ring 4.5 ns
   * - ``shift``
     - 0 or 1
     - nothing
     - ``scan_in*``, ``scan_out*``, ``scan_en`` 5 ns, ``dsp_*`` 400 ps, ring 4.5 ns
   * - ``bist``
     - 0
     - ``scan_en``, ``dsp_req_valid``
     - ``dsp_*`` 400 ps, ring 4.5 ns

Setup is timed at SS (0.63 V, 100 C) with 30 ps of uncertainty, and hold at SS and FF with 10 ps. Every mode carries
5% OCV, and 10% on the SRAMs, which have a typical view only. SLVT cells may be at most 28% of all cells, and LVT is
unrestricted. In ``shift`` we leave ``scan_en`` free, so that it is timed to every scan mux and clock-gate test enable,
and the functional paths are timed at the 10 ns shift clock as well. Each ``scan_out`` is the AND of ``scan_en`` and
the last flop of its chain, so it has no path in ``func`` or ``bist``. The ``bist`` mode is the tester's at-speed
memory test, in which the DSP ports are idle and the paths from the engine through the lock, the request crossbar, the
SRAM and the return select to the comparators are timed at 1 GHz.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - reset
     - domain
     - clears
   * - ``rst_n``
     - ``clk``
     - queues, reorder buffers, issue and return registers, grants, waiting bits, locks, reservations, the BIST engine
       and the core copies of the configuration
   * - ``ring_rst_n``
     - ``ring_clk``
     - ring registers, frames on the ring, and the ring side of both handshakes

Both resets are asynchronous and active low. Each level synchronises each of them in its own domain with
``smx_reset_sync``, whose assertion and release both pass two flops, and the synchronised reset drives synchronous
resets, because no ASAP7 scan flop has an asynchronous reset. What each reset does alone, its minimum length and its
effect in mid-transfer are specified in `Ports and registers, Resets <interface.html#resets>`__.

Full scan covers every flop except the synchroniser and reset-synchroniser stages. Every tile has four chains on ``clk``
and one on ``ring_clk`` (``scan_in[3:0]`` and ``scan_in[4]``), and the spine has the same, so the top has 9 x 5 = 45
chains. Chains are balanced, hold one clock domain each, are stitched by location after placement, and never end on a
synchroniser. The ASAP7 scan flop has only an inverted output, so a chain of odd length inverts what it shifts. The
rules a tester needs are in `Ports and registers, Scan <interface.html#scan>`__. Clock gates (``smx_clock_gate``) sit on
the wide register groups (queue entries, reorder buffer slots and payload registers), and their test enable is
``scan_en``.


Floorplan
=========

Tile outline
------------

Utilisation is the standard-cell area, with scan flops and tap cells and without fill or decap, over the core area.
The tile's outline was fixed at RTL freeze from the placed, scan-inserted tile of the first full pass, so that this
placement is at 58%, and the final routed figure is reported beside it. The first estimate runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - figure (estimate)
   * - synthesised cells
     - 3,100 um\ :sup:`2`
   * - scan flops in place of plain flops
     - +315 um\ :sup:`2`
   * - placed cells with tap cells
     - about 3,500 um\ :sup:`2`
   * - core area at 58%, 3,500 / 0.58
     - 6,034 um\ :sup:`2`
   * - width at 2:1, sqrt(2 x 6,034)
     - 109.9 um
   * - outline
     - 110 x 55 um (57.9%)

The floorplan script makes the same calculation from the synthesised netlist, with the area of the scan swap, 4% for
placement repair and the tap cells, and rounds the core to an even number of rows of 0.27 um. The placed tile at
``QUEUE_DEPTH`` 28 meets the target (`Results so far`_). In the tile's own orientation (R0) the DSP
port is on the north long edge, the crossbar pins on the south long edge, and the ring and scan pins on the west short
edge. ``clk`` and ``rst_n`` sit at the middle of the south edge, where the top's clock branch runs. Inside, the input
and response registers lie along the north edge, the issue register and the return register along the south edge, the
queue and reorder buffer between them, and the ring node at the west end.

Tile rows and die
-----------------

The top is two rows of four tiles with the spine between them. The north row is placed R0 and the south row MX, so
every tile's crossbar edge faces the spine and every DSP edge lies on the die's north or south edge, under its own
top-level pins. Channels between tiles are 10 um, 2 um inside the specification's limit of 12 um.

* Die width: 4 x 110 + 3 x 10 = 470 um.
* Spine height: 6 + 42 + 20 + 42 + 6 = 116 um, for a band along each tile row, two SRAM rows of 42 um and the gap
  between them (see below).
* Die height: 55 + 116 + 55 = 226 um.
* Die area: 470 x 226 um, 0.106 mm\ :sup:`2` (estimate).

These figures are for the estimated 110 x 55 um tile. The top floorplan script derives every coordinate from the
tile's and the SRAM's outlines, and it adds a band of rows between each DSP edge of the die and its tiles for the port
buffers, and a band at each end of the die for the ring and scan wires, so the die follows the tile.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - instance
     - orientation
     - lower-left corner (um)
   * - ``u_tile0`` to ``u_tile3``
     - R0
     - (0, 171), (120, 171), (240, 171), (360, 171)
   * - ``u_tile4`` to ``u_tile7``
     - MX
     - (0, 0), (120, 0), (240, 0), (360, 0)

Spine layout
------------

The spine is laid out around its data flow. All arbitration and both crossbars sit in a core region at the middle of
the spine, 90 um wide (x = 190 to 280 um), so the longest wire of the arbitration loop runs from an end tile's inner
edge to the middle, about 260 um, and not along the spine's whole length. Eight banks lie west of the core and eight
east of it. The SRAM is 16.72 x 42 um, and every signal pin is on one 42 um side on M4, so the banks go in mirrored
pairs that face a shared pin channel of 12 um, which also holds the banks' hold buffers. A pair is
16.72 + 12 + 16.72 = 45.44 um wide, and a group of two pairs per row is 90.9 um wide, which leaves about 99 um at each
end of the spine. These are the first estimates. The first top global route (runs/top_congestion.rst) widened the pin
channel to 20 um, the bands along the tile rows to 8 um, the core to 110 um and the channel between a group and the
core to 12 um. The built groups span x = 96.3 to 203.2 um and 337.2 to 444.1 um on the 540.432 x 261.900 um die. Banks 0 to 7 form the west group (x = 99.1 to 190 um) and banks 8 to 15 the east group
(x = 280 to 370.9 um). In each group the lower row (y = 61 to 103 um) holds the lower four banks and the upper row
(y = 123 to 165 um) the upper four, and within a row the banks count from west to east. The west bank of each pair is
placed MY and the east bank R0.

The cut between a group and the core is the most crowded place in the spine. It carries about 1,100 bank wires, and
only M6 runs east-west over the SRAMs, which block M1 to M4. We therefore keep the 20 um gap between the two SRAM rows
free of cells as a routing channel, and leave a 6 um band along each tile row's inner edge (y = 55 to 61 um and
y = 165 to 171 um) for the tile-to-core buses, so that they do not cross the groups. The first top placement's global
route and congestion map decide these widths. If the cut still overflows, the groups move outward, using the free
ends of the spine, and the space between them and the core becomes a routing channel. The ring node and the BIST
control sit at the west end of the spine, near the ring pins.

Keep-out
--------

The thermal sensor and process monitor need a keep-out of 25 x 25 um, free of cells and of M1 to M7. It sits in the
spine core where the crossbars meet, under the VDD bump nearest the core's centre, one bump row above the spine's
centre line. Its centre is at (235, 138) um, so it covers x = 222.5 to 247.5 um and y = 125.5 to 150.5 um, 20.5 um
below the north row. The floorplan script makes it a placement blockage and a routing blockage on M1 to M7, and the
crossbar wires route around it. The tiles beside it are ``u_tile1`` and ``u_tile2``. In the built floorplan the keep-out lies at x = 232.7 to
257.8 um and y = 118.3 to 143.7 um, under ``u_tile1`` and above ``u_tile5``, so those two are the tiles beside it.
No cell is placed within 2.16 um of its east and west edges or 1.08 um of its north and south edges. Without that
halo the return select's cells were placed against it, and the global route overflowed at its south corners.

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 54 16

   * - level
     - edge
     - pins
     - layer
   * - ``smx_tile``
     - north
     - ``dsp_*`` (146)
     - M5
   * -
     - south
     - ``xbar_*`` (163), ``clk`` and ``rst_n`` at the middle
     - M5
   * -
     - west
     - ``ring_*`` (20), ``scan_*`` (11)
     - M4
   * - ``smx_top``
     - north
     - ``dsp_*`` of ports 0 to 3, each above its tile's DSP pins
     - M7
   * -
     - south
     - ``dsp_*`` of ports 4 to 7, likewise
     - M7
   * -
     - west
     - ``clk``, ``rst_n``, ``ring_*`` (20), ``scan_en`` and the spine's ``scan_in`` and ``scan_out`` bits 40 to 44,
       over the west end of the spine, and the scan pins of ``u_tile0`` and ``u_tile4`` level with those tiles
     - M4
   * -
     - north, south
     - the scan pins of every other tile (bits 5t to 5t + 4), over the channel west of that tile
     - M5

The tile's busiest edge carries 165 pins over 110 um, about 14 M5 tracks per pin. The top's DSP pins sit on M7 because
the tiles block M1 to M5 under them.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - layer use
     - tile
     - top
   * - signals
     - M1 to M5
     - M1 to M7
   * - power
     - M1 and M2 rails, M5 and M6 straps, M6 straps as the supply pins
     - M7 to M9 straps, bumps on M9


Power grid and IR drop
======================

Supply enters at bumps on a 50 um pitch over the whole outline, with VDD and VSS alternating. We centre the array on
the die. Nine columns fit in 470 um and four rows in 226 um, so the columns are at x = 35 + 50i um (i = 0 to 8) and
the rows at y = 38 + 50j um (j = 0 to 3). The bump in column i and row j is VDD where i + j is even and VSS otherwise,
so the nearest bumps of one rail are 71 um apart diagonally.

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 23 23

   * - row j
     - y (um)
     - above
     - VDD
     - VSS
   * - 3
     - 188
     - north tiles
     - 4
     - 5
   * - 2
     - 138
     - spine, keep-out
     - 5, one feeding the sensor
     - 4
   * - 1
     - 88
     - spine
     - 4
     - 5
   * - 0
     - 38
     - south tiles
     - 5
     - 4

The array holds 36 bumps, 18 of each rail. The VDD bump at (235, 138) um (i = 4, j = 2) lies over the keep-out and
feeds the sensor, so the block's VDD metal is cut under it and the block has 17 VDD sources and 18 VSS bumps. Around
the keep-out the nearest VDD sources are the four diagonal neighbours at 71 um. Every tile has one VDD and one VSS bump
above it, at an offset that differs from placement to placement. The points farthest from a bump of their rail are two
die corners for each rail, sqrt(85\ :sup:`2` + 38\ :sup:`2`) = 93 um away, the north corners for VDD and the south
corners for VSS. A script makes the bump map from the outline.

The top grid is built from these bumps. M9 straps run under the bump columns and M8 straps under the bump rows, each
rail with its own strap, and M7 straps connect them down to the tiles' M6 supply pins and to the spine's M5 and M6
grid. Around the keep-out, where the missing bump must be replaced by its neighbours and the crossbars draw the most
current, the M8 and M9 straps are widest and densest. The straps over the four corner tiles (``u_tile0``, ``u_tile3``,
``u_tile4`` and ``u_tile7``) are sized up as well, because the die corners are farthest from their bumps and the tiles
hold the highest power density. The tile grid is one design for all eight placements. It is symmetric about the tile's
horizontal centre line, so that R0 and MX placements present the same pins, and its M6 pins run the tile's full width,
so that the top can join them at any offset from the bumps.

The requirement is a static drop of at most 3% of the supply per rail at 1.25 times the peak-load power. A static drop
scales with the current, so the limit at the peak-load power itself is 3% / 1.25 = 2.4%, and that is the power the
check uses. The levels' drops add, so we share the limit out:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - level
     - share at peak load
     - measured from
   * - ``smx_tile``
     - 0.4%
     - the tile's supply pins
   * - ``smx_top``
     - 2.0%
     - the bumps to the tile pins and the spine's cells

Peak load is the testbench's ``workload`` run, all eight ports streaming conflict-free mixed loads and stores with
random data, and each SRAM counts as 2 mW at full access. A first estimate is 150 mW in all, 1.4 W/mm\ :sup:`2` over
the die (estimate). The tiles hold 8 x 24,000 = 192,000 of the 211,000 cells in 8 x 6,050 um\ :sup:`2`, 46% of the
die, so they run near 2.3 W/mm\ :sup:`2` (estimate). At the 0.7 V nominal supply, 150 mW is 214 mA, about 12.6 mA per
VDD source (estimate). A stock mesh would drop about 2.5% at this bump spacing (estimate), above the top's share, so
the grid is designed from the bumps from the first floorplan. A script adds the top's drop at each tile's pins to the
tile's own drop and reports every placement.


Timing across the tile boundary
===============================

The wire figures assume buffered M5 to M7 routes at about 60 ps per 100 um at SS, which the first placement will
confirm or replace. A setup path has 1,000 - 30 = 970 ps after the uncertainty, and we take 5% OCV as 5% on every delay
of the path. The SRAM's clock-to-output already carries its 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 26 10 10 10

   * - path (cycle)
     - clock to output
     - wire
     - logic
     - total
     - with OCV
     - slack
   * - R to G (3)
     - 45
     - 150
     - decode, kill, lock, arbiter, grant OR: 260
     - 455
     - 478
     - 492
   * - G to R (4)
     - 45
     - 180
     - late select of the pick: 200
     - 425
     - 446
     - 524
   * - SRAM to return register (5)
     - 240
     - 220
     - 16:1 select: 150
     - 610
     - 629
     - 341
   * - P to SRAM pins (4)
     - 45
     - 70
     - 9:1 select: 120, SRAM setup 50
     - 285
     - 297
     - 673
   * - DSP input to input register (0)
     - 400 (port budget)
     - 30
     - none
     - 430
     - 432
     - 538

All figures are in ps and are estimates. The tightest path is the SRAM's return into the tile's register, with 341 ps
of slack.

Tile pin budgets
----------------

The tile is hardened on its own, so each crossbar pin gets an input or output delay that stands for the spine's part
of its path. We split every path of the table at the tile boundary. Each side keeps its own derated estimate and half
of the slack, and the delay is rounded up to the next 10 ps, which takes the rounding from the tile. For an output the
delay is the spine's part after the pin, and for an input it is the spine's part before it, each with its half of the
slack. The tile then has 970 ps minus the delay for its own part.

.. list-table::
   :header-rows: 1
   :widths: 30 8 20 10 8 8 8 8

   * - tile pins
     - dir
     - path
     - spine part
     - tile part
     - slack
     - delay
     - of 1.0 ns
   * - ``xbar_req_valid``, ``xbar_req_op``, ``xbar_req_addr``, ``xbar_req_wdata``, ``xbar_req_dep``
     - out
     - R to G
     - 431
     - 47
     - 492
     - 680
     - 0.68
   * - ``xbar_grant``, ``xbar_busy``
     - in
     - G to R
     - 236
     - 210
     - 524
     - 500
     - 0.50
   * - ``xbar_rsp_valid``, ``xbar_rsp_sc_fail``
     - in
     - spine register to return register
     - 236
     - 0
     - 734
     - 610
     - 0.61
   * - ``xbar_rsp_data``
     - in
     - SRAM to return register
     - 629
     - 0
     - 341
     - 800
     - 0.80

For example, ``xbar_req_*`` leave R with a derated 47 ps inside the tile, and the spine needs 431 ps after the pin,
which leaves 492 ps. The tile keeps 246 ps of it, so its output delay is 431 + 246 = 677 ps, rounded to 680 ps, and the
tile must bring the pins out within 290 ps of its clock. The busy hints are registered beside G in the spine core and
take the same route, so they share its budget. The return valid and the SC result also come from registers in the
spine core, and go straight into the return register.

The tile's ``dsp_*`` pins get no share of slack, because the 400 ps port budget belongs to the DSP. Their input and
output delays are that budget plus the derated 31.5 ps of top wire to the tile edge, rounded to 440 ps (0.44 of the
period).

The budgets are fractions of the ``clk`` period and scale with it in ``shift``. Minimum delays are 0 ps, so every side
keeps its hold margin at its own registers. The tile's ring pins take the top's 4.5 ns ring budget and its scan pins
the top's 5 ns scan budget, since each connects to a top port or a neighbour's register through a short top-level
wire. The top is timed with the tile's Liberty model, and a flat timing run of both levels checks that the halves add
up.


Names
=====

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - name
   * - levels and sign-off configurations
     - ``smx_tile``, ``smx_top``
   * - tiles
     - ``u_tile0`` to ``u_tile7``, tile t serving port t (0 to 3 north and 4 to 7 south, each row west to east)
   * - SRAM wrappers
     - ``u_bank0`` to ``u_bank15`` (``smx_sram``)
   * - bank arbiters
     - ``u_arb0`` to ``u_arb15`` (``smx_bank_arb``)
   * - arbiter requesters
     - ports 0 to 7, BIST engine 8
   * - sizing parameter
     - ``QUEUE_DEPTH`` of ``smx_tile``


Verification
============

The ordering and replay rules were model-checked in Murphi ahead of the RTL of the issue logic and the arbiters. The
models, their sizes, their counterexamples and what they leave out are described in `Protocol models
<models.html>`__, and ``make model`` runs them. Each counterexample is a testbench case.

The self-checking testbench of ``smx_top`` is written from this specification and `Ports and registers
<interface.html>`__ by someone other than the RTL's author, and its scoreboard uses a reference model. The tiles are
tested where they stand. Every run has a watchdog, and from the first ring reset on, every run checks at each ring
edge that ``ring_out_valid`` is low in reset and that ``ring_out_data`` is 0 while ``ring_out_valid`` is low, except
during a scan shift.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it checks
   * - ``workload``
     - peak load, all eight ports streaming conflict-free mixed loads and stores with random data, printing
       ``FIGURE cluster_gbytes_per_s`` and ``FIGURE load_latency_cycles``, and the activity for power
   * - ``conflict``
     - bank conflicts under every setting of ``PRED_EN`` and ``HINT_EN``, the wait of a victim port that asks every
       second cycle against two streams, the models' cases A, C (the second review's case 1) and D, and a held
       pair deep in the queue at ``AGE_LIMIT`` 0 after a lock timeout cuts its claims
   * - ``order``
     - order at the banks, a store behind a denied older load, and two or three accesses of one port to one word
       around a short conflict (case B)
   * - ``lrsc``
     - SC results for a win and a loss on every port, LR A, SC A, LR B, SC B against a streaming port, stores against a
       reservation, and races between ports
   * - ``lock``
     - ports waiting on a bank under test with two to four passes, at lock timeouts of both parities below one pass
       and between one pass and the whole run, each wait within its bound and every run finishing, two ports
       streaming on a bank under test, one port with two and with three loads queued to it, ``LOCK_TIMEOUT`` lowered
       below a claim's age, a ring reset under a claim older than 4,096 cycles, a start taken right after a run's
       end with ports waiting, and the example of `Ports and registers, Lock timeout <interface.html#lock-timeout>`__
       to the cycle
   * - ``bist``
     - BIST on all 16 banks, passing and with injected failures, a second start while running, a start with no bank
       selected, reservations lost to a claim, ports working beside the test, the memory contents after a run, and a
       scan shift that leaves the arrays unchanged
   * - ``ring``
     - every register of every node, frames back to back and broken, and ring writes while the core uses the same
       registers
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic, at its minimum length, at several phases within a cycle and in each cycle of a
       ring-to-core transfer, with an access in the first cycle after it ends
   * - ``reset_ring``
     - ``ring_rst_n`` alone in the same ways, a frame in the first ring cycle after it, and frames running across
       its release, which are dropped with every frame right behind them
   * - ``reset_both``
     - both resets together from a random start state, core resets during and after BIST runs, and a core reset
       landing in each core cycle of the start handshake (the second review's case 2)
   * - ``random``
     - random traffic with configuration changes, BIST beside the traffic and resets of either clock at random times,
       seeds 1 and 2

The faults found in the plan, with the run that covers each, are listed in `Design review <design_review.html>`__.
Every run is recorded in runs/.

Results so far
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - run
   * - cluster throughput without conflicts
     - 64.0 GB/s
     - testbench ``workload``, RTL
   * - uncontended load latency
     - 7 cycles
     - testbench ``workload``, RTL
   * - tile utilisation at ``QUEUE_DEPTH`` 28
     - 58.1%
     - tile placement, ``make tile-ci``
   * - tile die and core at ``QUEUE_DEPTH`` 28
     - 124.848 x 63.720 um, core 122.688 x 61.560 um
     - tile placement, ``make tile-ci``
   * - tile WNS at SS after placement repair
     - +4.0 ps
     - tile placement, ``make tile-ci``

   * - tile after routing and extraction, sign-off at SS
     - setup -255.9 ps, 2,511 router violations
     - ``make tile-final``, ``signoff run signoff/smx_tile.toml``
   * - tile power on the workload at TT, and its IR drop
     - 8.975 mW, 0.29%
     - ``signoff run signoff/smx_tile.toml``
   * - top die after its first global route
     - 540.432 x 261.900 um
     - ``make top-congestion``
   * - top after its first detailed route, on the routed tile's views
     - 2,740 router violations, all in the spine core around the keep-out
     - ``make top-gds``
   * - top netlist after routing: scan shift, four-state, BIST
     - 45 chains shift, no control output unknown after reset, BIST passes on all 16 banks
     - ``make sim``

The tile's cell counts are given under `Queue depth`_. The top's timing, power and IR drop and the wire delays across
the tile boundary are still estimates.

RTL freeze
----------

The RTL is frozen. The tile outline is 124.848 x 63.720 um (core 122.688 x 61.560 um), where the placed tile at
``QUEUE_DEPTH`` 28 is at 58.1%, and the die is 540.432 x 261.900 um. The two paths that the first full pass showed over
budget were read before the freeze. The tile met setup after its clock tree and lost it to routing detours around
its hold buffers, and the read-data miss of the top came from a bank clock 300 ps late, so neither asked for an RTL
change (runs/rtl_freeze.rst). Registering the return select in the spine stays the fallback for the read path, within
the 8-cycle load latency. A later RTL change needs a reason from a report, a review finding or a failing test, and a
record in runs/.
