==================================
Top floorplan and clock trees again
==================================

The first routed top left 2,740 router violations in the crossbar core, bank clocks up to 100 ps late, clock-pin
slew of 188 ps on the ring registers and hold repaired only on placement parasitics. This pass changed the spine
floorplan, the bank clock taps, the tree's leaf size and the repair, on the tile views of the first pass (the tile's
closure runs beside it). Every run is ``build/top-s4`` on 8 threads.

Spine floorplan
===============

In the first route the cells of the spine sat in the middle 100 um of the die, and the router failed there:

.. code-block:: text

   spine cells per 20 um column (x, um):  220-240  240-260  260-280  280-300  300-320
   share of the column's area:              0.28     0.38     0.51     0.38     0.24
   router violations (10 um bins), x 240 to 280, y 80 to 110:  about 2,000 of 2,740
   by layer:  M2 1,076   M3 720   M4 488   M1 165   V3 105   M5 88

The ends of the spine beyond the bank groups (about 90 um on each side) held no cells at all, and the global route at a
reserve of 0.25 had shown no overflow where the router failed. Three changes went in together:

- the spine core grew from 110 to 170 um, so the groups moved 30 um outward into the empty ends;
- the placement density fell from 0.6 to 0.45, so the core's cells spread over it;
- the global route keeps 0.40 of M2 and 0.35 of M3 and M4 in reserve (0.25 above), the layers where the router failed,
  so that the route fails the stage where the detailed route would.

Bank clocks
===========

The first pass hung each facing bank pair on the clock net whose driver's arrival plus the pair's own delay came
nearest a fixed target. The pair's delay was measured once, on a leaf, and the root nets then looked early, so every
pair ended on a root net with a long wire and came 5 to 103 ps late. Now the pair's buffer is put on each candidate
net in turn and the arrival measured. The target splits the setup slack between the payload paths into the pair and
its read data into the tiles, measured at placement, within 150 ps before and 100 ps after the registers' mean. Where
every candidate is early, BUFx12 stages ahead of the pair's buffer make up the rest.

The first version of this took the candidates by their drivers' position. It hung two pairs on the trunk from the
clock pin, whose added wire slowed the whole tree: the tiles' clock pins came about 180 ps later at FF, and the hold
repair after the tree inserted 18,859 buffers and still missed by 135 ps at every tile's DSP inputs. The candidates
now must lie with every pin within 60 um of the pair.

Ring clock slew
===============

The 28 ring registers with clock-pin slew of up to 188 ps at TT hung on leaves of up to 50 um, which the router ran
on M2 and M3 around the SRAM halos. Register leaves are now limited to 30 um
(``-sink_clustering_max_diameter 30``), while the tiles keep the builder's own clusters.

Repair
======

Setup repair after the tree may swap to SLVT (the spine had 10.6% against the 28% allowed). After routing, a new
stage (``make top-eco``, the same script as the tile's) repairs slew, capacitance and hold on the extracted routing,
swaps cells on failing setup paths to SLVT, and routes the touched nets again.

Clock tree and global route
===========================

With the pairs' candidates held to short nets, the tiles' clock pins stayed where the tree put them (400.9 to 437.4 ps
at SS against 396.7 to 436.5 before the banks joined), and hold repair after the tree needed 3,091 buffers (4,556 in
the first pass) to reach +15.0 ps. Setup repair after the tree ended at -81.3 ps on eight endpoints, all of them a DSP
input into a tile (``dsp_req_valid[3]`` into ``u_tile3``, first pass -140.2 ps). That path is the port budget's 400 ps,
one buffer and the tile model's 211 ps of setup, against a tile clock pin that the tree reaches 421 ps before the
register that the budget counts from.

.. code-block:: text

   FLW-0131 banks u_bank0 u_bank1: slack in -360.7 ps, out 403.1 ps at 262.7 ps, target 644.6 ps
            (registers 747.7 ps), from delaynet_42_clk at 637.3 ps (5 candidates, 14 delay stages)
   FLW-0131 banks u_bank6 u_bank7: slack in -175.2 ps, out 263.1 ps at 427.5 ps, target 646.6 ps
            (registers 747.7 ps), from delaynet_20_clk at 640.4 ps (6 candidates, 2 delay stages)

Every pair was clocked 60 to 125 ps before the registers' mean, towards its read side, and most needed 8 to 15 delay
stages: no net of the tree lies near the outer pairs now that the groups sit 30 um further out.

The global route after repair left four overflowed edges, all at the keep-out's south-east corner (257.1, 117.4 to
119.1 um), two of them on edges of zero capacity inside the blockage, so the stage stopped (FLW-0140). Setup at
global route was -264.6 ps on 487 endpoints:

.. code-block:: text

   paths                          failing   worst (ps)
   all                                487     -264.6
   into the banks                     194     -264.6   u_bist.gen_bank[0].step[9] to u_bank0 wd_in[2]
   SRAM read data into the tiles      112     -122.2
   tiles into the arbiters            160      -90.8

The worst paths end at the outer pairs (banks 0 and 1), whose inputs now lie 30 um further from the core, behind
wires of 160 to 280 ps at global route. The wider core gave the router room at the price of those paths, and the
split of slack at the banks' clocks cannot cover both sides where both miss.

The detailed route was started on this global route by hand (``make -o top-groute top-route``), with the four edges at
the keep-out's corner left to the router.

The VDD-to-VSS short
====================

Sign-off's LVS of the first routed top listed one short group as ``VDD to VSS to _00470_ to _03353_``. The router's
own report of that route gives its pieces, for example:

.. code-block:: text

   violation type: Short
     srcs: net:_00470_ net:VDD
     bbox = (287.1800, 132.5760) - (287.2840, 132.5820) on Layer M4

A signal wire touching VDD, another touching VSS, and signal-to-signal shorts between them make one group, all within
the 2,740 violations that the capped route left in the spine core, while sign-off's grid check of the same database
passed. The cause is the unfinished routing, and a route without violations removes it.

Detailed route
==============

The router ended on its own after eight rounds, in 68 minutes on 8 threads, with no violation left:

.. code-block:: text

   round        0      1      2     3    4   5   6   7
   violations 18754   4453   3847   112   11   1   1   0

The first route of the first pass had left 37,905 after its first round and 2,740 after its fourth. The four
overflowed edges at the keep-out's corner needed nothing more from the router.

Repair after routing
====================

``make top-eco`` reads the routed database, extracts it, and first swaps the cells on failing setup paths to their
SLVT twins, which keep the footprint and pins, so no wire moves. Then slew, capacitance and hold are repaired inside an
incremental global route, the new and resized cells are legalised with every other cell locked, the touched nets lose
their wires, and the router routes them again.

.. code-block:: text

   FLW-0060 8_eco_before at SS:  setup WNS -173.5 TNS -10670.8, hold WNS -20.9 TNS -64.3 ps
   FLW-0060 8_eco_before at FF:  setup WNS  185.9 TNS     0.0, hold WNS -53.3 TNS -1142.9 ps
   FLW-0161 1149 cells swapped to SLVT, 5780 of 37226 cells SLVT
   FLW-0060 8_eco_swapped at SS: setup WNS  -72.3 TNS  -643.4, hold WNS -20.9 TNS -64.3 ps
   RSZ-0038 Inserted 31 buffers in 44 nets.
   RSZ-0032 Inserted 250 hold buffers.
   FLW-0160 1741 nets touched by the repair, 1460 wires removed

Four tries were needed on this top. The resizer's setup repair on the extracted parasitics crashed when it buffered
(signal 11 after RSZ-0075) on the test tile and had not ended a pass of sizing after 25 minutes, so setup is repaired
by threshold swaps alone. Then three routes of the repair found about a million violations in their first round: one
after a full global route, one inside an incremental global route, and one that also cleared the guides of every net
that kept its wires. All three extracted the parasitics in the same session, which drops the router's patches from the
database. With the extraction in a session of its own (``flow/common/extract.tcl``), the first round saw some 13,000
violations over the design. The incremental global route and the cleared guides stay, since only the touched nets
need a new route.

That route then stalled:

.. code-block:: text

   round        0      1     2     3     4     5     6     7
   violations 17159   1638   985   336   300   298   298   295

It was stopped in round 8 to end the pass, so the ECO stage has no database yet, and the best routed top of this pass
is the one before it. The first round's 17,159 violations are close to a full route's, so the rerouted nets reach far
beyond the 1,741 that the repair touched, and the last 300 have not been looked at. Finding them, and keeping the
reroute to the touched nets, is the next step for this stage.

Sign-off of the re-routed top
=============================

The routed database before the ECO stage (``build/top-s4/8_route.odb``, filled and streamed by the final and GDS stages
in a folder of its own) went through sign-off's layout and timing checks (``signoff run signoff/smx_top.toml -D
build=build/top-s4-route --only placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,power,ir``,
an hour on 4 threads). DRC, LVS and the function checks were not run on it, and the ECO stage's database has not been
through sign-off.

.. list-table::
   :header-rows: 1

   * - check
     - first routed top
     - re-routed top, before the ECO stage
   * - routing
     - 2,740 router violations
     - clean (its pending row removed)
   * - setup at SS
     - -225.5 ps, 311 endpoints, TNS -15.87 ns (SRAM read data into the tiles)
     - -173.5 ps, 367 endpoints, TNS -10.72 ns (BIST and payload into the outer banks)
   * - hold
     - -34.6 ps at SS, -12.5 ps at FF, -36.5 ps in shift
     - -16.4 ps at SS (7 endpoints), -44.3 ps at FF (88, scan_in[9] into u_tile1)
   * - clock-pin slew at TT
     - 188 ps at 28 pins
     - 187.9 ps at 103 pins (u_ring_node.cmd_pending[2])
   * - slew at SS
     - 224 pins, worst 474 ps
     - 290 pins, worst 537 ps
   * - scan ports without a buffer
     - five
     - none
   * - static IR at 1 x
     - 1.72%
     - VDD 1.64%, VSS 5.42% at hold22315 (218.4, 68.6 um)
   * - power
     - 180.97 mW
     - 179.7 mW

The register leaves of 30 um did not cure the ring clock's slew: more pins are over the limit than before. The worst
pin's leaf, ``clknet_4_6__leaf_ring_clk_regs``, has its buffer at (114.0, 185.2 um) while its eleven registers lie
between x = 180 and 196 um, and the router gave it 84 um of M2 and 60 um of M3 against 9 um on M4 and M5, although
clock nets were given M4 to M7. So the cause is the leaf buffer's place after legalisation and the clock's lower
layers, not the leaf's span, and it is still open. The VSS drop
sits at a hold buffer in the row just above the south tiles, and its cause has not been looked at yet. Both are the
next work on the top, with the ECO stage's result.

The VSS drop at the tile halos
==============================

The drop of 5.42% sat on the VSS rail at y = 68.58 um, the lowest rail of the spine above the south tiles, whose top
edge is at 68.04 um with a halo of 0.54 um. Counting the M2-to-M5 via stacks on each rail of the re-routed top:

.. code-block:: text

   rail                       stacks    x of the stacks (um)
   VSS 68.58 (halo edge)          5     0, 135, 270, 405, 537
   VDD 68.85                    101     every strap pair
   VSS 69.12                    100     every strap pair
   VSS 193.86 (halo edge)         5     0, 135, 270, 405, 537

pdngen stops the spine's M5 straps about half a micron inside the tiles' halos (the straps above the south tiles start
at 69.10 um), so the rail at the halo's edge crosses no strap above a tile and is fed only in the channels between the
tiles, 135 um apart. The same holds at the core's top and bottom edges and beside some bank groups. VDD's outermost
rails lie inside the straps' span, which is why only VSS was hit.

The grid stage now extends each M5 strap that ends within 1 um of a rail of its net over that rail, and gives the rail
the via stack of the strap's nearest fed rail (``flow/smx_top/rail_feeds.tcl``). On the re-routed top that feeds 420
crossings (98 at y = 258.7, 96 at 3.8, 98 at 68.6, 96 at 193.9, 27 beside the banks at 77 um and 5 elsewhere), and the
grid check finds both nets fully connected. The ECO stage applies the same to a routed database whose grid was built
before this, which is how the top below got it.

The ECO stage's reroute
=======================

The incremental route of the repaired nets had stalled near 300 violations after a first round of 17,159, close to
a whole route's. The stage now routes the top again as a whole after its repair (``ECO_REROUTE=all``): every signal
and clock wire goes and the guides stay, since the same router had taken the whole top to no violation in eight
rounds. It also moves each clock buffer that sits more than 30 um from the centre of its loads to that centre
(``ECO_CLOCK_LEAF_DISTANCE``), for the ring clock's far leaves, and feeds the rails at the halos as above. The
figures before the repair are those of the first try (setup -173.5 ps, after 1,149 SLVT swaps -72.3 ps, 250 hold and
31 slew buffers); 30 clock buffers moved.

The first whole reroute came down quickly and then held:

.. code-block:: text

   round        0      1      2     3    4    5    6    7    8    9   10   11
   violations 19781   4628   4000   203   90   61   61   59   59   58   58   58

The 58 were shorts and spacing on M1 to M4. The legaliser had moved 285 cells, the 250 hold buffers, the 31 slew
buffers and the 4 resized cells, but not the 30 moved clock buffers: the stage locked every cell whose master was
unchanged, whatever its place, so those buffers kept their unlegalised places on top of their neighbours. The run was
stopped in round 12. The stage now locks a cell only when its master and its place are both unchanged, and on the
second try the legaliser moved all 315.

The second try (``build/top-s4``, 8 threads, beside the tile's route) took 92 minutes and ended on its own:

.. code-block:: text

   round        0      1      2     3    4    5 ... 45
   violations 18810   4695   3942   137   1    1 ...  1

The one violation left is an M2 spacing between ``clk_regs`` and obstruction shapes at (232.66, 134.07 um). The
database was filled and streamed (``make top-gds`` on the first pass's tile views), and then extracted with the flow's
own extraction and timed at SS and FF in one session (not sign-off):

.. code-block:: text

                             before the ECO stage     after it (final.odb)
   setup at SS               -173.5 ps                 -96.5 ps, TNS -0.89 ns
   hold at SS                 -20.9 ps                 -40.5 ps, TNS -0.28 ns
   hold at FF                 -53.3 ps                 -64.6 ps, TNS -4.43 ns
   slew pins over at SS         290                      109

Setup gained 77 ps from the swaps, and the reroute gave back 24 of the 101 ps that the swaps read on the old
parasitics. Hold got worse. The worst hold paths run into the spine's payload registers
(``gen_port[6].u_stage.payload_wdata[51]`` from ``u_tile6``, and from ``u_rsp_xbar`` into ``payload_addr``), whose gated
leaves were among the 30 clock buffers moved: the hold repair ran before the move took effect in timing, on parasitics
that still held the old clock wires. Moving the leaves must come before the extraction that the repair reads, or be
followed by a second hold pass; neither was run in this pass. Sign-off was not run on this database, since its
parasitics stage alone took 35 minutes on the re-routed top.

The rail feeds were measured with the project's IR script (``scripts/sta/ir_top.tcl``, 1.25 x peak, TT, sign-off's
power table of the re-routed top) on the re-routed top before and after the feeds, with nothing else changed:

.. code-block:: text

                                         before feeds              after feeds
   spine's worst VSS drop                6.59% (hold22073, 219.8, 68.6 um)   1.53% (place19368, 401.4, 194.4 um)
   spine's worst VDD drop                1.78% (u_bank6.u_ram)     1.78% (u_bank6.u_ram)
   worst placement, top + tile           2.10% (u_tile7, VDD)      2.10% (u_tile7, VDD)

The spine's share at 1.25 x is 2.5%, so the VSS miss is cured on that database. Sign-off then read the ECO stage's
database, which carries the feeds (``signoff run signoff/smx_top.toml -D build=build/top-s4 --only
grid,parasitics,power,ir -j 8 --out build/signoff-s4-eco``, first pass's tile views):

.. code-block:: text

   PASS  grid         7 of 7 items passed, 893 s
   PASS  power        4 of 4 items passed, 1583 s
   FAIL  ir           2 of 3 items passed, 2448 s
           fail pending/*: nothing fails under the pending row smx_top:ir: remove the row

   static drop at 1 x    VDD 1.64%   VSS 1.49%   (at most 2%; VSS was 5.42%)

The parasitics check passed too (3 of 3, 2,807 s), and power at the workload is 180.02 mW. The IR row is removed from
signoff/pending. Slack, clocks, electrical, DRC and LVS were not run on this database.

Clock-pin slew at TT on the same extraction (the flow's own, one TT session, every input pin of the clock network,
not sign-off's check): 11 of 2,019 pins are over 60 ps, against 103 at sign-off before the ECO stage. The worst are
``u_ring_node.out_data[5]`` at 302 ps on ``clknet_4_7__leaf_ring_clk_regs`` (a leaf whose nine registers span 130 um,
so one of them stays far from the moved buffer), ``u_resv.sc_fail[0]`` at 163 ps on ``clknet_2_0_0_clk_regs``, eight
ring registers at 61 to 81 ps behind the tree's long-wire buffers (``net21086``, ``net21087``) and ``u_tile6/ring_clk``
at 61 ps. Leaves that span more than the moved buffer can reach need splitting, which the stage does not do.

Simulations of the ECO stage's netlist
======================================

``make sim`` was run on the ECO stage's netlist (``build/top-s4/final.v``) with the first pass's tile netlist
(``build/smx_tile/final.v``), in ``build/gatesim-s4eco``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, the tile's chains
     - pass
   * - scan shift, all 45 chains of the top with its eight tiles
     - pass
   * - four-state simulation of the RTL after reset
     - pass
   * - four-state simulation of the top's netlist after reset (Icarus)
     - fails to build: ``uwire "scan_out" must have a single driver, found (6)``
   * - BIST on all 16 banks (``make sim-bist``)
     - pass, every bank

The four-state build found a netlist fault. The spine's own scan outputs ``scan_out[40]`` to ``scan_out[44]`` are
driven by their AND gates and, through ``assign``, by their port buffers. The scan port buffering moved each output
port to the buffer's new net and left the logic net under the port's name, so ``write_verilog`` wrote a wire of the
port's name driven by the gate and assigned the buffer's net to the port as well. The layout itself is connected as
intended (gate, buffer, port). The buffering now keeps each output port on its own net and moves the logic to the
new net, and a test of it on the tile writes no such ``assign``. The top's database and netlist of this pass still
carry the fault, so the four-state simulation of the top's netlist stays a listed miss until the top is placed again.
Verilator accepts the double driver, which is why the scan shift and BIST runs above built.

Second ECO pass
===============

The first ECO pass's hold repair had read parasitics from before its 30 clock leaf buffers moved. A second pass
(``make top-eco2``, ``flow/common/eco.tcl`` again, input ``8_eco.odb`` of top-s4, copied to ``build/top-s5``, 6 threads,
first pass's tile views) extracts the moved tree, swaps, repairs slew and hold again, and splits the clock nets whose
pins lie far from their driver: every clock pin more than 45 um (Manhattan) from its driver goes to a new BUFx12 at the
centre of the far pins near it. On the ECO database a dry count gave 19 buffers on 14 nets at 40 um and 11 on 9 nets
at 60 um; the ring leaf with registers at x = 3 and x = 188 um, the two long-wire buffers ahead of ring registers,
``u_resv.sc_fail[0]`` 107 um from its driver and ``u_tile6/ring_clk`` 127 um from its delay buffer are among them.
The stage also renames the spine's scan output nets after their ports (``name_scan_port_nets`` in
``flow/common/scan.tcl``), so the written netlist no longer drives ``scan_out[40..44]`` twice; on tile-s8's database
the same call removed the five ``assign`` lines that its netlist had.

.. code-block:: text

   on the first pass's routing, extracted      setup WNS / TNS at SS     hold WNS / TNS at SS    hold WNS / TNS at FF
   before the second pass                      -96.5 / -886.3 ps         -40.5 / -284.2 ps       -64.6 / -4434.5 ps
   after 110 more SLVT swaps                   -96.5 / -602.8 ps         -40.5 / -284.2 ps       -64.6 / -4443.8 ps

   16 clock buffers on 13 nets; slew repair 5 buffers on 19 nets; hold repair 997 buffers at 369 endpoints

The first try routed only the 2,623 touched nets and held the others (``ECO_REROUTE=touched``):

.. code-block:: text

   round        0     1    2    3    4    5 ... 10
   violations 17838 8186  774  522  334  322 ...  320

It was stopped after round 10. With the untouched nets held, a violation between a touched net and a held one can only
be mended by the touched net, which is how the first pass's incremental try had stalled near 300 as well. The stage
now routes the whole top again, as the first pass does.

The stage was then run with the whole top routed again (``ECO_REROUTE=all``, same inputs, 6 threads):

.. code-block:: text

   round        0     1     2    3   4   5   6   7 ... 10
   violations 19129  4443  4018  180  8   4   4   1 ...   1

The one left is the same kind as the first pass's: M2 spacing between ``clk_regs`` and the keep-out's obstruction at
(232.66, 132.68) um, where the root net runs along the keep-out's west edge (x = 232.686 um) on its way from
``clkbuf_regs_0_clk`` (208.7, 132.2) to ``clkbuf_0_clk_regs`` (235.2, 153.2). The obstruction stands for the keep-out
and holds no metal of its own.

Sign-off of the second pass
---------------------------

``make top-gds`` (fill, netlist, GDS with the first pass's tile GDS), then ``signoff run signoff/smx_top.toml -D
build=build/top-s5 --only parasitics,slack,clocks,electrical,routing,antenna,drc,lvs -j 6 --out build/signoff-s5``:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 1722 s
           fail opens: 6 of 41439 nets open: clksplit_15_net (u_ring_node.out_data[2]$_SDFF_PN0_/CLK on M1 ...
   OPEN  electrical   10 of 19 items passed, 2564 s
           fail slew/func/SS: 72 pins over; worst _30517_/A1 0.4374 ns (at most 0.32)
   FAIL  parasitics   0 of 3 items passed, 2568 s
           fail SS: 6 of 41437 loaded nets have no or partial parasitics (unrouted or open?): clksplit_0_net, ...
   OPEN  slack        43 of 54 items passed, 2568 s
           fail setup/func/SS: -0.094037 ns (at least 0), dsp_req_valid[3] to u_tile3/dsp_req_valid; 17 of 6557 endpoints miss, by 0.6062 ns in all
           fail hold/func/SS: -0.078105 ns (at least 0), u_ring_node.out_data[7]$_SDFF_PN0_/QN to u_ring_node.out_data[5]$_SDFF_PN0_/SI; 3 of 6534 endpoints miss
           fail hold/func/FF: -0.094601 ns (at least 0), (same path); 29 of 6534 endpoints miss, by 0.3294 ns in all
           fail setup/bist/SS: -0.035841 ns (at least 0), u_bist.gen_bank[1].step[10]$_SDFFE_PN0P_/QN to u_bank1.u_ram/wd_in[19]; 9 of 6549 endpoints miss

The LVS found no short: the first routed top's 159 shorts, the VDD-to-VSS group among them, are gone with the routing
that had left them (finding F7). Its six opens are six of the sixteen nets that the clock split made. The split ran
ahead of the stage's incremental global route, so those six nets got no guides, and the detailed route, which routes
only nets with guides, left them without a wire (a query of ``8_eco2.odb``: six ``clksplit_*_net`` with no wire and
no guide, ten with both). The parasitics failure is the same six nets, and the worst hold path ends at
``u_ring_node.out_data[5]``, whose clock pin is on one of them, so that hold figure rests on an unrouted clock net.
The stage now moves and splits the tree inside the incremental global route; it has not been run again.

Against the first pass's sign-off (before its ECO stage) setup went from -173.5 ps on 367 endpoints to -94.0 ps on
17, all of them DSP inputs into the tiles (the BIST mode also has nine BIST paths into ``u_bank1`` at up to -35.8 ps),
and slew from 290 pins over at SS to 72. The DSP input paths are set by the tiles' clock. On the flow's extraction of
the first ECO pass (``build/top-s4/reports_check``), ``u_tile3/clk`` is reached at 327 ps at SS while the port budget
counts from the spine's mean register arrival, 764 ps, and the tile's model puts 211 ps of setup on
``dsp_req_valid``; with the 400 ps budget and 30 ps of uncertainty the path is 96.5 ps short. The top's clock-tree
stage (``flow/smx_top/cts.tcl``) delays each tile's clock pin to the latest tile's; nothing in it aims the tiles at
the spine's mean arrival less the tile's own insertion delay, which is where the DSP budgets count from.

``make sim`` on this netlist (``build/gatesim-s5``, first pass's tile netlist): scan shift of the tile and of all 45
top chains pass, the four-state simulation of the RTL and of the top's netlist pass (the top's netlist now builds,
with no ``assign`` left), and BIST passes on all 16 banks.

The clocks check of the same run (4,141 s) passed every item, clock-pin slew at TT among them, and failed only on its
pending row, which nothing failed under any more, so the row is removed as sign-off asks. That pass stands on a
database in which six of the split's clock nets have no wire and no parasitics: the registers on them (five ring
output registers and ``gen_port[7].u_stage.payload_wdata[38]``) saw only their pin loads. The slew of those pins is
read again when the stage has been run with the split inside the incremental route.

The routing check (4,918 s) failed on the same six open nets, and the DRC (5,001 s, on the GDS with the first pass's
tile GDS) found 234 markers in five classes, in the top cell:

.. code-block:: text

   M4.AUX.3     74   'M4 may not bend'                       (335.91, 202.49) and 73 more
   M4.S.1       74   'Min. vertical spacing between M4'      (341.36, 203.02) and 73 more
   M4.S.2       66   'Min. horizontal spacing between M4'    (337.18, 203.63) and 65 more
   V4.S.1-2-3   14   'Min. spacing between V4'               (479.15, 202.02), (343.19, 24.20) and 12 more
   M5.S.2        6   'Min. vertical spacing between M5'      (479.15, 202.02) and 5 more

The router reported one violation on this database, so these markers come from shapes that the router did not judge
or judged differently; their cause was not looked into in this pass. Whole-run verdict of this partial run: SIGNOFF
FAIL, failed routing, parasitics and clocks (its pending row), open drc, lvs, slack and electrical.

DSP inputs and the tile's request clock gate
============================================

Before changing the top's clock tree for the DSP inputs, we timed both sides of every tile on the second pass's
database (``build/top-s5``, the run whose opens are described above) with sign-off's SS extraction, in the flow's
STA at SS (worst slack in ps; ``req out`` is a tile's request into the spine's arbiters, ``rsp data in`` the
SRAM data returned into the tile):

.. code-block:: text

   tile    clk pin   dsp in   req out   rsp data in   dsp out   dsp in (hold)
   u_tile0   390.9    -79.4     20.4       26.3         321.9        49.6
   u_tile1   445.8    -30.3     86.1       59.6         267.0        15.8
   u_tile2   418.5    -54.3     57.5       34.3         294.2        41.6
   u_tile3   374.4    -95.2      4.0       14.0         338.5        54.2
   u_tile4   415.6    -57.9     11.7        6.1         297.0        39.5
   u_tile5   421.9    -52.3     27.1       58.7         290.8        34.0
   u_tile6   407.5    -64.5     10.2       27.9         305.1        43.5
   u_tile7   410.3    -63.2      1.2       38.2         302.4        38.8

A later tile clock gives the DSP inputs what it takes from the requests into the spine, and on six of the eight tiles
the two slacks add up to less than zero (u_tile3: -91 ps), so no aim of the tile clock pins closes both. The requests
run through the spine's arbiters on paths with no slack to give, so the fix is inside the tile.

Every miss is on ``dsp_req_valid``, the only DSP input with a positive setup time in the tile's model (211 ps at SS;
the data and address pins have -136 ps). In the tile it is ANDed with ``dsp_req_ready`` into the enable of the
request register's clock gate, and a clock gate takes its clock near the root, 138 ps into the tile against the
registers' 308 ps. On tile-s9's placement the path is a NAND2, a BUFx2 driving 14 fF, an INVx1 driving 12.9 fF at 168
ps of slew (114 ps of delay), and the gate's setup of 87 ps at that slew, which meets the tile's own budget by 42.5
ps. The tile's ECO stage now sizes every cell on the paths from ``dsp_req_valid`` whose output slews over 40 ps, one
drive strength at a time, until the paths have 150 ps of slack. On the same placement that gave a BUFx3 and an INVx3,
and the enable's slack went from +42.5 to +164.9 ps, 122 ps more than before. Hold at FF on ``in_valid``, which takes
the same signal, went from +10.7 to -12.2 ps in the tile, which the stage's hold repair mends on that register's own
pin. The top's figure follows when the tile's views are written from the new ECO.

Cause of the DRC markers
========================

The 234 markers of the second pass's DRC in the five M4, V4 and M5 classes all lie in the tile's own layout. The tile
that ``build/top-s5`` merged (``build/smx_tile``, the first pass) was detail-routed for five rounds only and written
with 2,511 router violations open (540 on M4, 39 on V4, 24 on M5). We read the shapes at 19 markers in the merged GDS
with KLayout, and ran the five rules of sign-off's deck, copied into a scratch deck outside the repository, on the tile
alone and on the whole die:

.. code-block:: text

   class        sign-off   tile alone   whole die   shapes
   M4.AUX.3          74        116          928     signal M4 wire touching the M4 pad of a strap via stack (a short)
   M4.S.1            74        100          800     signal M4 wire 6 to 18 nm from such a pad
   M4.S.2            66         98          784     line ends of two signal nets on one track under 40 nm apart
   V4.S.1-2-3        14         15          120     two single V4 cuts 24 nm apart
   M5.S.2             6          6           48     the M5 pads of those V4 pairs
   total            234        335        2,680

The whole die holds exactly eight times the tile's 335, and no marker comes from a shape of the top cell: no top-level
shape lies on M3, V3 or V4 inside a tile, and top-level M4 and M5 reach at most 0.11 um into a tile at its pins. Each of
the tile's 335 markers lies within 30 nm of a violation in the tile's own route report. The markers fall at different
places in each tile because sign-off checks 297 of the die's 1,485 windows; mapping the tile's markers into the eight
instances and keeping those in the sampled windows gives exactly the 234. The fix is the tile's full route
(``build/tile-s9``, 34 rounds) and its GDS merged into the top.

Second ECO pass again
=====================

``make top-eco2`` on ``build/top-s5`` (first pass's tile views, 6 threads) with the split inside the incremental
global route, and with the new sizing step after the SLVT swaps:

.. code-block:: text

   step                         setup WNS (SS)   TNS      hold WNS (SS / FF)
   before (extracted routing)        -96.5      -886.3      -40.5 / -64.6
   110 cells to SLVT                 -96.5      -602.8      -40.5 / -64.6
   29 cells sized up                 -96.7      -496.5      -40.5 / -64.6

The worst figure is the DSP input into ``u_tile3``, which no top-level change mends; the sized cells are on the BIST
paths into ``u_bank1`` (an SDFHx1 at 121 ps and an AO21x1 at 148 ps of output slew among them). The split gave 16
buffers on 13 nets again, the repair touched 2,691 nets, and the whole reroute went from 19,355 violations to one in
25 rounds and held it to the end (51 rounds, 2 h 31 min, peak 26.6 GB). The one left is again M2 spacing of
``clk_regs`` against the keep-out's obstruction at (232.66, 135.38) um.

The stage's own closing report, on global-route estimates after the route, shows hold at -222 ps (SS) and -199 ps
(FF); its log warns that the clock nets had no estimated parasitics (EST-0027), the first pass of this stage printed
the same figures, and its sign-off read -78 ps, so that report is not a measure of the routed top.

The run ended with a Tcl error after it had written its database: the flow's scripts were edited while the stage ran,
and OpenROAD reads its script as it goes, so after ``write_db`` it read on into the new file's bytes. The commands up
to ``write_db`` came from the version at commit 17f1c9d. The database was taken as written, and the final stage and
GDS were made from it with ``make top-gds ... -o top-eco2``.

Sign-off of the second pass, run again, on both tiles
=====================================================

``make top-gds`` on the new ``8_eco2.odb``, then two sign-off runs of the same top: ``build/signoff-s5b`` on the first
pass's tile views and GDS (``--only parasitics,slack,clocks,electrical,routing,antenna,lvs``), and
``build/signoff-s6`` (``build/top-s6``, the same top with its GDS merged with tile-s9's) on tile-s9's views and GDS
(``--only parasitics,slack,electrical,drc,lvs``):

.. code-block:: text

                            first pass's tile (s5b)          tile-s9 (s6)
   lvs                      every item passes                every item passes
   parasitics               every item passes                every item passes
   clocks                   every item passes                not run
   setup func SS            -95.2 ps, 11 endpoints           -53.7 ps, 31 endpoints, 451 ps in all
   setup bist SS            -11.1 ps, 3 endpoints            -24.2 ps, 24 endpoints
   hold func SS / FF        -78.2 / -94.6 ps                 -78.2 / -94.6 ps (42 and 51 endpoints)
   slew SS / TT / FF        89 / 58 / 58 pins                90 / 58 / 58 pins, worst 431 ps

The six opens are gone with the split inside the incremental route: LVS and parasitics pass every item in both runs
and ask for their pending rows to go, which are removed. The routing check of s5b did not finish: the kernel killed
that run for memory after its clocks check (4,107 s), while the s6 run, the tile's sign-off and a gate-level
simulation ran beside it, and it was not run again in this pass. The worst setup is still ``dsp_req_valid`` into ``u_tile3``;
tile-s9's model, whose request gate path took SLVT, brings it from -95.2 to -53.7 ps. Its other misses are the
tiles' requests into the arbiters (``u_tile6/xbar_req_addr[3]`` into ``u_arb6.pointer[1]`` at -24.2 ps in ``bist``):
tile-s9's clock-to-output at SS is slower than the first pass's model. The BIST paths into ``u_bank1`` that missed by
35.8 ps now meet.

The worst hold path is a scan link inside the ring node, ``u_ring_node.out_data[7]`` to ``out_data[5]`` (-94.6 ps at
FF), and it is not an open net any more: ``out_data[5]`` is clocked through ``clksplit_7``, which the split placed
near its registers and fed over a long unbuffered wire from its leaf buffer, so its input slews at 430 ps and it
delays the capture clock by 134 ps at FF. The hold repair had run with that wire as a global-route estimate. The
split needs a buffer on the wire ahead of the new buffer, or the buffer at the wire's middle.

Flat timing on the closure databases
====================================

``make flat-timing STA_BUILD=build/sta-s6 STA_TILE_RUN=build/signoff-tile-s9 STA_TOP_RUN=build/signoff-s6`` (the
top's and the tile's netlists and sign-off parasitics, one session per mode and corner):

.. code-block:: text

   mode   corner setup_wns  setup_tns  hold_wns  hold_tns across_su across_ho tile_hold     alone
   func   SS        -152.2   -68245.2     -78.2   -2768.6     -29.4     -63.4     -24.2      -3.8
   func   FF         183.0        0.0     -94.6   -6930.7     213.8     -49.8     -25.9     -15.7
   shift  SS         550.7        0.0    -111.8   -2880.4     550.7     -63.4     -24.2      -3.8
   shift  FF         696.0        0.0    -105.2   -7071.1     696.0     -49.8     -25.9     -15.7
   bist   SS        -152.2   -68216.4     -78.2   -1349.7     -29.4     -63.4     -24.2      -3.8
   bist   FF         183.0        0.0     -94.6   -2792.5     213.8     -47.6     -25.9     -15.7

Setup is the tiles' own miss inside each of the eight tiles (-154.3 ps alone). Through a tile pin, setup is -29.4 ps
and hold -63.4 ps flat, against -53.7 ps and -78.2 ps on the tile's model at sign-off. The check fails in every mode
and stays in signoff/pending.

The DRC of ``build/signoff-s6`` (the top's GDS merged with tile-s9's, 297 of the die's 1,485 windows, 4,010 s) found
no marker in a class beyond a stock block's and failed only on its pending row, which is removed: with the tile's
full route the five M4, V4 and M5 classes are gone from the top as well.

Third ECO pass (build/top-s7)
=============================

The second pass's sign-off left three causes that a pass on its routing can reach: the split's long leg to
``clksplit_7`` (205 um of unbuffered wire from ``clkbuf_4_7__f_ring_clk_regs``), slew repair that the whole reroute
undid (90 pins over at SS), and the spacing of ``clk_regs`` to the keep-out, which routed with the tree's
double-spacing rule. The pass (``make top-eco3 TOP_BUILD=build/top-s7 TILE_BUILD=build/tile-s9 TOP_THREADS=7``, with
the earlier stages held by ``-o``) reads the second pass's routing and changes:

- The split gives every far leg repeaters, so that no leg is longer than 45 um, and judges the inputs of the
  buffers that an earlier split put in as well as the sinks. The clock pins are traced through buffers, inverters
  and clock gates from the clock ports: the timing graph's ``is_clock`` holds only the sinks' pins, and with it the
  first trial found no leg at all.
- Slew and capacitance are repaired with a 20% margin.
- ``clk_regs`` routes at normal spacing; hold is repaired to 10 ps of margin.

On the extracted routing (tile-s9's views) and then inside the incremental global route:

.. code-block:: text

   before                     setup -55.9 ps (TNS -466.1) at SS, hold -78.2 ps at SS, -94.6 ps at FF
   61 cells to SLVT           setup TNS -186.6 ps; 5,949 of 38,525 cells SLVT (15.4%)
   sizing of failing paths    no cell resized (no driver on them slews over 40 ps)
   clock split                27 buffers on 14 nets, 26 of them repeaters (4 on the leg to clksplit_7)
   slew and capacitance       131 violations with the margin: 114 buffers, 10 cells resized
   hold                       289 endpoints, 482 buffers, -45.4 to -5.5 ps (u_tile1/dsp_req_valid, the tile's
                              own hold time at its pin, which no buffer on the top's side reaches within margin)
   reroute                    4,943 nets touched, all 37,075 wires removed

The whole route went 19,600, 4,782, 4,172, 161, 3 and then one violation from its seventh round to the end (6,776 s
for the stage). The last one is again an M2 spacing to the keep-out's obstruction, now at its east edge
(257.742, 136.93) on ``net18335``, whose load ``place18335`` stands 0.1 um from the edge; the second pass's was
``clk_regs`` at the west edge. So the rule on ``clk_regs`` was not the cause: cells are placed against the keep-out's
edge, and the router's access to their pins ends 13 to 31 nm from the obstruction. A halo around the keep-out for
placement, or moving the cells within half a micron of its edges before the reroute, is the fix; neither is in
this pass.

The split's buffers were named after the stage (``8_eco3_clksplit_*``). A name that begins with a digit is no Verilog
identifier, the netlist writer does not escape it, and sign-off's power check stopped in its netlist reader. The
top's final stage now renames such objects (54 instances and nets here), and the split names its buffers
``clksplit_<stage>``. ``build/top-s7b`` is ``make top-gds`` from the same ``8_eco3.odb`` with the renaming stage;
its geometry is the same as build/top-s7's.

Sign-off of the third pass
==========================

``signoff run signoff/smx_top.toml -D build=build/top-s7 -D tile_build=build/tile-s9 --only
parasitics,slack,clocks,electrical,routing,antenna,lvs,drc,power,ir -j 3 --out build/signoff-s7``, and the power and
IR checks again on the renamed database (``-D build=build/top-s7b --only power,ir -j 2 --out build/signoff-s7b``):

.. code-block:: text

                             second pass (s6)                  third pass (s7, s7b)
   lvs                       every item passes                 every item passes (1,152 s)
   parasitics                every item passes                 every item passes
   clocks                    not run                           every item passes (4,098 s)
   routing                   not run                           1 violation: the router's M2 spacing at the keep-out
   drc                       no marker beyond a stock block's  passes every item (297 of 1,485 windows, 7,019 s)
   setup func SS             -53.7 ps, 31 endpoints            -53.8 ps, 16 endpoints, 219.8 ps in all
                                                               (dsp_req_valid[3] into u_tile3)
   setup bist SS             -24.2 ps, 24 endpoints            -16.3 ps, 9 endpoints
                                                               (gen_port[4] payload_addr[2] into u_bank15 we_in)
   hold func SS / TT / FF    -78.2 / -90.8 / -94.6 ps          -1.4 / -3.7 / -15.1 ps (1, 2 and 6 endpoints)
   hold shift SS / FF        -78.2 / -94.6 ps                  -37.0 / -42.1 ps, scan_en into u_ring_node.out_data[5]
   slew SS / TT              90 / 58 pins, worst 431 ps        16 / 3 pins, worst 331.9 ps (_30017_/A1)
   power (s7b)               not run                           108.8 mW on the workload at TT (SRAMs 80.4 mW)
   ir (s7b)                  not run                           VDD 1.573% at u_bank6, VSS 1.420% at u_bank9
                                                               (at most 2%, the top's share): pass

The leg repeaters took the hold miss of the ring node's scan link from -94.6 to -15.1 ps at FF; what is left there
is the same register's capture clock, late behind its repeaters, against ``scan_en`` (no input delay at hold) and
``ring_in_data[5]``. The setup miss is the tile's DSP input, which the tile's own repair before its route addresses
(runs/tile_closure.rst).

Flat timing of the third pass
=============================

``make flat-timing STA_BUILD=build/sta-s7 STA_TILE_RUN=build/signoff-tile-s9 STA_TOP_RUN=build/signoff-s7c``, where
``build/signoff-s7c`` is sign-off's parasitics check alone on the renamed top (``-D build=build/top-s7b --only
parasitics``), whose netlist the timer can read:

.. code-block:: text

   mode   corner setup_wns  setup_tns  hold_wns  hold_tns across_su across_ho tile_hold     alone
   func   SS        -152.2   -67887.4     -38.5    -669.2     -22.3     -38.5      -2.6      -3.8
   func   FF         183.1        0.0     -49.1   -5447.3     220.0     -49.1     -16.1     -15.7
   shift  SS         550.7        0.0     -82.0    -751.2     550.7     -38.5      -2.6      -3.8
   shift  FF         696.8        0.0     -62.9   -5521.5     696.8     -49.1     -16.1     -15.7
   bist   SS        -152.2   -67860.3     -36.8    -179.3      -7.7     -36.8      -2.6      -3.8
   bist   FF         183.1        0.0     -26.9   -1711.8     220.0     -26.9     -16.1     -15.7

Against the second pass (build/sta-s6), hold went from -78.2 to -38.5 ps at SS and from -94.6 to -49.1 ps at FF in
``func``, and from -111.8 to -82.0 ps in ``shift``; the worst hold is now through a tile pin, against -1.4 and
-15.1 ps on the tile's models at sign-off, so the models read hold at the tile's pins optimistically by up to 37 ps.
Setup is still the tiles' own miss (-154.3 ps in tile-s9 alone). The check fails in every mode and stays in
signoff/pending.

Hand-off views of the third pass
================================

``make -j 2 handoff TILE_BUILD=build/tile-s9 TOP_BUILD=build/top-s7b HANDOFF_BUILD=build/handoff-s7`` built every
view in about five minutes: the tile's abstract, GDS, netlist, SPEF and models at SS, TT and FF (each corner in a
session of its own), the top's GDS with the tile's merged, netlist and SPEF, and both levels' SDC for ``func``,
``shift`` and ``bist``. Its checks:

.. code-block:: text

   PASS smx_top.gds: 8 smx_tile and 16 fakeram_256x64 references at their DEF placements, tile layout merged
   PASS SS: 68 port edges within 5.0 ps, worst 1.705 ps     (tile model against the routed tile's own timing)
   PASS TT: 68 port edges within 5.0 ps, worst 1.133 ps
   PASS FF: 68 port edges within 5.0 ps, worst 0.818 ps

The manifest (sizes, checksums, origins and what the hand-off does not check) is runs/handoff_manifest.txt, as
``flow/handoff/manifest.py`` wrote it. These views come from databases that are not signed off.

Fourth ECO pass (build/top-s8)
==============================

The third pass left the route's last violation at the keep-out's east edge (a pin of a cell that abutted the
keep-out, 13 nm of pin access from the obstruction) and the ring node's registers missing hold in ``shift``
(scan_en, -42.1 ps at FF), behind the clock split's repeaters, which the third pass's hold repair had read without
parasitics. ``make top-eco4`` on the third pass's routing (tile-s9's views), 7 threads:

.. code-block:: text

   step                                   setup WNS / TNS at SS     hold WNS at SS / FF
   extracted third route                  -34.9 / -111.8            -54.5 / -53.9
   53 SLVT swaps (5,998 of 39,148 SLVT)   -34.9 / -60.9             -54.5 / -53.9
   14 slew buffers, 284 hold buffers,     -                         repair ended at -10.9 ps against its
   89 cells moved out of the keep-out's                             10 ps margin (scan_en into
   0.5 um halo (FLW-0179)                                           u_ring_node.out_data[5]/SE at first)

Every cell whose box lay within 0.5 um of the keep-out's east or west edge moved out, and a placement blockage over
each strip kept the legalisation (385 cells, at most 17.6 um) from putting cells back. The repair touched 3,409 nets.
Routing only those (a first run) left 18,842 violations after its first round, and that run was killed when the
machine ran out of memory beside the tile's detailed route; the second pass's route of its touched nets had stalled
at 320. So the whole top is routed again: 19,491, 4,399, 3,943, 108, 7 and then no violation from the sixth round
on. A second run of the stage was needed because the stage's script was edited while the first whole-route run read
it, which stopped that run with a Tcl error at its last lines after its route had reached no violation; the repeat
took 4,743 s beside two tile global routes.

``make top-gds TOP_BUILD=build/top-s8 TILE_BUILD=build/tile-s10c`` (the final stage and the GDS with tile-s10c's
layout merged), then ``signoff run signoff/smx_top.toml -D build=build/top-s8 -D tile_build=build/tile-s10c --only
parasitics,slack,electrical,routing,lvs,power,ir -j 2 --out build/signoff-s8``:

.. code-block:: text

   PASS  lvs          7 of 7 items passed        (932 s)
   PASS  power        4 of 4 items passed        108.93 mW
   PASS  parasitics   3 of 3 items passed
   PASS  ir           2 of 2 items passed        static drop VDD 1.57%, VSS 1.42%
   PASS  routing      5 of 5 items passed        (only its pending row, which no longer has a miss)
   OPEN  slack        46 of 54 items passed
           setup/func/SS: -17.0 ps, u_tile6/xbar_req_addr[3] to gen_port[5].u_stage.prev_denied; 11 of 6,557
                          endpoints, 78.5 ps in all (bist the same, 10 endpoints)
           hold/func/TT:  -10.2 ps, u_resv.sc_fail[6] to gen_port[6].u_stage.payload_wdata[42]/SI; 3 endpoints
           hold/func/FF:  -18.3 ps, u_resv.sc_fail[5] to gen_port[5].u_stage.payload_addr[8]/SI; 5 endpoints
                          (shift and bist the same; hold at SS met in every mode)
   OPEN  electrical   16 of 19 items passed      slew: 15 pins at SS, worst 323.5 ps at _32864_/B2; none at TT, FF

Against the third pass's sign-off: the router's last violation is gone with the halo, the ring node's hold in
``shift`` (-42.1 ps at FF) is met, and on tile-s10c's views the DSP request valid into the tiles' gate (-53.8 ps) no
longer fails; setup now misses by 17.0 ps on the arbitration loop's return from a tile's request address into the
spine's denial register, and hold by 18.3 ps at FF on five scan links from the reservation registers into the port
stages, which a hold repair at FF reads but the stage's margin did not cover. DRC, clocks and the checks before the
layout were not run on this pass.

