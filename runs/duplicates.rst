=========================
Repeated code in the tree
=========================

The machine's ``duplicates`` command lists pairs of places that share six or more lines, alike to the letter or in
shape. It was run on the whole tree at commit 6118eeb (``duplicates --most 90``: 81 pairs in 138 files, 70 of them
alike in shape only, 35 of those marked boilerplate). The pairs below were opened and read at both places, at the
run that the command names; the decision and its reason follow. The pairs not named here were not read one by one:
they are shape-only pairs between the RTL and the benches, or within the model, the benches' package and the top's
grid script.

Merged
======

- The bad-case macro stood four times, in the tile's, the top's, the hand-off's and the STA makefiles
  (``tile.mk:269-285 ~ top.mk:250-266`` and two more). It is now one macro, ``expect_failure`` in
  ``flow/common/cases.mk``, which each makefile calls with its own log folder. The tile's and the STA's copies did
  not fail a case that named no expected line; the shared macro does. The tile's eight cases fail as expected with
  it, and a case with a wrong or a missing ``# expect:`` line stops the make (both seen at commit 2f44c5a).
- The chain stitch and the check that every scan flop is on a chain stood in the tile's and the top's global
  placement (``flow/smx_tile/global_place.tcl:37-44 ~ flow/smx_top/global_place.tcl:62-69``). It is one procedure,
  ``stitch_level_chains`` in ``flow/common/scan.tcl``; the tile's global placement with it writes the same five
  chains (1,487 flops on each of four, 39 on the ring's).

Kept, with the reason
=====================

- The simulation bench's own case macro (``scripts/sim.mk``) stays apart from ``expect_failure``: a simulation
  passes only on a ``SIM PASS`` line with no ``ERROR`` line and runs under a time-out, where the other checks pass on
  their exit status.
- ``scan_sinks`` in ``flow/smx_tile/restitch.tcl`` and in ``scripts/check_floorplan.tcl``
  (``restitch.tcl:14-21 ~ check_floorplan.tcl:176-183``): the second is part of the check of the first's result,
  and a check that shares the code it checks would repeat its faults.
- The strap-via walk in ``flow/smx_tile/pdn.tcl`` and ``scripts/check_floorplan_top.tcl`` (``68-73 ~ 184-189``): the
  same reason, the check reads the grid that the flow builds.
- The band split in ``flow/common/scan.tcl:134-140`` and ``flow/smx_tile/restitch.tcl:295-301``: six lines that
  share out a count over chains; one works on bands by location and the other on an order along the tree.
- The stage headers of the flow scripts (``flow/smx_top/cts.tcl:3-11 ~ flow/smx_top/global_place.tcl:3-11`` and
  the tile's alike): each stage reads its own database, constraints and kit in its own order, and the lines differ
  in what they read.
- The top's stage reports (``flow/smx_top/cts.tcl:329-336 ~ flow/smx_top/groute.tcl:41-48``): the tile has
  ``report_stage_timing`` for the same purpose; moving the top to it renames the top's report files, which the
  top's records cite, so it waits for the next rebuild of the top.
- The handshake receiver in ``rtl/smx_ring_core.sv:39-60`` and ``rtl/smx_ring_node.sv:223-241``, and the queue's
  port list in ``rtl/smx_tile.sv:145-152 ~ 185-192``: the RTL is frozen, and a change needs a reason from a report,
  a review or a failing test.
- The bench (``tb/smx_tb.sv``, 46 runs within the file, and ``scripts/sim/top_tb.sv ~ tb/smx_tb.sv``, 13 runs):
  the longest run within the function bench (``1699-1715 ~ 2019-2031``) is the local declarations of two test tasks,
  and the longest between the benches (``top_tb.sv:32-69 ~ smx_tb.sv:21-60``) the top's port list; the other runs
  were not read one by one. Moving these into a shared package changes the bench that the
  mutant and coverage figures rest on, and is left for a change with its own run of every function check.
- ``scripts/sim/cells_extra.v:28-36 ~ 39-47``: the SLVT and LVT clock gates, each a wrapper of the RVT model; Verilog
  has no alias for a module name.
- The bad cases ``tests/cases/sta_layout_tile_m6_signal.tcl ~ sta_layout_top_keepout_wire.tcl``: each case is
  self-contained, so that it reads as the one fault it makes.

The BIST lock change (commits 6fef001 and 5cc30fc) was checked with ``duplicates --change --base 99d0317``: four pairs.
Three are shape-only pairs of six declaration lines between a test task and the RTL or the gate-level bench. The
fourth, ``tb/smx_tb.sv:2361-2385 ~ 2400-2425``, is the two tasks ``lock_timeout_lowered`` and ``lock_ring_reset``.
They share the set-up of one waiting port and the end of the run, and differ in the stimulus between them (two ring
writes, or a ring reset and the wait for the defaults) and in the figures that the shared check
``check_lock_released`` is given. They are kept apart so that each reads as the case of Ports and registers that it
tests.
