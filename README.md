# chromis-smx

chromis-smx is the shared scratch-memory interconnect of one DSP cluster in a 5G modem. Eight DSP load/store ports
reach 16 single-port SRAM banks of 256 x 64 bits through eight port tiles (`smx_tile`, hardened once and placed eight
times) and a bank spine in the top level (`smx_top`), in ASAP7 at 1.0 GHz. Each tile queues its port's requests,
issues loads ahead of older blocked ones when their bank is predicted free, and returns responses in order; the spine
arbitrates each bank round-robin with a lock for the memory BIST, keeps the LR/SC reservations and holds both
crossbars. A register ring on its own 100 MHz clock sets arbitration and the lock timeout and runs BIST.

![smx_top after routing, with its signal wires](runs/smx_top_route.png)

The design is not signed off. Both levels went through a first full pass to GDS and a `signoff run` each, and the
closure pass since then has changed both flows (runs/top_closure.rst, runs/tile_closure.rst, runs/top_ir.rst). The
tile's repair runs before its route: nets over 60 um are buffered before the global route, the trunks of the two
clock trees that the route left late are swapped to SLVT, failing paths take SLVT on the global route's parasitics
with the clock tree held, and the route stage legalises the few cells that repair sized up. Two routed tiles stand:
build/tile-s10c on the grid with thinned strap vias (setup -40.8 ps at SS, hold -31.7 ps at FF, 129 slew pins, LVS,
clocks and DRC passing, static IR 0.688% against the tile's 0.4% share), and build/tile-s13a on the grid thinned
only across the queue's centre band, which the flow now builds (IR 0.496% on VDD and 0.499% on VSS, the pins over
0.4% all in two narrow strips of the band; setup -76.4 ps, hold -38.8 ps at FF, 206 slew pins, one M2 short and two
M3 spacings left by its route, DRC passing). The tile's final database now comes from `make tile-eco2` (setup sizing,
hold and slew repair, and the whole tile routed again) and `make tile-eco3` (SLVT swaps): build/tile-s14 reads setup
-57.2 ps, hold -24.0 ps at SS and -41.8 ps at FF (the crossbar's response data), 47 slew pins at SS and three M2
shorts at sign-off, whose clocks, DRC and IR items were not run (runs/tile_closure.rst). The top has not yet been
judged on tile-s14's views. The top's fifth ECO pass (build/top-s9, on tile-s13a's views and layout) repaired hold with a 20 ps margin,
upsized the drivers of slew misses and routed the whole top again to no violation. Its sign-off reads setup -7.7 ps
at SS on one endpoint (the DSP request valid into tile 3, where the tile's view asks 124.4 ps of setup), hold met in
every mode and corner, one pin 12.2 ps over the slew limit at SS, and LVS, parasitics and routing passing; power
(183.6 mW with the tiles counted), IR (1.648% on VDD at 1 x within the top's 2% share) and clocks pass on this pass
too (build/signoff-s9c); DRC of the top has never run to its end. Every tile placement is within 3% at 1.25 x peak (worst 1.86%,
build/top-s9 with tile-s13a). The latest netlists to pass the scan shift through every chain, the four-state
simulations and BIST on all 16 banks are build/top-s9's with tile-s13a's (build/gatesim-s9); `make handoff` was last
run on build/top-s7b with tile-s9.
Every miss stands in signoff/pending with its figure. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review
of the plan with the test or run for each finding is in [doc/design_review.rst](doc/design_review.rst).
The RTL is frozen. The tile outline is 124.848 x 63.720 um, where the placed tile is at the specification's 58%, and
the die is 540.432 x 261.900 um (runs/rtl_freeze.rst gives the reasons, from the reports, why the paths over budget
below called for no RTL change).

## Targets and results

| target (the specification's) | measured | run |
|---|---|---|
| setup at SS, 0.63 V, 100 C, 30 ps uncertainty, 1.0 GHz | tile -40.8 ps at sign-off after its SLVT swaps on the thinned grid (build/tile-s10c) and -76.4 ps on the band grid (build/tile-s13a; first routed tile -255.9 ps); top -7.7 ps at sign-off on one endpoint after the fifth ECO pass on tile-s13a's views (build/top-s9, the DSP request valid into tile 3), -17.0 ps after the fourth on tile-s10c's (build/top-s8) | runs/tile_closure.rst, runs/top_closure.rst |
| hold at SS and FF, 10 ps uncertainty | tile -9.0 ps at SS and -31.7 ps at FF in `func`, -62.8 ps at SS in `shift` (build/tile-s10c), and -22.8 / -38.8 ps in `func`, -53.0 ps at FF in `shift` (build/tile-s13a), at sign-off, not repaired after the route; top met at SS, TT and FF in every mode at sign-off (build/top-s9, fifth ECO pass, worst +11.6 ps) | runs/tile_closure.rst, runs/top_closure.rst |
| tile IR drop within its share of 0.4% | 0.496% (VDD) and 0.499% (VSS) at sign-off on the workload's power on the band grid (build/tile-s13a; 25 and 22 pins over 0.4%, in two strips of the band); 0.688% and 0.538% on the thinned grid (build/tile-s10); the first pass's full grid read 0.29% | runs/tile_closure.rst |
| conflict-free throughput 64 GB/s per cluster | 64.0 GB/s | bench run `workload` on RTL |
| uncontended load latency at most 8 cycles | 7 cycles | bench run `workload` on RTL |
| about 24,000 cells per tile, 16 to 28 queue entries | 24,469 cells at `QUEUE_DEPTH` 28 | runs/queue_depth.rst |
| about 19,000 cells of spine logic | 30,438 cells (+60%) | `make top-cells` |
| tile utilisation 58% | 58.1% placed (124.848 x 63.720 um die, the outline fixed at RTL freeze); 67% after the clock tree and its 5,712 hold buffers, 62% with the chains stitched again on the tree (trial) | runs/tile_placement.rst, runs/tile_route.rst, runs/tile_scan_restitch.rst |
| channels between tiles at most 12 um | 9.936 um | `make layout-targets` on build/tile-s9 and build/top-s7b |
| SLVT at most 28% of cells | tile 18.0% (5,078 of 28,218 cells, build/tile-s10c; 15.9% on build/tile-s13a; `make layout-targets` figures below are tile-s9's 8.4%), the spine 15.2% (5,945 of 39,153, build/top-s7b), the whole design 9.4% (24,553 of 261,545) | `make layout-targets` on build/tile-s9 and build/top-s7b |
| static IR drop at most 3% at 1.25 x peak power | 1.36 to 1.86% (VDD) and 1.36 to 1.82% (VSS) at every tile placement at 1.25 x peak, each cell at its power in sign-off's workload run (tiles 9.316 mW, SRAMs at their Liberty power plus 2 mW), and the spine's own worst 1.78% (VDD) against its 2.5% share, on the fourth ECO pass's top with the band grid's tile (build/top-s9, tile-s13a); sign-off's static drop of that top at 1 x: VDD 1.573%, VSS 1.420% (pass) | `make ir-per-placement`, doc/integration.rst, runs/top_closure.rst |
| BIST passes on all 16 banks | passes in RTL simulation and on the routed netlists (latest: build/top-s7b with tile-s9's netlist, where the scan shift of the tile and of every top chain and the four-state simulations of the RTL and of the top's netlist pass as well) | bench run `bist`, `make sim`, runs/top_closure.rst |
| line and branch coverage at least 90% | 100% and 100% | `make function` |
| mutants caught, 26 of 30 and 14 of 20 control | top 26 of 30 and 20 of 20; tile's own draw 28 of 30 and 20 of 20 | `make function`, `signoff run signoff/smx_tile.toml --only lock,design,bench,mutants`, runs/mutants.rst |

Figures come from the commit that records them in runs/runs.rst. What is still open is listed with its reason in
signoff/pending.

## Using it

The project needs these tools on the machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS signs
the design off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, and Debian's `rumur` for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command, three chains side by side: function checks of the RTL and the bench (lock, design, bench, mutants, coverage), the tile through placement with the flow's gate, its floorplan check and bad cases, and `signoff run --early` on both levels |
| `make function` | `signoff run signoff/smx_top.toml --only lock,design,bench,mutants,coverage` (the top's bench covers every module of the tile too) |
| `make tile-place`, `make tile-ci` | the tile from RTL through detailed placement, and its checks |
| `make tile-final` | the tile's clock tree, routing, extraction, GDS and the views for the top |
| `make top-place`, `make top-congestion` | top synthesis, floorplan, power grid, scan and placement, and a global route for the congestion map |
| `make top-gds` | the top's clock tree, routing, ECO and GDS on the routed tile's views |
| `make tile-eco` to `make tile-eco3`, `make top-eco` to `make top-eco5` | repair on a level's extracted routing: on the tile SLVT swaps (clock-tree trunks, then failing paths), then in `tile-eco2` setup sizing, hold and slew repair with the whole tile routed again, and swaps once more in `tile-eco3` (`tile-eco4`, repeaters on the return gate's trunk, is defined but not in the chain); on the top (the fifth pass gives the final database) SLVT swaps, larger drivers, slew and hold repair, clock leaf moves, splits with repeaters on their legs, cells moved off the keep-out's edges, and the whole top routed again |
| `make handoff`, `make handoff-cases` | the views for chip integration with their manifest and checks (doc/integration.rst) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the project's own checks (hours, outside CI) |
| `make sim`, `make sim-cases` | scan shift through every chain, four-state simulation after reset and BIST on the routed netlists, and their bad cases |
| `make flat-timing`, `make ir-per-placement`, `make ir-picture`, `make layout-targets`, `make sta-cases` | flat timing across both levels, IR drop per tile placement, the floorplan targets on the final databases, and their bad cases |
| `make model` | the Murphi models of the request protocol and the issue pipeline (outside CI) |
| `make pictures` | the layout pictures in runs/ |

The project's own checks stand in for what `signoff` does not measure: the scan shift simulation, the four-state
simulation, flat timing, IR drop per placement, BIST on the final netlist and the floorplan targets. Neither SDC
limits the slew of clock paths, so no clock-pin slew check is needed.

Build results go to `build/`, which is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench of `smx_top` and its reference model |
| model/ | Murphi models |
| constraints/ | SDC of each level, by mode (`func`, `shift`, `bist`) |
| flow/ | ORFS synthesis settings and the project's own OpenROAD stages |
| scripts/ | the project's own checks (cell count, floorplan targets, gate-level simulation, flat timing, IR per placement) |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, design review, models |
| runs/ | run table and records |
| tests/cases/ | bad inputs that the project's own checks must reject |
