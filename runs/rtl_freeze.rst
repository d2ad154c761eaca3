==========
RTL freeze
==========

The RTL is frozen at the commit that adds this record. Its last change was the registered aging allowance at
``QUEUE_DEPTH`` 28 (see the queue-depth record). From here on an RTL change needs a reason from a report, a review
finding or a failing test, and it gets a record in runs/ of its own.

Outlines
========

The tile outline comes from the placed, scan-inserted tile at ``QUEUE_DEPTH`` 28 (``make tile-ci``), which is at the
specification's 58% utilisation. The die follows from four tiles in a row, the spine and the bands that the top's
global routes asked for (see the top congestion record).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - outline
     - size
     - source
   * - tile die
     - 124.848 x 63.720 um
     - ``make tile-ci``, tile placement at 58.1%
   * - tile core
     - 122.688 x 61.560 um
     - the same run
   * - top die
     - 540.432 x 261.900 um (0.1415 mm\ :sup:`2`)
     - ``make top-floorplan``, 10 um tile channels, 110 um spine core

Why no RTL change was made
==========================

The first full pass left two paths over budget that might have called for RTL work: the tile's setup into the issue
register, and the SRAM read data into a tile's return register. We read both paths stage by stage. Neither is set by
the depth of its logic.

The tile met setup after its clock tree with the flow's 10 ps margin, before routing detoured anything. The loss came
at global route, where 5,712 hold buffers on the scan links had filled the queue's centre.

.. code-block:: text

   [INFO FLW-0060] 7_cts at SS: setup WNS 3.0 TNS 0.0, hold WNS 16.9 TNS 0.0 ps
   [INFO RSZ-0032] Inserted 5712 hold buffers.
   [INFO FLW-0060] 8_groute at SS: setup WNS -176.8 TNS -21173.1, hold WNS -1.0 TNS -1.7 ps
   [INFO FLW-0060] final at SS: setup WNS -255.9 TNS -42901.3, hold WNS 5.7 TNS 0.0 ps

The flat estimate of -274.5 ps on the read data came from a top clock tree that clocked bank 15 at 1,127 ps and the
capturing register in ``u_tile3`` at 828 ps, so 300 ps of the miss was clock skew. The SRAM read delay (240 ps), the
16:1 select (80 ps) and the wire into the tile fit the cycle with the banks clocked with the registers. The current
tree hangs the banks on the register tree within 26 ps of their target.

.. code-block:: text

   [INFO FLW-0131] banks u_bank12.u_ram u_bank13.u_ram u_bank14.u_ram u_bank15.u_ram from delaynet_62_clk at 642.9 ps, target 625.6 ps

Registering the return select in the spine would still fit the specification's 8-cycle load latency (7 now), and it
stays the fallback if flat timing on the routed top shows the read path over budget with the banks on time. It would
change both levels, so it needs that report first.

After its clock tree the top misses -59.8 ps on ``dsp_req_valid[4]`` into ``u_tile4``. The flow counts the port
budget from the mean clock arrival of the spine's own registers (716 ps). The tree reached the clock pin of
``u_tile4`` at 320 ps, and the tile's timing view puts its registers 241 to 306 ps behind that pin, so they are clocked
between 561 and 626 ps. Sign-off takes the mean over every register of the flat layout, most of which are in the
tiles, so it counts the budget from an earlier edge. That path is for flat timing to settle, not for the RTL.

What was not checked
====================

Flat timing has been run only on the clock-tree netlists with placement wires. The RTL was not changed to test the
fallback above.
