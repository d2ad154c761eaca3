# Simulation of the netlists and the RTL beyond the testbench's own runs

# The routed netlists by default, or sign-off's copies of them
SIM_BUILD        ?= build/gatesim
SIM_TILE_NETLIST ?= build/smx_tile/final.v
SIM_TOP_NETLIST  ?= build/smx_top/final.v
SIM_TILE_CHAINS  ?= build/smx_tile/5_scan_chains.txt
SIM_TOP_CHAINS   ?= build/smx_top/5_scan_chains.txt
SIM_TIMEOUT      ?= 1800
SIM_SEED         ?= 1
FLOW_HOME        ?= /opt/orfs/flow

SIM_STAGE    := sh flow/common/stage.sh
SIM_RTL      := $(wildcard rtl/*.sv)
SIM_MODELS   := scripts/sim/cells_extra.v scripts/sim/fakeram_256x64.sv
SIM_CELLS    := $(SIM_BUILD)/cells.v
SIM_TILE     := $(SIM_BUILD)/tile.v
SIM_TOP      := $(SIM_BUILD)/top.v
SIM_TILE_BIN := $(SIM_BUILD)/tile_obj/tile_tb
SIM_TOP_BIN  := $(SIM_BUILD)/top_obj/top_tb
SIM_TOP_BENCH := scripts/sim/top_tb.sv scripts/sim/scan_shift.svh

# Verilator starts every flop and word at random, Icarus at X. The netlists
# are compiled at -O1, which builds the tile bench in 83 s against 134 s at
# Verilator's default -Os and runs it as fast.
SIM_VERILATOR = verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -Iscripts/sim \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
SIM_RANDOM    = +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED)
SIM_ICARUS    = iverilog -g2012 -Iscripts/sim -s top_tb

# Runs a bench into a log. It passes on its line SIM PASS with no ERROR line,
# and a crash or a time-out fails it.
define sim_run
@start=$$(date +%s); \
if ! timeout $(SIM_TIMEOUT) $(2) > $(1) 2>&1; then \
  tail -n 20 $(1); echo "$(1): the simulation stopped before its end"; exit 1; \
fi; \
{ grep -E '^(chain|bank|BIST|ERROR)|strobed' $(1) | head -n 60; } || true; \
if grep -q '^ERROR' $(1) || ! grep -qx 'SIM PASS' $(1); then \
  echo "$(1): FAIL"; exit 1; \
fi; \
echo "$(1): pass in $$(($$(date +%s) - start)) s"
endef

define sim_build
@mkdir -p $(dir $(1))
$(SIM_STAGE) $(1) $(2) -- $(3) > $(1).log 2>&1 || { tail -n 30 $(1).log; exit 1; }
@tail -n 1 $(1).log
endef

# cell models and netlists
.PHONY: sim-cells sim-tile-netlist sim-top-netlist
sim-cells:
	@mkdir -p $(SIM_BUILD)
	$(call sim_build,$(SIM_CELLS),scripts/sim/cells.tcl,env FLOW_HOME=$(FLOW_HOME) CELLS_OUT=$(SIM_CELLS) \
	  yosys -q -c scripts/sim/cells.tcl)

sim-tile-netlist:
	@mkdir -p $(SIM_BUILD)
	@test -f $(SIM_TILE_NETLIST) || { echo "no tile netlist $(SIM_TILE_NETLIST)"; exit 1; }
	$(call sim_build,$(SIM_TILE),$(SIM_TILE_NETLIST) scripts/sim/netlist_prep.tcl,tclsh scripts/sim/netlist_prep.tcl \
	  $(SIM_TILE_NETLIST) $(SIM_TILE))

sim-top-netlist: sim-tile-netlist
	@test -f $(SIM_TOP_NETLIST) || { echo "no top netlist $(SIM_TOP_NETLIST)"; exit 1; }
	$(call sim_build,$(SIM_TOP),$(SIM_TOP_NETLIST) scripts/sim/netlist_prep.tcl,tclsh scripts/sim/netlist_prep.tcl \
	  $(SIM_TOP_NETLIST) $(SIM_TOP))

# benches
.PHONY: sim-tile-bench sim-top-bench
sim-tile-bench: sim-cells sim-tile-netlist
	$(call sim_build,$(SIM_TILE_BIN),scripts/sim/tile_tb.sv scripts/sim/scan_shift.svh $(SIM_TILE) $(SIM_CELLS) \
	  $(SIM_MODELS),$(SIM_VERILATOR) --top-module tile_tb -Mdir $(SIM_BUILD)/tile_obj -o tile_tb \
	  scripts/sim/tile_tb.sv $(SIM_TILE) $(SIM_CELLS) $(SIM_MODELS))

sim-top-bench: sim-cells sim-top-netlist
	$(call sim_build,$(SIM_TOP_BIN),$(SIM_TOP_BENCH) $(SIM_TOP) $(SIM_TILE) $(SIM_CELLS) $(SIM_MODELS), \
	  $(SIM_VERILATOR) --top-module top_tb -Mdir $(SIM_BUILD)/top_obj -o top_tb \
	  scripts/sim/top_tb.sv $(SIM_TOP) $(SIM_TILE) $(SIM_CELLS) $(SIM_MODELS))

# scan shift through every chain of the tile, and of the top with its eight tiles
.PHONY: sim-scan sim-scan-tile sim-scan-top
sim-scan: sim-scan-tile sim-scan-top

sim-scan-tile: sim-tile-bench
	$(call sim_run,$(SIM_BUILD)/scan_tile.log,$(SIM_TILE_BIN) +tile_chains=$(SIM_TILE_CHAINS) $(SIM_RANDOM))

sim-scan-top: sim-top-bench
	$(call sim_run,$(SIM_BUILD)/scan_top.log,$(SIM_TOP_BIN) +test=scan +tile_chains=$(SIM_TILE_CHAINS) \
	  +top_chains=$(SIM_TOP_CHAINS) $(SIM_RANDOM))

# no unknown control output after any reset, on the RTL and then the netlists
.PHONY: sim-four-state sim-four-state-rtl sim-four-state-top
sim-four-state: sim-four-state-rtl sim-four-state-top

sim-four-state-rtl:
	@mkdir -p $(SIM_BUILD)
	$(call sim_build,$(SIM_BUILD)/rtl.vvp,$(SIM_TOP_BENCH) $(SIM_RTL) $(SIM_MODELS),$(SIM_ICARUS) \
	  -o $(SIM_BUILD)/rtl.vvp scripts/sim/top_tb.sv $(SIM_RTL) $(SIM_MODELS))
	$(call sim_run,$(SIM_BUILD)/four_state_rtl.log,vvp -n $(SIM_BUILD)/rtl.vvp +test=reset)

sim-four-state-top: sim-four-state-rtl sim-cells sim-top-netlist
	$(call sim_build,$(SIM_BUILD)/top.vvp,$(SIM_TOP_BENCH) $(SIM_TOP) $(SIM_TILE) $(SIM_CELLS) $(SIM_MODELS), \
	  $(SIM_ICARUS) -o $(SIM_BUILD)/top.vvp scripts/sim/top_tb.sv $(SIM_TOP) $(SIM_TILE) $(SIM_CELLS) $(SIM_MODELS))
	$(call sim_run,$(SIM_BUILD)/four_state_top.log,vvp -n $(SIM_BUILD)/top.vvp +test=reset)

# memory BIST on all 16 banks
.PHONY: sim-bist
sim-bist: sim-top-bench
	$(call sim_run,$(SIM_BUILD)/bist.log,$(SIM_TOP_BIN) +test=bist $(SIM_RANDOM))

# Bad cases
# Each case spoils the tile netlist or gives a bench other plusargs. Its check
# must fail with the line that the case expects.
SIM_CASE_LOG = $(SIM_BUILD)/cases/$(notdir $(1)).log
SIM_CASE_ARGS = $$(grep -v '^\#' $(1))

define sim_expect_failure
@mkdir -p $(SIM_BUILD)/cases
@if timeout $(SIM_TIMEOUT) $(2) > $(call SIM_CASE_LOG,$(1)) 2>&1 && \
    grep -qx 'SIM PASS' $(call SIM_CASE_LOG,$(1)) && ! grep -q '^ERROR' $(call SIM_CASE_LOG,$(1)); then \
  echo "$(1): passed, but it is a bad case"; exit 1; \
fi; \
expected="$$(sed -n 's/^# expect: //p' $(1))"; \
if [ -z "$$expected" ] || ! grep -qF "$$expected" $(call SIM_CASE_LOG,$(1)); then \
  echo "$(1): failed without '$$expected'"; exit 1; \
fi; \
echo "$(1): failed as expected ($$expected)"
endef

.PHONY: sim-cases
sim-cases: $(patsubst tests/cases/%,sim-case-%,$(wildcard tests/cases/sim_*))

SIM_CASE_TILE = $(SIM_BUILD)/cases/$(basename $(1:sim-case-%=%)).v
SIM_CASE_BIN  = $(SIM_BUILD)/cases/$(basename $(1:sim-case-%=%))_obj/tile_tb

sim-case-sim_scan_%.tcl: sim-cells sim-tile-netlist
	@mkdir -p $(SIM_BUILD)/cases
	env NETLIST_EDIT=tests/cases/$(@:sim-case-%=%) CHAIN_LIST=$(SIM_TILE_CHAINS) \
	  tclsh scripts/sim/netlist_prep.tcl $(SIM_TILE_NETLIST) $(call SIM_CASE_TILE,$@)
	$(call sim_build,$(call SIM_CASE_BIN,$@),scripts/sim/tile_tb.sv scripts/sim/scan_shift.svh \
	  $(call SIM_CASE_TILE,$@) $(SIM_CELLS) $(SIM_MODELS),$(SIM_VERILATOR) --top-module tile_tb \
	  -Mdir $(dir $(call SIM_CASE_BIN,$@)) -o tile_tb scripts/sim/tile_tb.sv $(call SIM_CASE_TILE,$@) \
	  $(SIM_CELLS) $(SIM_MODELS))
	$(call sim_expect_failure,tests/cases/$(@:sim-case-%=%),$(call SIM_CASE_BIN,$@) \
	  +tile_chains=$(SIM_TILE_CHAINS) $(SIM_RANDOM))

sim-case-sim_scan_%.args: sim-tile-bench
	$(call sim_expect_failure,tests/cases/$(@:sim-case-%=%),$(SIM_TILE_BIN) +tile_chains=$(SIM_TILE_CHAINS) \
	  $(SIM_RANDOM) $(call SIM_CASE_ARGS,tests/cases/$(@:sim-case-%=%)))

sim-case-sim_four_state_%.args: sim-four-state-rtl
	$(call sim_expect_failure,tests/cases/$(@:sim-case-%=%),vvp -n $(SIM_BUILD)/rtl.vvp +test=reset \
	  $(call SIM_CASE_ARGS,tests/cases/$(@:sim-case-%=%)))

sim-case-sim_bist_%.args: sim-top-bench
	$(call sim_expect_failure,tests/cases/$(@:sim-case-%=%),$(SIM_TOP_BIN) +test=bist $(SIM_RANDOM) \
	  $(call SIM_CASE_ARGS,tests/cases/$(@:sim-case-%=%)))

.PHONY: sim
sim: sim-scan sim-four-state sim-bist

# RTL faults that the bench must catch
# Each case is a patch to the RTL that names, in a line '# run: NAME', the bench
# run that must fail on it. The patch must apply exactly, and the run passes
# only on its line BENCH PASS with no ERROR line.
BENCH_CASE_DIR   = $(SIM_BUILD)/bench_cases/$(basename $(1))
BENCH_CASE_FILES = scripts/sim/cells_extra.v scripts/sim/fakeram_256x64.sv tb/smx_tb_pkg.sv rtl/*.sv \
  tb/smx_ref_model.sv tb/smx_tb.sv
BENCH_VERDICT    = awk '{ print } /^BENCH PASS$$/ { passed = 1 } /^ERROR/ { failed = 1 } END { exit !(passed && !failed) }'

.PHONY: bench-cases
bench-cases: $(patsubst tests/cases/%,bench-case-%,$(wildcard tests/cases/bench_*.patch))

bench-case-%.patch:
	rm -rf $(call BENCH_CASE_DIR,$*)
	mkdir -p $(call BENCH_CASE_DIR,$*)
	cp -r rtl tb scripts $(call BENCH_CASE_DIR,$*)/
	patch -s --fuzz=0 -d $(call BENCH_CASE_DIR,$*) -p1 < tests/cases/$*.patch
	cd $(call BENCH_CASE_DIR,$*) && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module smx_tb -Mdir obj $(BENCH_CASE_FILES) > build.log 2>&1 || { tail -n 30 build.log; exit 1; }
	$(call expect_failure,tests/cases/$*.patch,$(call BENCH_CASE_DIR,$*)/obj/Vsmx_tb \
	  +test=$$(sed -n 's/^# run: //p' tests/cases/$*.patch) | $(BENCH_VERDICT),$(SIM_BUILD)/cases)
