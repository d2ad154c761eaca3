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
tile now routes from a global route with no overflowed edge to one router violation in its 34 rounds (an M3 short
between VDD and a queue entry's clock leaf at a strap's via stack), and its ECO stage swaps failing paths to SLVT,
which the first pass's database could not do for want of the SLVT library. Sign-off of that tile (build/tile-s9)
reads setup -154.3 ps at SS (was -255.9 ps), hold -40.3 ps, one LVS short (was 233), 184 slew pins at SS, and a DRC
with no marker beyond a stock block's. Repair with new or larger cells after the route stalled the router at 20,551
violations, so the tile's remaining setup (a 256 ps wire that carries the issue register's entry select across the
queue) and hold have to be closed before its route. The top's second ECO pass, run again with its clock split inside
the incremental route, has no open net left: on tile-s9's views (build/top-s6) LVS and parasitics pass every item,
setup reads -53.7 ps at SS (the DSP request valid into the tiles' request clock gate), hold -94.6 ps at FF (a scan
link in the ring node behind a clock split fed by a long wire) and 90 slew pins at SS. The 234 DRC markers of the
earlier top run were all the first pass's five-round tile route, eight times over, and with tile-s9's GDS merged
the top's DRC has no marker beyond a stock block's. The final netlists of both
(build/top-s6 with tile-s9) pass the scan shift through every chain, the four-state simulations and BIST on all 16
banks. Every miss stands in signoff/pending with its figure. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review
of the plan with the test or run for each finding is in [doc/design_review.rst](doc/design_review.rst).
The RTL is frozen. The tile outline is 124.848 x 63.720 um, where the placed tile is at the specification's 58%, and
the die is 540.432 x 261.900 um (runs/rtl_freeze.rst gives the reasons, from the reports, why the paths over budget
below called for no RTL change).

## Targets and results

| target (the specification's) | measured | run |
|---|---|---|
| setup at SS, 0.63 V, 100 C, 30 ps uncertainty, 1.0 GHz | tile -154.3 ps at sign-off after its SLVT swaps (build/tile-s9; first routed tile -255.9 ps); top -53.7 ps at sign-off on tile-s9's views after the second ECO pass run again (build/top-s6, DSP request valid into the tiles; -24.2 ps in `bist`), -95.2 ps on the first pass's tile views | runs/tile_closure.rst, runs/top_closure.rst |
| hold at SS and FF, 10 ps uncertainty | tile -40.3 ps at SS and -39.0 ps at FF at sign-off (build/tile-s9, not repaired after the route); top -78.2 ps at SS and -94.6 ps at FF at sign-off (build/top-s6), a scan link in the ring node behind a clock split; flat timing of the first pass -83.5 ps at SS and -27.4 ps at FF | runs/tile_closure.rst, runs/top_closure.rst |
| tile IR drop within its share of 0.4% | 0.29% (VSS) on the workload's 8.975 mW at TT | runs/tile_signoff.rst |
| conflict-free throughput 64 GB/s per cluster | 64.0 GB/s | bench run `workload` on RTL |
| uncontended load latency at most 8 cycles | 7 cycles | bench run `workload` on RTL |
| about 24,000 cells per tile, 16 to 28 queue entries | 24,469 cells at `QUEUE_DEPTH` 28 | runs/queue_depth.rst |
| about 19,000 cells of spine logic | 30,438 cells (+60%) | `make top-cells` |
| tile utilisation 58% | 58.1% placed (124.848 x 63.720 um die, the outline fixed at RTL freeze); 67% after the clock tree and its 5,712 hold buffers, 62% with the chains stitched again on the tree (trial) | runs/tile_placement.rst, runs/tile_route.rst, runs/tile_scan_restitch.rst |
| channels between tiles at most 12 um | 9.936 um | `make layout-targets` on the routed databases |
| SLVT at most 28% of cells | tile 8.4% (2,326 of 27,794 cells) after the ECO stage's swaps (build/tile-s9); the spine 15.3% (5,888 of 38,530 cells) on the second ECO pass's final database (build/top-s5, `make layout-targets`'s script) | `make layout-targets`, runs/tile_closure.rst, runs/top_closure.rst |
| static IR drop at most 3% at 1.25 x peak power | 1.09 to 1.48% at every tile placement at 1.25 x peak, each cell at its power in sign-off's workload run (tiles 8.975 mW, SRAMs at their Liberty power plus 2 mW), and the spine's own worst 1.87% (VDD) and 1.82% (VSS) against its 2.5% share, on the first pass's routed top; sign-off's static drop at 1 x: first routed top 1.72%, re-routed top VDD 1.64% and VSS 5.42% at one hold buffer on a rail at a tile halo's edge; with those rails fed, the project's script reads the spine's VSS worst at 1.25 x down from 6.59% to 1.53% on the same database, and sign-off's static drop of the ECO stage's top is VDD 1.64% and VSS 1.49% at 1 x (pass) | `make ir-per-placement`, runs/top_ir.rst, runs/top_closure.rst |
| BIST passes on all 16 banks | passes in RTL simulation and on the routed netlists (latest: build/top-s6 with tile-s9's netlist, where the scan shift of the tile and of every top chain and the four-state simulations of the RTL and of the top's netlist pass as well) | bench run `bist`, `make sim`, runs/top_closure.rst |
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
| `make tile-eco`, `make top-eco`, `make top-eco2` | setup repair on a level's extracted routing: on the tile SLVT swaps alone, which move no wire; on the top SLVT swaps, larger drivers, slew and hold repair, clock leaf moves and splits, and the whole top routed again |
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
