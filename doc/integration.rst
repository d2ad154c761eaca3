=========================
chromis-smx integration
=========================

chromis-smx is placed on the chip as one hard block, ``smx_top``, of 540.432 x 261.900 um in ASAP7. It holds eight
port tiles (``u_tile0`` to ``u_tile7``, one for each DSP port), the bank spine between the two rows of tiles and 16
SRAMs of 256 x 64 bits (``fakeram_256x64``). Every signal pin lies on the block's edge, the supply comes in through
bumps on M9 over the whole outline, and a keep-out of 25 x 25 um in the middle of the spine is left for the thermal
sensor and process monitor. The behaviour of the ports is specified in `Ports and registers <interface.html>`__ and
the design in the `chromis-smx specification <plan.html>`__.

The block is not signed off. The views come from the last finished databases, the tile after ``make tile-eco3``
(``build/tile-s14``) and the top after ``make top-eco6`` (``build/top-s11``), recorded at commit 29b39f4. Both are of
the RTL before the mend of the spine's BIST claim and lock timeout, so the netlist and GDS built from them still hold
the three faults that the mend removes: a BIST run never finishes while two ports keep asking for a bank under test, a
claim already older than a lowered lock timeout is not taken back, and after a take-back the engine claims the bank
again ahead of the same port's next access (runs/bist_lock.rst). No layout of the current RTL is finished. The top
meets setup and hold in every mode and corner at sign-off on the tile's views, and its LVS, parasitics, power, IR and
clocks pass; flat timing across both levels meets hold everywhere and setup at every tile pin. The tile misses setup
by 57.2 ps at SS between its own registers, hold against its budget for the crossbar's response data by 41.8 ps at FF
(met in the flat timing), its slew limit on 47 pins, its clock-pin slew on 3 pins and its IR share (0.501% against
0.4%), and its route leaves three shorts beside the band's strap vias (``signoff run`` on each level,
runs/tile_closure.rst, runs/top_closure.rst). The views handed off today serve floorplanning, pin and bump planning
and timing at the block's boundary; the tile's inside is not closed.


Outline and pins
================

The origin is the block's lower-left corner. The north row of tiles (``u_tile0`` to ``u_tile3``, west to east) is
placed R0 and the south row (``u_tile4`` to ``u_tile7``) MX, so every tile's DSP edge faces the block's edge and its
crossbar edge the spine. Each DSP pin sits on M7 straight above or below the tile pin it feeds, so a port's pins
spread over its tile's width. The clocks, resets, ring and the spine's scan pins sit together at the middle of the
west edge, by the spine's ring node. Positions below are pin centres in the final DEF of the routed top
(``make top-gds``).

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 50

   * - pins
     - edge
     - layer
     - position (um)
   * - ``dsp_*`` of port 0, 1, 2, 3 (146 pins each)
     - north
     - M7
     - x = 7.056 to 129.040, 141.904 to 263.760, 276.624 to 398.544, 411.408 to 533.328
   * - ``dsp_*`` of port 4, 5, 6, 7 (146 pins each)
     - south
     - M7
     - x = 7.120 to 128.976, 141.840 to 263.824, 276.688 to 398.608, 411.472 to 533.392
   * - ``ring_out_valid``, ``ring_out_data``
     - west
     - M4
     - y = 121.596 to 125.436
   * - ``scan_in[44:40]``, ``scan_out[44:40]`` (spine)
     - west
     - M4
     - y = 125.916 to 130.236
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - west
     - M4
     - y = 130.716, 131.196, 131.676, 132.156
   * - ``ring_in_valid``, ``ring_in_data``, ``scan_en``
     - west
     - M4
     - y = 132.636 to 136.956
   * - ``scan_in``, ``scan_out`` bits 0 to 4 (``u_tile0``)
     - west
     - M4
     - y = 202.956 to 249.564, level with the tile's own scan pins
   * - bits 20 to 24 (``u_tile4``)
     - west
     - M4
     - y = 12.876 to 59.484
   * - bits 5 to 9, 10 to 14, 15 to 19 (``u_tile1`` to ``u_tile3``)
     - north
     - M5
     - x = 133.260 to 137.580, 268.044 to 272.364, 402.828 to 407.148, over the channel west of each tile
   * - bits 25 to 29, 30 to 34, 35 to 39 (``u_tile5`` to ``u_tile7``)
     - south
     - M5
     - the same x as the north row

That makes 1,281 signal pins, 1,168 of them DSP pins. Port p takes ``dsp_req_valid[p]``, ``dsp_req_ready[p]``,
``dsp_rsp_valid[p]``, ``dsp_stall[p]``, ``dsp_req_op[2p+1:2p]``, ``dsp_req_addr[12p+11:12p]`` and bits
``[64p+63:64p]`` of ``dsp_req_wdata`` and ``dsp_rsp_data``. The pins in the middle of the west edge are on a
0.48 um pitch. The
constraints assume that a BUFx4 (``BUFx4_ASAP7_75t_R``) drives every input, clocks included, and that every output
drives 5 fF, a DSP or ring input about 25 um beyond the edge. A chip that places the DSPs farther away must hold the
port budgets below with its own buffers.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 12 38

   * - clock
     - port
     - ``func``
     - ``shift``
     - ``bist``
     - relation
   * - core
     - ``clk``
     - 1.0 ns
     - 10 ns
     - 1.0 ns
     - asynchronous to ``ring_clk``
   * - ring
     - ``ring_clk``
     - 10 ns
     - 10 ns
     - 10 ns
     - asynchronous to ``clk``

The two clocks need no phase relation, and they may come from unrelated sources. Every register path
between them ends at a two-flop synchroniser, or at a register that a synchronised request loads while the word it
takes is held stable, and these paths are bounded to 1 ns with no hold check. Both clocks carry 30 ps of setup and
10 ps of hold uncertainty, and the block is timed with 5% on-chip variation (10% on the SRAMs), setup at SS and hold at
SS and FF. Each level builds its own trees from its clock pins, so the chip only delivers the clocks to the two west
pins. The insertion delay from ``clk`` to the block's registers has not been recorded in a run. The port budgets
count from the clock's arrival at a register near the mean of its tree, which each written SDC names with
``-reference_pin``.


Resets
======

Both resets are asynchronous and active low, and each may be asserted and released at any time. Inside each level
each one is synchronised to its own clock by two flops, for assertion and release alike, and then drives synchronous
resets, so every output changes only just after an edge of its own clock. The reset pins are bounded to 1 ns to the
first synchroniser stages and have no hold check.

.. list-table::
   :header-rows: 1
   :widths: 14 12 26 48

   * - reset
     - domain
     - minimum time low
     - after release
   * - ``rst_n``
     - ``clk``
     - 40 ns, and at least 8 ``clk`` cycles
     - ``dsp_req_ready`` rises just after the third ``clk`` edge that samples ``rst_n`` high, so the first request
       is taken at the fourth. The core holds the ring's register values no later than 16 ``ring_clk`` cycles
       after the rise.
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` cycles (40 ns)
     - The first ring beat is taken at the third ``ring_clk`` edge that samples ``ring_rst_n`` high. A tester that
       does not control setup against the rise starts its first frame at the fourth edge.

``rst_n`` clears the queues, reorder buffers, grants, locks, reservations and the BIST engine, and keeps the ring
registers and the SRAM contents, apart from a store in flight and a bank under test. ``ring_rst_n`` clears the ring
registers and every frame on the ring, and DSP traffic keeps running through it. At power-up both are asserted
together and both minimums apply. The minimum lengths come from the ring-to-core crossings and are derived in the
specification, `Register ring and clock crossing <plan.html#register-ring-and-clock-crossing>`__. What each reset does
in mid-transfer is given in `Ports and registers, Resets <interface.html#resets>`__.


Modes and constraints
=====================

The block has three modes. ``func`` is normal operation, ``shift`` is scan shift at the tester's 100 MHz, and
``bist`` is the tester's at-speed memory test with the DSP ports idle.

.. list-table::
   :header-rows: 1
   :widths: 10 14 24 52

   * - mode
     - ``scan_en``
     - held by case analysis
     - port budgets
   * - ``func``
     - 0
     - ``scan_en`` = 0
     - ``dsp_*`` 400 ps in and out, ring 4.5 ns, scan pins half their chain's clock period, ``scan_en`` 5 ns
   * - ``shift``
     - 0 or 1
     - nothing
     - ``scan_in``, ``scan_out``, ``scan_en`` 5 ns, ``dsp_*`` 400 ps, ring 4.5 ns
   * - ``bist``
     - 0
     - ``scan_en`` = 0, ``dsp_req_valid`` = 0
     - as in ``func``

Every budget is a maximum input or output delay against the pin's own clock, and every minimum is 0 ps. Outside
``shift`` a scan pin of a ``clk`` chain therefore has 500 ps and one of a ``ring_clk`` chain 5 ns. In ``shift`` the
functional paths are timed at the 10 ns clock as well.

The block's SDC (``constraints/smx_top.sdc``) selects its mode from ``SIGNOFF_MODE`` and measures the clock trees
with procedures of the sign-off tool, so it cannot be read outside this project's tools. ``make handoff`` therefore writes
one plain SDC for each mode, ``smx_top_func.sdc``, ``smx_top_shift.sdc`` and ``smx_top_bist.sdc``, from the routed
top's database and parasitics, and the same three for the tile. These are the files to use.


Scan
====

The block has 45 chains, four on ``clk`` and one on ``ring_clk`` in each tile and in the spine. Full scan covers
every flop except the synchroniser and reset-synchroniser stages. The lengths below are those that the scan stitch
wrote for the placed databases that were routed (``5_scan_chains.txt`` of each level, ``make tile-place`` and
``make top-place``). The eight tiles are one netlist, so their chains are the same in every tile. The re-stitch of
the tile's chains on its clock tree, which is on trial, keeps these lengths (runs/tile_scan_restitch.rst).

.. list-table::
   :header-rows: 1
   :widths: 26 22 12 12 28

   * - ``scan_in``, ``scan_out`` bit
     - chain of
     - clock
     - flops
     - at ``scan_out``
   * - 5t, 5t + 1, 5t + 2, 5t + 3
     - ``u_tile<t>``, t = 0 to 7
     - ``clk``
     - 1,487 each
     - inverted
   * - 5t + 4
     - ``u_tile<t>``
     - ``ring_clk``
     - 39
     - inverted
   * - 40
     - spine
     - ``clk``
     - 443
     - inverted
   * - 41, 42, 43
     - spine
     - ``clk``
     - 442 each
     - as shifted in
   * - 44
     - spine
     - ``ring_clk``
     - 193
     - inverted

The ASAP7 scan flop has only an inverted output, so a chain with an odd number of flops delivers its input
inverted. A full load takes 1,487 shift cycles, 14.87 us at 100 MHz. The chain lists give the flops in shift order,
and a tester can also take each chain's polarity from a flush pattern.

Both clocks run at 100 MHz in ``shift``. The tester drives ``scan_in`` and samples ``scan_out`` against the chain's
own clock within 5 ns, half the shift period. ``scan_en`` has 5 ns against both clocks and must rise at least one
shift cycle before the tester first strobes a ``scan_out``. Each ``scan_out`` is the AND of ``scan_en`` and its
chain's last flop, so it is low whenever ``scan_en`` is low. While ``scan_en`` is high the SRAM enables are held
off, so a shift leaves the arrays unchanged. The functional outputs are not defined during a shift, and a core reset
and a ring reset must follow it before functional use. There is no at-speed capture. The routed top's netlist
shifts through all 45 chains in simulation (``make sim`` on the final netlists, ``build/gatesim-s11``,
runs/top_closure.rst), and hold in ``shift`` is met at sign-off on the final top.


Memory BIST over the ring
=========================

The SRAMs are tested by the block's own March C- engine, which the tester controls over the register ring. A ring
frame is three beats on consecutive ``ring_clk`` cycles with ``ring_in_valid`` high: beat 0 carries the write bit
(bit 7) and the node (bits 3:0, the spine is node 0), beat 1 the register address and beat 2 the data. A frame leaves
``ring_out`` nine ring cycles after it entered, with its node field reduced by nine, and a read returns the register's
value in its data beat there. The tester runs the test in ``bist`` mode, at 1 GHz on ``clk`` with the DSP ports idle,
as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - step
     - action
     - beats at ``ring_in``
   * - 1
     - select the banks, here all 16 (``BIST_BANKS_LO``, ``BIST_BANKS_HI``)
     - 0x80, 0x03, 0xFF and 0x80, 0x04, 0xFF
   * - 2
     - set the passes less one, here two passes (``BIST_PASSES``)
     - 0x80, 0x0D, 0x01
   * - 3
     - start (``BIST_CTRL.START``)
     - 0x80, 0x05, 0x01
   * - 4
     - read ``BIST_STATUS`` until ``DONE`` (bit 1) or ``ABORTED`` (bit 2) is set
     - 0x00, 0x08, 0x00
   * - 5
     - read the failing banks (``BIST_FAIL_LO``, ``BIST_FAIL_HI``) and the finished banks (``BIST_DONE_LO``,
       ``BIST_DONE_HI``), bit b for bank b
     - 0x00, 0x09, 0x00 to 0x00, 0x0C, 0x00

Each selected bank runs its passes at one access per cycle, 2,560 accesses a pass, so with idle ports all banks
finish in about 2.6 us a pass. The test overwrites every word of a tested bank, and after a complete run each word
holds 0 after an odd number of passes and 0xAAAA_AAAA_AAAA_AAAA after an even number. ``BIST_INJECT_LO`` and
``BIST_INJECT_HI`` (0x06, 0x07) invert the expected data of chosen banks, so a tester can see a failure reported
without a faulty array. After ``rst_n`` rises the tester waits 16 ``ring_clk`` cycles before a start, since a start
that reaches the core ahead of the ring's values is dropped and reported as ``ABORTED``. The register map and the
lock timeout, which bounds a port's wait on a bank under test when DSP traffic runs beside the test, are in `Ports and
registers, Memory BIST <interface.html#memory-bist>`__. BIST passes on all 16 banks on the final netlists
(``make sim-bist``, ``build/gatesim-s11``, runs/top_closure.rst).


Bumps and the keep-out
======================

The bumps are on a 50 um pitch, centred on the block, with 16 um pads on M9. The bump map written by the floorplan
(``make top-floorplan``) has ten columns at x = 45.216 + 50i um (i = 0 to 9) and five rows at y = 30.950 + 50j um
(j = 0 to 4). The bump in column i and row j is VDD where i + j is even and VSS otherwise. That gives 25 bumps of
each rail, of which 24 VDD and all 25 VSS feed the block, each landing on its rail's M9 straps at three points.

The VDD bump in column 4, row 2, at (245.216, 130.950) um, is the sensor bump. It feeds the thermal sensor and process
monitor and not the block, whose VDD straps and vias under its 16 um pad are cut (15 shapes in the grid stage,
``make top-pdn``). The keep-out around it, as the floorplan placed it, covers x = 232.686 to 257.742 um and
y = 118.260 to 143.640 um, 25 x 25 um widened to whole sites and rows. It holds no cell of the block and no shape on
M1 to M7, and it lies in the spine core between ``u_tile1`` and ``u_tile5``. The chip's sensor goes there, fed from
the sensor bump. Around the keep-out the block draws VDD from the neighbouring bumps. The sign-off's worst static
drop of the top is 1.648% on VDD (at ``u_bank6``) and 1.529% on VSS at the workload's power of 183.6 mW at TT with
the tiles counted, at 1 x, against the top's share of 2% (fifth ECO pass on tile-s13a, ``build/signoff-s9c``,
runs/top_closure.rst).

Static IR drop per tile placement
---------------------------------

``make ir-per-placement`` on the final top (``build/top-s11``, the fifth ECO pass with its slew swaps and tile-s14's
layout) and the final tile (``build/tile-s14``), at TT and 1.25 x peak-load power (``build/sta-s11``): every instance
at its power in sign-off's workload run of its level (the tile 9.403 mW from tile-s14's run, the spine's cells
28.64 mW from the fifth pass's run, ``build/signoff-s9c``, whose netlist top-s11 keeps but for seven threshold
swaps), and each SRAM at its Liberty power plus 2 mW (80.40 mW for the 16), 184.27 mW in all. The sources are the
49 feeding bumps of the bump map. The top's drop is read at each tile's supply pins, the tile's own drop is its
worst cell's on its own grid fed at its pins, and the two are added:

.. code-block:: text

   tile     orient position          top_VDD tile_VDD      VDD  top_VSS tile_VSS      VSS
   u_tile0  R0     corner              1.00%    0.61%    1.61%    1.01%    0.63%    1.63%
   u_tile1  R0     beside keep-out     0.79%    0.61%    1.40%    0.74%    0.63%    1.37%
   u_tile2  R0                         0.83%    0.61%    1.44%    0.78%    0.63%    1.41%
   u_tile3  R0     corner              1.11%    0.61%    1.72%    0.82%    0.63%    1.45%
   u_tile4  MX     corner              1.11%    0.61%    1.72%    1.21%    0.63%    1.84%
   u_tile5  MX     beside keep-out     0.85%    0.61%    1.46%    0.85%    0.63%    1.47%
   u_tile6  MX                         0.90%    0.61%    1.51%    0.93%    0.63%    1.56%
   u_tile7  MX     corner              1.25%    0.61%    1.86%    0.97%    0.63%    1.60%

   spine's own worst: VDD 1.78% (u_bank6.u_ram), VSS 1.67% (place19368), against 2.5%

Every placement is within the specification's 3% on both rails. The tile's own drop (0.61% and 0.63% at 1.25 x
peak) is over its share of 0.5%, and sign-off fails the tile's IR check at 1 x (0.488% on VDD and 0.501% on VSS
against 0.4%, ``build/signoff-tile-s14b``, runs/tile_closure.rst); that miss is open. On the thinned grid's tile-s9
the tile's own drop was 0.86% on VDD and each placement up to 2.07%.
The picture ``runs/smx_top_ir.png`` (``make ir-picture``) shows the top's drop with the bumps and the sensor bump.


Views
=====

``make handoff`` collects the views of both levels from the final databases into ``build/handoff`` (or
``HANDOFF_BUILD``), checks them, and writes ``manifest.txt`` with each file's view, corner, size and SHA-256, its
origin and what was not checked. It never starts a flow stage.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - view
     - files
     - corners
   * - layout
     - ``smx_top.gds`` with the tile's layout merged, ``smx_tile.gds``
     - none
   * - netlist
     - ``smx_top.v``, ``smx_tile.v``
     - none
   * - parasitics
     - ``smx_top.spef``, ``smx_tile.spef``
     - one extraction for SS, TT and FF
   * - tile model
     - ``smx_tile_SS.lib``, ``smx_tile_TT.lib``, ``smx_tile_FF.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
   * - tile abstract
     - ``smx_tile.lef``
     - none
   * - constraints
     - ``smx_top_<mode>.sdc``, ``smx_tile_<mode>.sdc`` for ``func``, ``shift`` and ``bist``
     - any

The kit has one set of extraction rules, so each level has one extraction, and the corner names
(``smx_top_SS.spef`` and so on) are links to it. No Liberty model of ``smx_top`` is written, so the chip times the
block from its netlist with the tile models, the SRAM's model, the SPEF and the mode's SDC. Each tile model is
written in a session of its own, because with several corners loaded the fast model would get the slow
clock-to-output delays.

Two checks run before the manifest is written. The tile's models are timed against the routed tile's own timing at
a sample of its DSP and crossbar pins, at every corner. The top's GDS is read back with KLayout, and its 8
``smx_tile`` and 16 ``fakeram_256x64`` references must stand at their DEF placements, with the tile's layout merged.


What rests on an estimate
=========================

The SRAM is the kit's ``fakeram_256x64``. Its Liberty view is typical only (0.7 V, 25 C) and serves every corner,
derated by 10% each way instead of 5%, so every path through an SRAM, the tightest of the design among them, is an
estimate at SS and FF. The kit has no layout of it, so its cell in the GDS is empty, and the sign-off's power counts
each SRAM at its Liberty power plus 2 mW, about 5.05 mW (runs/top_route.rst). The chip's memory macros replace all
three.

The top was placed, routed and timed on the tile's abstract and Liberty models, not on its layout and netlist. The
abstract blocks every layer that the tile uses except M6, which the top needs for its horizontal tracks between the
tile's supply stripes. A model gives one setup and one hold figure for each input edge and one clock-to-output
table for each output edge, taken from the slowest path to that pin, so hold at the top against a tile output is
judged on the slow path. The models with which the routed top was timed count the tile SDC's 10 fF output load
twice in every clock-to-output delay, which makes the top's setup figures on tile outputs pessimistic and its hold
figures there optimistic. The hand-off writes its own models without that load, and the flat timing of both levels
(``make flat-timing``) is the cross-check of the boundary.
