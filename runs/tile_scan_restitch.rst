===================================
Tile scan chains on the clock tree
===================================

The first routed tile took 5,712 hold buffers at its clock tree, nearly one for each scan link, and went from 58% to
67% utilisation. Sign-off of the same tile missed hold in shift at ``scan_en`` (-133 ps at 1,191 scan enables) and at
``scan_in[4]`` (-33 ps). We looked at both before changing anything.

Why every link needed a buffer
==============================

Every tenth link (598) of the clock-tree database was timed at FF with its hold buffers taken out in memory. 443 of
them (74%) missed the flow's 10 ps margin. 82% of the links ran between two clock gates, and 90% of those failed,
while every link inside one leaf net passed with 14.4 ps or more. A typical failing link:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - launch clock, capture clock
     - 148.1, 171.2
   * - clock to QN and wire to SI
     - 32.4
   * - SI hold time, uncertainty, the flow's margin
     - 5.3, 10, 10
   * - pessimism credit on the shared clock path
     - 7.7
   * - slack
     - -7.5

With no skew the median link keeps +6.9 ps and none fails, so the whole deficit is skew between branches. Half of it
is the real difference in arrival (median 6.9 ps, at most 24 ps), and the other half is the 5% derate on the clock
path that two flops do not share (median 8.3 ps). Ordering a chain by arrival alone is therefore not enough. A link
has to stay inside one clock gate's subtree, where the shared path is long.

The re-stitch
=============

The chains are stitched again after the tree and before hold repair (``flow/smx_tile/restitch.tcl``). Each clock's
flops are taken in a walk of its tree from the port, the latest branch first, and the nearest among branches within 3
ps of it. Inside each clock gate's run the order is then shortened by reversing segments. The chains stay at 1,487
flops on each of chains 0 to 3 (``clk``) and 39 on chain 4 (``ring_clk``), with the same ports and the same
``scan_out`` gates, each moved beside its new last flop. The chain list that the scan simulation reads is written
again.

The flow's SDC mode also gains two hold-only checks of ``scan_en`` and ``scan_in[4]`` against ``ring_clk``, because
shift and func time them there and the ``ring_clk`` tree is about 130 ps shorter than the ``clk`` tree at FF, and a
ten-cycle setup for ``scan_en`` (hold kept at the launch edge), each with its reason in the SDC. The scan shift
simulation asserts the ``scan_en`` rule that the multicycle relies on (bad case ``sim_scan_en_glitch``).

Results
=======

All runs start from the same placed tile (``6_place.odb`` of the first routed tile). "Walk" is the re-stitch without
the shortening step, "shortened" is the committed version. Setup is at SS and hold at FF unless marked, in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - first routed tile
     - walk
     - shortened
   * - hold buffers (on scan links)
     - 5,712 (5,292)
     - 516 (86)
     - 543 (113)
   * - utilisation after the tree
     - 67%
     - 62%
     - 62%
   * - after the tree: setup, hold, hold at SS
     - +3.0, +3.0, +16.9
     - +2.6, +2.6, +17.4
     - +3.0, +2.5, +17.3
   * - scan wire, cell centre to centre
     - 16.5 mm
     - 34.3 mm
     - 28.2 mm
   * - global-route overflow (M4, M2)
     - 1,227 (1,177, 17)
     - 1,364 (1,138, 145)
     - 1,068 (970, 59)
   * - global route, repaired: setup WNS and TNS
     - -176.8, -21,173
     - -159.3, -11,622
     - -170.5, -12,538
   * - detailed-route violations, rounds 0 to 4
     - 33,696, 16,221, 15,488, 4,544, 2,511
     - 44,608, 24,927, 24,101, 11,349, 7,765
     - not run
   * - extracted: setup WNS and TNS, hold WNS
     - -255.9, -42,901, -18.2
     - -256.7, -21,141, -10.0
     - not run
   * - shift, ``scan_en`` into the scan enables, SS and FF
     - -133.3 (1,191 endpoints), -88.3
     - +20.7, -10.0 (4 endpoints)
     - not run
   * - shift, ``scan_en`` to ``scan_out``, SS
     - -103.3
     - +283.5
     - not run
   * - ``scan_in`` to the first flop, SS and FF
     - -33.6, -23.9
     - +31.1, +3.7
     - not run

The shift-mode rows come from OpenROAD timing of the extracted layout in each mode of the SDC, not from sign-off.
On the first routed tile the same script read -133.3, -103.3 and -33.6 ps, where sign-off read -133, -105 and -33.
``make sim-scan-tile`` passes on the walk's clock-tree netlist, on its routed netlist and on the shortened version's
clock-tree netlist: all five chains shift with the listed lengths and clocks, and each inverts.

The walk doubled the scan wire, and the router ended with 7,765 violations against 2,511, so the shortening step was
added. Judged at global route, the shortened version is better than the first tile on overflow and setup. It has not
been routed in detail yet, and the top of this session was built on the first routed tile, not on either version.

Not run: detailed route, extraction and sign-off of the shortened version, a bad input for the re-stitch's own
checks, and the effect at the top. The re-stitch has not been applied to the spine either. Of the 4,556 hold buffers that the top's
clock tree took in the first run of this session, 1,733 fed scan inputs.
