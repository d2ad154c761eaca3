# chromis-smx: RTL to sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

# Runs repeat exactly at a fixed thread count. Simulation jobs do not change results.
THREADS ?= 6
SIM_JOBS ?= 12

.PHONY: all ci ci-parts function early early-tile early-top signoff pictures clean
all: ci

# Continuous integration: the function checks, the RTL faults that the bench must
# catch, the tile through placement with the flow's gate, its floorplan check and bad
# cases, and the early sign-off of both levels. The four chains share no file, so they
# run side by side.
ci:
	$(MAKE) -j 4 --output-sync=target ci-parts

ci-parts: function bench-cases tile-ci early-tile early-top

# function checks of the RTL and the bench, with coverage
function:
	signoff run signoff/smx_top.toml --only lock,design,bench,mutants,coverage -j $(SIM_JOBS) --out build/ci/top_function

# constraints and taps of both levels before routing
early: early-tile early-top

early-tile: tile-place
	signoff run signoff/smx_tile.toml --early build/smx_tile/6_place.odb -j $(THREADS) --out build/ci/tile_early

early-top: top-synth
	signoff run signoff/smx_top.toml --early build/smx_top/synth.v -j $(THREADS) --out build/ci/top_early

# Both levels from a clean checkout to GDS, sign-off of each, then the checks of the project's own on the routed
# netlists and databases. It runs for hours, outside CI.
signoff: tile-signoff top-signoff
	$(MAKE) sim sim-cases flat-timing ir-per-placement layout-targets sta-cases

include flow/common/cases.mk
include flow/smx_tile/tile.mk
include flow/smx_top/top.mk
include model/model.mk
include scripts/sim.mk
include scripts/sta.mk
include flow/handoff.mk

# small layout pictures for the README and runs/ (generated, committed)
PICTURE = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl
PICTURE_TILE = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture_tile.tcl
pictures:
	env PICTURE_DB=build/smx_tile/6_place.odb PICTURE_WIDTH=600 PICTURE_PNG=runs/smx_tile_place.png $(PICTURE)
	env PICTURE_DB=build/smx_top/5_gplace.odb PICTURE_WIDTH=900 PICTURE_PNG=runs/smx_top_place.png $(PICTURE)
	env PICTURE_DB=build/smx_tile/final.odb PICTURE_VIEW=units PICTURE_WIDTH=700 PICTURE_PNG=runs/smx_tile_units.png $(PICTURE_TILE)
	env PICTURE_DB=build/smx_tile/8_groute.odb PICTURE_VIEW=congestion PICTURE_WIDTH=700 PICTURE_PNG=runs/smx_tile_congestion.png $(PICTURE_TILE)
	env PICTURE_DB=build/smx_top/final.odb PICTURE_WIDTH=900 PICTURE_NETS=1 PICTURE_PNG=runs/smx_top_route.png $(PICTURE)

clean:
	rm -rf build/*
