=================================
chromis-smx ports and registers
=================================

chromis-smx presents eight DSP load/store ports, a register ring and the scan ports. Each DSP port is a valid/ready
request with a word address, 64-bit write data and an opcode, an in-order 64-bit response without backpressure, and a
stall line. Every DSP signal is sampled or launched at the rising edge of ``clk``, and every ring signal at the rising
edge of ``ring_clk``. The design behind these ports is described in the `chromis-smx specification <plan.html>`__, and
its timing budgets in its section `Clocks, resets and modes <plan.html#clocks-resets-and-modes>`__.

In this document an edge is a rising edge of the clock named, and a signal "sampled at edge E" is the value that a
register clocked by that edge takes.


Ports of smx_top
================

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz. Every rule of this document except those under `Scan`_ is specified at 1.0 GHz.
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``dsp_req_valid``
     - in
     - 8
     - ``clk``
     - a request is offered
   * - ``dsp_req_ready``
     - out
     - 8
     - ``clk``
     - the port can accept a request
   * - ``dsp_req_op``
     - in
     - 16
     - ``clk``
     - opcode, 2 bits per port
   * - ``dsp_req_addr``
     - in
     - 96
     - ``clk``
     - word address, 12 bits per port
   * - ``dsp_req_wdata``
     - in
     - 512
     - ``clk``
     - write data, 64 bits per port
   * - ``dsp_rsp_valid``
     - out
     - 8
     - ``clk``
     - a response is on the port
   * - ``dsp_rsp_data``
     - out
     - 512
     - ``clk``
     - response data, 64 bits per port
   * - ``dsp_stall``
     - out
     - 8
     - ``clk``
     - the port's oldest response is late
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - ring input, to the spine node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - ring output, from ``u_tile7``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 45, 45
     -
     - scan chains

Port p uses ``dsp_req_valid[p]``, ``dsp_req_ready[p]``, ``dsp_rsp_valid[p]`` and ``dsp_stall[p]``,
``dsp_req_op[2p+1:2p]``, ``dsp_req_addr[12p+11:12p]`` and the 64 bits ``[64p+63:64p]`` of ``dsp_req_wdata`` and
``dsp_rsp_data``. For example, port 5's address is ``dsp_req_addr[71:60]``. Port p is served by tile ``u_tile<p>``.
Every DSP and ring output changes only just after an edge of its own clock.


Requests and responses
======================

The address is a word address. Its bits [3:0] select the bank and bits [11:4] the row, so word 0x123 is row 0x12 of
bank 3. Words have no reset value, and a word that was never written reads as whatever the array holds.

.. list-table::
   :header-rows: 1
   :widths: 8 12 48 32

   * - op
     - name
     - effect
     - response
   * - 0
     - load
     - reads the word
     - the word
   * - 1
     - store
     - writes ``dsp_req_wdata`` to the word
     - none (posted)
   * - 2
     - LR
     - reads the word and sets the port's reservation on it
     - the word
   * - 3
     - SC
     - writes the word only if the port's reservation on it holds, and clears the port's reservation
     - 0 on success, 1 on failure (64 bits)

``dsp_req_wdata`` is ignored for loads and LR.

Handshake and stall
-------------------

A request is transferred at an edge at which ``dsp_req_valid`` and ``dsp_req_ready`` are both high, and
``dsp_req_op``, ``dsp_req_addr`` and ``dsp_req_wdata`` are sampled at that edge. ``dsp_req_ready`` is a registered
output that never depends on ``dsp_req_valid`` in the same cycle, so a DSP may keep or withdraw a request that has not
been transferred. Its register is loaded at every edge with 1 when both Q + v + a <= D - 1
and R + l + a <= D - 1 hold in the cycle that the edge ends, and with 0 otherwise. The terms are these.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - term
     - value
   * - D
     - ``QUEUE_DEPTH`` of the tile, 28
   * - Q
     - valid queue entries, plus one when an entry was freed in the cycle before, because the queue counts a free one
       cycle late
   * - v
     - 1 when the input register holds a request
   * - R
     - reorder buffer slots whose response has not yet been loaded into the response register
   * - l
     - 1 when the input register holds a load, LR or SC
   * - a
     - 1 when a request is transferred at this edge

A stream without bank conflicts holds about four queue entries and five reorder buffer slots, so ready stays high and
the port transfers one request every cycle.

Every load, LR and SC gets exactly one response, in the order of the requests. ``dsp_rsp_valid`` is high for one cycle
per response, with the word or the SC result on ``dsp_rsp_data``, and the DSP cannot hold it off. A store gets no
response. ``dsp_rsp_data`` is not defined while ``dsp_rsp_valid`` is low.

An uncontended load transferred at edge E0 has its response sampled at edge E7. A port that issues a load to a
different bank every cycle, with no other port on those banks, transferred at E0, E1, E2 and so on, gets a response at
every edge from E7 on.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - at the port
   * - E0
     - ``dsp_req_valid`` and ``dsp_req_ready`` high, load of word 0x123 sampled
   * - E1 to E6
     - the request passes the tile and the spine (specification, `Pipeline <plan.html#pipeline>`__)
   * - E7
     - ``dsp_rsp_valid`` high and the word sampled

``dsp_stall`` sampled at edge En is high when the port's oldest request that expects a response was transferred at an
edge Em with n - m >= 7 and its response is not sampled at En. The signal is registered, and it has no effect on the
port's handshake. For example, a load transferred at E0 that meets a conflict and returns at E9 has ``dsp_stall``
sampled high at E7 and E8 and low at E9. A stream of stores never raises it.


Where requests meet
===================

Within one port, only plain loads are reordered, and responses keep request order. Between ports, accesses to one bank
take effect in the order in which its arbiter grants them, and the ports cannot see that order directly. Wherever the
table says that the order is free, a checker must accept every order in which each port's own accesses keep the
port's rules. A store is written to its bank no earlier than four cycles after it was transferred.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Two or more ports ask for one bank in one cycle.
     - One is granted and the others are denied. The choice follows the arbitration rule of the specification
       (`Arbitration <plan.html#arbitration>`__), and a checker may treat it as free. A denied request is retried by
       its tile and costs the port only time. Outside lock periods, a request that is the only one waiting in its port's
       queue is granted within 20 cycles of the first cycle in which it asks for the bank, whatever the other ports do
       (two cycles for each of the nine requesters, plus two). Such a load returns within 27 cycles of its transfer.
   * - Two ports access one word.
     - The accesses take effect in grant order, which is free. A load or LR returns the word as left by the last
       store or successful SC granted before it.
   * - One port stores to a word and then loads it.
     - The load returns the stored data.
   * - One port loads a word and then stores to it.
     - The load returns the word as it was before the store.
   * - One port stores twice to one word.
     - The second store's data remains.
   * - One port loads word A and then stores to word B in another bank.
     - The store is written only after the load has read A, even when A's bank is busy.
   * - One port loads from several words.
     - The reads may take place in any order, and the responses return in request order.
   * - One port issues LR and then SC to one word, and no other write reaches the word in between.
     - The SC succeeds, writes the word and responds 0.
   * - Two ports hold reservations on one word.
     - Both reservations are valid together. The first SC granted succeeds, and its write clears the other port's
       reservation, so the other port's SC fails, writes nothing and responds 1. Which SC is first is free.
   * - A store meets a reservation.
     - A granted store or successful SC to the reserved word, from any port including the reserving one, clears every
       reservation on that word. A write to another word, a load, an LR of another port and a failing SC leave it.
   * - A port issues SC without a reservation on that word.
     - The SC fails, writes nothing and responds 1. An SC clears its port's reservation whether it succeeds or not,
       and a new LR moves the reservation to its own word.
   * - The BIST engine claims a bank that ports are using.
     - The engine is requester 8 of the bank's arbiter and waits for its grant like a port. Accesses granted before
       the claim complete normally. From the claim on, every port request to the bank is denied and waits, the claim
       clears every reservation in the bank, and the test overwrites every word (`Memory BIST`_).
   * - A port waits on a locked bank.
     - The engine gives the bank up no later than T cycles after its claim when a port is waiting (`Lock timeout`_), or
       at the end of its run, and the waiting ports that ask at least every second cycle are then granted within one
       round, as in the first row, while the engine stays away for 64 cycles. A request that is the only one waiting in
       its port's queue is therefore denied by one claim at most. It is granted within T + 20 cycles of the claim when
       it asks by the claim's cycle T - 1, and within T + 40 cycles of the first cycle in which it asks in every case.
   * - Two accesses reach one word in one cycle.
     - They cannot. A bank grants one requester per cycle, and accesses to one bank take effect one per cycle in
       grant order, so reservation checks and writes never meet on one word in one cycle.
   * - A ring write changes a register that the core is using.
     - The core acts on the new value no later than 16 ``ring_clk`` cycles after the addressed node took the frame's
       data beat. Requests in flight at the change may see either value. The core takes all registers of a node
       together, so writes to one node reach the core in frame order, and a BIST start acts only after every write of
       an earlier frame to the spine node. The two halves of a 16-bit field are written by separate frames, so the
       core may act on a mix of old and new halves between them.
   * - A ring read of a status register meets a change in the core.
     - The read returns the core's status as it was no more than 16 ``ring_clk`` cycles earlier.

``HINT_EN``, ``PRED_EN`` and ``AGE_LIMIT`` change only when requests are issued and granted, never a result or the
order rules above.


Memory BIST
===========

A tester runs the memory test over the ring. It writes the banks to test into ``BIST_BANKS``, the number of passes
less one into ``BIST_PASSES``, optionally a failure mask into ``BIST_INJECT``, and then writes 1 to
``BIST_CTRL.START``. Each selected bank is claimed through its lock and runs its own passes of March C-, 2,560 accesses
a pass at one per cycle from its own claim, so with idle ports all banks finish in about 2.6 us per pass. The tester
polls ``BIST_STATUS`` until ``DONE`` or ``ABORTED`` is set and then reads the masks.

Pass k writes and checks the background 0 and its complement when k is even, and 0xAAAA_AAAA_AAAA_AAAA and its
complement when k is odd. Every pass ends by reading its background, so after a complete run every word of a tested
bank holds 0 when the run had an odd number of passes and 0xAAAA_AAAA_AAAA_AAAA when it had an even number. A bank
whose run was ended by a core reset is left partly written. ``BIST_PASSES`` and ``BIST_BANKS`` are taken at the start,
and a later write acts at the next start.

* An accepted start sets ``RUNNING`` and clears ``DONE``, ``ABORTED``, ``BIST_DONE`` and ``BIST_FAIL``.
* A start while ``RUNNING`` is set is ignored.
* ``BIST_DONE`` bit b is set when bank b has finished all its passes, and ``BIST_FAIL`` bit b when a read of bank b
  differed from the expected word.
* ``DONE`` is set, and ``RUNNING`` cleared, when every selected bank has finished. A start with no bank selected sets
  ``DONE`` at once.
* ``BIST_INJECT`` bit b inverts the expected data of bank b in every pass, so a selected bank with its bit set reports
  a failure without a faulty array. It does not change what is written. The mask acts on every read as it stands, so
  it is written before the start and left alone while ``RUNNING`` is set.
* After every core reset, the first after power-up included, ``ABORTED`` reads 1, and ``BIST_DONE`` and ``BIST_FAIL``
  read 0, until the next start is accepted. A start that the core drops after a reset sets ``ABORTED`` and clears
  ``DONE`` (see `Resets`_).

For example, to test all banks with two passes and see bank 9 fail, the tester writes 0xFF to ``BIST_BANKS_LO`` and
``BIST_BANKS_HI``, 0x01 to ``BIST_PASSES``, 0x02 to ``BIST_INJECT_HI`` and 0x01 to ``BIST_CTRL``. When ``BIST_STATUS``
reads 0x02, ``BIST_DONE_LO`` and ``BIST_DONE_HI`` read 0xFF, ``BIST_FAIL_HI`` reads 0x02, ``BIST_FAIL_LO`` reads 0x00,
and every word reads 0xAAAA_AAAA_AAAA_AAAA.

Lock timeout
------------

The effective timeout is T = max(``LOCK_TIMEOUT``, 2,560) ``clk`` cycles, so a claim always completes at least one
pass. Cycle 0 of a claim is the cycle in which the engine wins the bank's arbiter. The engine is granted the bank in
every cycle of the claim and accesses it one cycle after each grant, so its first access is in cycle 1.

* If a port has asked for the bank by cycle T - 1 and has not been granted since, the engine's last grant is in
  cycle T - 1, the lock is off in cycle T, and a port can be granted in cycle T.
* If no port is waiting then, the engine keeps the bank until a port request to it is denied, and the lock is off in
  the following cycle.
* A run that ends first gives the bank up after its last grant. With four passes a run takes 10,240 grants, so a T of
  10,240 or more never takes a bank back.

T is taken from ``LOCK_TIMEOUT`` as it stands in each cycle. When the core takes a new value in cycle x of a claim, by a
ring write or by the default that a ring reset restores (within the 16 ``ring_clk`` cycles given in `Where requests
meet`_ and `Resets`_), the rules above hold with the new T, except that the engine's last grant with a port waiting is
in cycle T - 1 or in cycle x + 1, whichever is later. A claim that is already older than the new T therefore ends at
once.

After the engine gives a bank up, at a timeout or at the end of a run, with the lock off from cycle L, it does not ask
for the bank in cycles L to L + 63. From cycle L + 64 it asks in every cycle in which it has a claim to make, the rest
of a cut run or the first claim of a new start, as requester 8 of the arbiter, and it is granted within one round
whatever the ports do. After a take-back the new claim's cycle 0 is therefore no later than cycle L + 84. A start makes
the engine ask for each selected bank from the cycle after the core takes the start, or from cycle L + 64 of the bank's
last release if that is later, so its first claim of the bank is no more than 20 cycles after that. The new claim
restarts the pass that was cut from its first step, and T counts again from it. Passes already completed stay done, so
every bank's run finishes. A port request waiting in cycle L that asks at least every second cycle is granted by cycle
L + 20, before the engine asks again, so such a request is denied by one claim at most (`Where requests meet`_). The
accesses that a port has queued behind it to the same bank ask in turn as each older one is granted, and each is granted
within one round of its first ask, so the waiting request and the two queued behind it are granted before the engine
asks again.

For example, with ``BIST_PASSES`` at 1 and ``LOCK_TIMEOUT`` at 3,000, and port 2 asking for bank 4 throughout, the
engine claims bank 4 in cycle 0, completes the first pass in cycles 1 to 2,560, and is granted for the last time in
cycle 2,999, with its last access in cycle 3,000. Port 2 can be granted from cycle 3,000. The engine asks again from
cycle 3,064, is granted within one round, and runs the second pass whole in the 2,560 cycles after its new claim, while
port 2 waits for the 2,560 cycles of that claim.

Register ring
=============

The ring carries frames of three beats on consecutive ``ring_clk`` cycles with ``ring_in_valid`` high. Frames may
follow each other without gaps. A cycle with the valid low in the middle of a frame abandons it, no register is
written, and the next valid beat starts a new frame.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - beat
     - bits
     - content
   * - 0
     - [7]
     - 1 for a write, 0 for a read
   * -
     - [6:4]
     - 0
   * -
     - [3:0]
     - node
   * - 1
     - [7:0]
     - register address
   * - 2
     - [7:0]
     - data to write, or for a read any value, which the addressed node replaces with the register's value

The nodes are the spine (node 0) and ``u_tile0`` to ``u_tile7`` (nodes 1 to 8), in that order from ``ring_in`` to
``ring_out``. Every node registers each beat and forwards it one ring cycle later, and it decrements the node field of
beat 0 as it forwards. The node that receives a node field of 0 is addressed. On a write it stores the data beat, and
on a read it puts the register's value into the data beat. A frame therefore leaves ``ring_out`` nine ring cycles after
it entered, with its node field reduced by nine (modulo 16), and a frame with a node field of 9 or more addresses no
node. ``ring_out_data`` is 0 while ``ring_out_valid`` is low. Unimplemented registers (every address above 0x0D in
the spine node and above 0x00 in a tile node) read 0 and ignore writes, and so do the unused bits of a status
register. Writes to a status register are ignored.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - frame
     - beats at ``ring_in``
     - beats at ``ring_out``
   * - write 0x20 to ``LOCK_TIMEOUT_HI`` (timeout 0x2000)
     - 0x80, 0x02, 0x20
     - 0x87, 0x02, 0x20
   * - read ``BIST_STATUS``
     - 0x00, 0x08, 0x00
     - 0x07, 0x08, status
   * - write 0x80 to ``TILE_CTRL`` of ``u_tile2`` (predictor off)
     - 0x83, 0x00, 0x80
     - 0x8A, 0x00, 0x80

Spine node
----------

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 10 48

   * - address
     - register
     - access
     - reset
     - bits
   * - 0x00
     - ``ARB_CTRL``
     - read/write
     - 0x01
     - [0] ``HINT_EN``: busy hints to the tiles
   * - 0x01
     - ``LOCK_TIMEOUT_LO``
     - read/write
     - 0x00
     - lock timeout [7:0], in ``clk`` cycles
   * - 0x02
     - ``LOCK_TIMEOUT_HI``
     - read/write
     - 0x10
     - lock timeout [15:8]
   * - 0x03
     - ``BIST_BANKS_LO``
     - read/write
     - 0x00
     - bit b selects bank b, banks 7 to 0
   * - 0x04
     - ``BIST_BANKS_HI``
     - read/write
     - 0x00
     - banks 15 to 8
   * - 0x05
     - ``BIST_CTRL``
     - command
     - reads 0
     - [0] ``START``. A write of 0 does nothing, and starts written before the first has reached the core give one
       start.
   * - 0x06
     - ``BIST_INJECT_LO``
     - read/write
     - 0x00
     - bit b inverts the expected data of bank b, banks 7 to 0
   * - 0x07
     - ``BIST_INJECT_HI``
     - read/write
     - 0x00
     - banks 15 to 8
   * - 0x08
     - ``BIST_STATUS``
     - status
     - 0x00
     - [0] ``RUNNING``, [1] ``DONE``, [2] ``ABORTED``
   * - 0x09
     - ``BIST_FAIL_LO``
     - status
     - 0x00
     - bit b: bank b failed, banks 7 to 0
   * - 0x0A
     - ``BIST_FAIL_HI``
     - status
     - 0x00
     - banks 15 to 8
   * - 0x0B
     - ``BIST_DONE_LO``
     - status
     - 0x00
     - bit b: bank b finished, banks 7 to 0
   * - 0x0C
     - ``BIST_DONE_HI``
     - status
     - 0x00
     - banks 15 to 8
   * - 0x0D
     - ``BIST_PASSES``
     - read/write
     - 0x00
     - [1:0] number of March C- passes per bank, less one

The reset values of the status registers hold until the core's status first arrives after a ring reset (see
`Resets`_). Bits without a name in a read/write register are stored and read back but have no effect.

Tile node
---------

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 10 48

   * - address
     - register
     - access
     - reset
     - bits
   * - 0x00
     - ``TILE_CTRL``
     - read/write
     - 0x81
     - [0] ``PRED_EN``, [7:4] ``AGE_LIMIT`` (reset 8)

With ``PRED_EN`` cleared the predictor takes every bank as free. ``AGE_LIMIT`` is the allowance of the aging rule, the
number of cycles with a younger request of the port in flight after which a waiting entry is forced into the pick
(specification, `Aging and the predictor <plan.html#aging-and-the-predictor>`__). At 0 the pick always takes the
oldest entry that the ordering rules allow. A new value applies to entries written after the change.


Resets
======

Each clock domain has its own asynchronous, active-low reset. Inside each level it is synchronised to its own clock
with both assertion and release passing two flops, and it then drives synchronous resets. Every signal that a port
shows therefore changes only just after an edge of its own clock, and no port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - clears
     - keeps
   * - ``rst_n`` alone
     - every request, response and grant in flight, the queues, the reorder buffers, waiting bits, locks,
       reservations and the BIST engine. The core returns to the configuration's reset values and then asks for the
       ring's values, which it holds no later than 16 ``ring_clk`` cycles after ``rst_n`` rises.
     - the ring registers and ring traffic, and the SRAM contents, except that a store transferred before the reset
       may or may not be written and a bank under test is left partly written
   * - ``ring_rst_n`` alone
     - the ring registers, which return to their reset values, and every frame on the ring. The core receives the
       defaults no later than 16 ``ring_clk`` cycles after ``ring_rst_n`` rises, and the status registers read their
       reset values until the core's status has crossed again within the same time.
     - DSP traffic, which keeps running, and a BIST run in progress, which keeps its banks and passes and goes on
       with the default inject mask (0) and lock timeout
   * - both
     - everything above
     - the SRAM contents as for ``rst_n``

At the DSP port, counting the first edge that samples ``rst_n`` low as the first, ``dsp_req_ready`` falls just after
the second edge, and the synchronous resets act at the third, at which ready is already low. ``dsp_rsp_valid`` and
``dsp_stall`` fall just after the third edge, and all three stay low until the reset ends. A response sampled at one
of the first three edges is valid, and every request without a response by then gets none, including one transferred
at the first or second edge. After ``rst_n`` rises, counting the first edge that samples it high as the first, the
synchronised reset ends just after the second edge. The ready register resets to 0 and is first loaded at the third
edge, so ``dsp_req_ready`` rises just after the third edge and the first request is transferred at the fourth edge at
the earliest.

Counting the first ``ring_clk`` edge that samples ``ring_rst_n`` low as the first, the ring's synchronous resets act at
the third edge, and ``ring_out_valid`` is low from just after it. While the ring is in reset its nodes drop every beat
and ``ring_out_valid`` is low. Counting the first edge that samples ``ring_rst_n`` high as the first, the first beat is
taken at the third ``ring_clk`` edge, and earlier beats are dropped. A tester that does not control setup against the
rise starts its first frame at the fourth ``ring_clk`` edge after the rise. A frame that is running when the nodes leave
reset is dropped whole, together with every frame that follows it without a gap. A reset of one domain does not stop the
other domain's port.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - reset
     - minimum time low
     - set by
   * - ``rst_n``
     - 40 ns, and at least 8 ``clk`` cycles
     - the status crossing, and at power-up the ring's reset values crossing to the core
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (40 ns)
     - the status crossing

The derivations are in the specification, `Register ring and clock crossing
<plan.html#register-ring-and-clock-crossing>`__.

Resets on the ring-to-core crossing
-----------------------------------

The ring node carries its registers to the core by a four-phase handshake. The ring side raises its request with the
values, the core takes them and raises its acknowledge, and both return to idle in turn. Each side returns its own half
to idle under its own reset, so a reset of one side never makes an edge that the other side takes for a new transfer.
After a core reset the core drops every command until it has received the ring's values, and a BIST start is never
replayed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - reset during a transfer
     - outcome
   * - ``rst_n`` while the ring side's request is up and the core has not yet taken it
     - After the reset the core takes the values. A start among them is acknowledged, ignored and reported as
       ``ABORTED``.
   * - ``rst_n`` after the core took a start and raised its acknowledge, before the ring side saw it
     - The reset ends the test that the start began. The acknowledge returns to idle while the ring side's request
       stays up, so after the reset the core finds the same transfer again. It takes the values, and it acknowledges
       and ignores the start, which it reports as ``ABORTED``. The test does not run a second time.
   * - ``rst_n`` while the request and the acknowledge return to idle
     - The ring side sees the acknowledge fall and completes the transfer, and the core then asks for the ring's
       values.
   * - ``ring_rst_n`` at any point of a transfer
     - The ring side's request falls when its reset acts, and the core completes the handshake on its side. The word
       in flight is taken by the core exactly once or not at all, so a start in it runs once or not at all, and
       ``BIST_STATUS`` shows which. A start written to the ring but not yet sent is lost without a report. The core
       then takes the defaults as one word.

A start whose frame reaches the spine node while ``rst_n`` is low, or just after it rises, can travel in a word that
the core takes before the ring's values, and it is then dropped in the same way and reported as ``ABORTED``. A start
that travels with the ring's values runs. A tester should therefore wait 16 ``ring_clk`` cycles after ``rst_n`` rises
before starting a test.


Tile pins to the spine
======================

A tile is tested where it stands, but its pins to the spine are listed here with their timing, since the tile is
hardened on its own. Its DSP, ring and scan pins are those of ``smx_top`` for one port (``scan_in[3:0]`` and
``scan_out[3:0]`` for the ``clk`` chains and bit 4 for the ``ring_clk`` chain, placed on the top's ports as given in
`Scan`_). The budgets of these pins are derived in the specification's
section `Tile pin budgets <plan.html#tile-pin-budgets>`__.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - pin
     - dir
     - width
     - function, for a request X in the issue register R in cycle c
   * - ``xbar_req_valid``
     - out
     - 1
     - R holds a request, in cycle c
   * - ``xbar_req_op``, ``xbar_req_addr``, ``xbar_req_wdata``
     - out
     - 2, 12, 64
     - X's opcode, word address and write data, in cycle c
   * - ``xbar_req_dep``
     - out
     - 1
     - X must not pass the request issued just before it, in cycle c
   * - ``xbar_grant``
     - in
     - 1
     - X was granted, in cycle c+1. It is 0 after an idle cycle, a denial or a kill, and it arrives late in the cycle.
   * - ``xbar_busy``
     - in
     - 16
     - bit b: in cycle c, the BIST engine was granted bank b, or two or more requesters were present at it, a killed
       request not counting. Seen in cycle c+1, and 0 when ``HINT_EN`` is cleared.
   * - ``xbar_rsp_valid``
     - in
     - 1
     - X was granted and is a load, LR or SC, in cycle c+2
   * - ``xbar_rsp_data``
     - in
     - 64
     - the read data of X's bank through the return select, in cycle c+2, and 0 in every cycle in which
       ``xbar_rsp_valid`` is low. For an SC it is the word before the SC and is not used.
   * - ``xbar_rsp_sc_fail``
     - in
     - 1
     - X was an SC that failed, in cycle c+2, and 0 for every other request

The spine kills X, which then counts as denied, when ``xbar_req_dep`` is 1 and the port's request in cycle c-1 was not
granted. The tile takes the returned word into its return register at the end of cycle c+2, and the response reaches
the DSP port in cycle c+4, or in the cycle after the port's previous response if that is later.

The tile and the spine synchronise ``rst_n`` separately, so they can enter and leave reset one cycle apart. No request
reaches the spine in that cycle, because a request needs three cycles from the DSP edge to R, and a grant or response
that reaches a tile in reset is ignored.


Scan
====

Each level has four chains on ``clk`` and one on ``ring_clk``, and both clocks run at 100 MHz in ``shift``. Tile t
uses bits ``[5t+3:5t]`` of ``scan_in`` and ``scan_out`` for its ``clk`` chains and bit 5t+4 for its ``ring_clk``
chain, and the spine uses bits [43:40] and 44. A tester shifts by these rules.

* ``scan_en`` rises at least one shift cycle before the tester first strobes a ``scan_out``. Each ``scan_out`` is the
  AND of ``scan_en`` and its chain's last flop, and the path from ``scan_en`` through that gate is timed for one shift
  cycle.
* While ``scan_en`` is high, every chain moves one bit toward ``scan_out`` at each edge of its clock.
* Each ``scan_out`` is low while ``scan_en`` is low.
* While ``scan_en`` is high the SRAM enables are held off, so shifting leaves the array contents unchanged. The
  functional outputs are not defined during a shift, and a core and a ring reset follow a shift before functional use.

The ASAP7 scan flop (SDFH) has only an inverted output, so every flop passes on the complement of what it holds.
Counting the flops of a chain from ``scan_in``, flop k holds the bit shifted in inverted k - 1 times, and a chain with
an odd number of flops delivers its input inverted at ``scan_out``. The lengths are set when the chains are stitched
after placement, and the stitch writes them into the chain list beside each level's placed database
(``5_scan_chains.txt``), so a tester takes the polarity of each chain from the list of the netlist under test, or from a
flush pattern. The eight tiles are one netlist, so a tile chain has the same polarity in all eight tiles.
