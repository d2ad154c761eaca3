# Checks of our own beyond sign-off: flat timing, IR per tile placement, final layout targets

FLOW_HOME   ?= /opt/orfs/flow
STA_BUILD   ?= build/sta
STA_PLATFORM = $(FLOW_HOME)/platforms/asap7
STA_THREADS ?= 2
STA_OPENROAD = env PLATFORM_DIR=$(STA_PLATFORM) FLOW_COMMON=flow/common QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -threads $(STA_THREADS) -exit

# Inputs are the sign-off runs' final netlists, SPEF and databases. With
# STA_STAGE=placed they are the placed databases, and every figure is an
# estimate. Set STA_CLOCK_TREE=1 for databases taken after the clock tree.
STA_STAGE ?= final
ifeq ($(STA_STAGE),placed)
STA_CLOCK_TREE ?= 0
STA_TILE_RUN ?= $(STA_BUILD)/placed/smx_tile
STA_TOP_RUN  ?= $(STA_BUILD)/placed/smx_top
STA_TILE_DB  ?= build/smx_tile/6_place.odb
STA_TOP_DB   ?= build/smx_top/5_gplace.odb
IR_TILE_SPEF ?=
IR_TOP_SPEF  ?=
else ifeq ($(STA_STAGE),final)
STA_CLOCK_TREE = 1
STA_TILE_RUN ?= build/signoff/smx_tile
STA_TOP_RUN  ?= build/signoff/smx_top
STA_TILE_DB  ?= build/smx_tile/final.odb
STA_TOP_DB   ?= build/smx_top/final.odb
IR_TILE_SPEF ?= $(STA_TILE_RUN)/parasitics/TT.spef
IR_TOP_SPEF  ?= $(STA_TOP_RUN)/parasitics/TT.spef
else
$(error STA_STAGE is $(STA_STAGE), not final or placed)
endif

# flat timing
# A % in a SPEF path stands for the corner.
STA_TILE_NETLIST ?= $(STA_TILE_RUN)/layout/final.v
STA_TOP_NETLIST  ?= $(STA_TOP_RUN)/layout/final.v
STA_TILE_SPEF    ?= $(STA_TILE_RUN)/parasitics/%.spef
STA_TOP_SPEF     ?= $(STA_TOP_RUN)/parasitics/%.spef
STA_SDC          ?= constraints/smx_top.sdc
STA_MODES        ?= func shift bist
STA_CORNERS      ?= SS FF
STA_FLAT         := $(STA_BUILD)/flat/$(STA_STAGE)
STA_SESSIONS     := $(foreach mode,$(STA_MODES),$(foreach corner,$(STA_CORNERS),$(mode)_$(corner)))

# One sta session for each mode and corner, since several corners in one
# session mix their clock latencies.
STA_SESSION = env PLATFORM_DIR=$(STA_PLATFORM) SIGNOFF_MODE=$(1) STA_CORNER=$(2) STA_STAGE=$(STA_STAGE) \
  STA_CLOCK_TREE=$(STA_CLOCK_TREE) \
  STA_TOP_NETLIST=$(STA_TOP_NETLIST) STA_TILE_NETLIST=$(STA_TILE_NETLIST) \
  STA_TOP_SPEF=$(subst %,$(2),$(STA_TOP_SPEF)) STA_TILE_SPEF=$(subst %,$(2),$(STA_TILE_SPEF)) \
  STA_SDC=$(STA_SDC) STA_REPORT=$(3).rpt STA_ROW=$(3).csv STA_EDIT=$(4) \
  sta -no_init -no_splash -threads 1 -exit scripts/sta/flat_timing.tcl

$(STA_FLAT)/%.csv: $(STA_TOP_NETLIST) $(STA_TILE_NETLIST) $(STA_SDC) scripts/sta/flat_timing.tcl scripts/sta/libraries.tcl \
  $(subst %,SS,$(STA_TOP_SPEF) $(STA_TILE_SPEF)) $(subst %,FF,$(STA_TOP_SPEF) $(STA_TILE_SPEF))
	@mkdir -p $(@D)
	rm -f $@
	$(call STA_SESSION,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(basename $@)) > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }

# The tile alone in each mode and corner, for its hold between registers
STA_TILE_SDC ?= constraints/smx_tile.sdc
$(STA_FLAT)/tile_%.csv: $(STA_TILE_NETLIST) $(STA_TILE_SDC) scripts/sta/tile_timing.tcl \
  $(subst %,SS,$(STA_TILE_SPEF)) $(subst %,FF,$(STA_TILE_SPEF))
	@mkdir -p $(@D)
	rm -f $@
	env PLATFORM_DIR=$(STA_PLATFORM) SIGNOFF_MODE=$(firstword $(subst _, ,$*)) STA_CORNER=$(lastword $(subst _, ,$*)) \
	  STA_STAGE=$(STA_STAGE) STA_CLOCK_TREE=$(STA_CLOCK_TREE) STA_TILE_NETLIST=$(STA_TILE_NETLIST) \
	  STA_TILE_SDC=$(STA_TILE_SDC) \
	  STA_TILE_SPEF=$(subst %,$(lastword $(subst _, ,$*)),$(STA_TILE_SPEF)) STA_REPORT=$(basename $@).rpt STA_ROW=$@ \
	  sta -no_init -no_splash -threads 1 -exit scripts/sta/tile_timing.tcl > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }

.PHONY: flat-timing
flat-timing: $(foreach session,$(STA_SESSIONS),$(STA_FLAT)/$(session).csv $(STA_FLAT)/tile_$(session).csv)
	tclsh scripts/sta/flat_summary.tcl $(STA_FLAT) "$(STA_MODES)" "$(STA_CORNERS)" | tee $(STA_FLAT)/summary.txt

# Placed netlists, and the placement's wire estimate as SPEF, laid out like a
# sign-off run. The estimate has one set of wires, so every corner gets it.
# The netlist's recipe writes the SPEF too.
define sta_placed_rule
$(STA_BUILD)/placed/$(1)/parasitics/SS.spef $(STA_BUILD)/placed/$(1)/parasitics/FF.spef: \
  $(STA_BUILD)/placed/$(1)/layout/final.v
	test -e $$@

$(STA_BUILD)/placed/$(1)/layout/final.v: $(2) scripts/sta/placed_netlist.tcl
	@mkdir -p $(STA_BUILD)/placed/$(1)/layout $(STA_BUILD)/placed/$(1)/parasitics
	env PLATFORM_DIR=$(STA_PLATFORM) STA_DB=$(2) STA_NETLIST=$(STA_BUILD)/placed/$(1)/layout/final.v \
	  STA_SPEF=$(STA_BUILD)/placed/$(1)/parasitics/SS.spef \
	  openroad -no_init -no_splash -threads 1 -exit -log $(STA_BUILD)/placed/$(1)/placed_netlist.log \
	  scripts/sta/placed_netlist.tcl
	cp $(STA_BUILD)/placed/$(1)/parasitics/SS.spef $(STA_BUILD)/placed/$(1)/parasitics/FF.spef
endef
ifeq ($(STA_STAGE),placed)
$(eval $(call sta_placed_rule,smx_tile,$(STA_TILE_DB)))
$(eval $(call sta_placed_rule,smx_top,$(STA_TOP_DB)))
endif

# IR per placement
# Peak-load power times 1.25 at the typical corner, where sign-off judges
# static IR. Each instance draws what the power table of its level gives it:
# sign-off's table of the workload run for the final databases, and a
# vectorless table for the placed ones, whose figures are estimates.
IR_CORNER   ?= TT
IR_SCALE    ?= 1.25
IR_ACTIVITY ?= 0.5
IR_SRAM_MW  ?= 2.0
IR_BUMPS    ?= build/smx_top/bumps.csv
STA_IR      := $(STA_BUILD)/ir/$(STA_STAGE)
ifeq ($(STA_STAGE),final)
IR_TILE_POWER ?= $(STA_TILE_RUN)/power/instances.tsv
IR_TOP_POWER  ?= $(STA_TOP_RUN)/power/instances.tsv
else
IR_TILE_POWER ?= $(STA_IR)/tile_power.tsv
IR_TOP_POWER  ?= $(STA_IR)/top_power.tsv
endif
STA_IR_ENV = env IR_CORNER=$(IR_CORNER) IR_SCALE=$(IR_SCALE) IR_EDIT=$(1) IR_OUT=$(2)
STA_IR_TILE = $(call STA_IR_ENV,$(1),$(2)) IR_DB=$(STA_TILE_DB) IR_POWER=$(IR_TILE_POWER) \
  $(STA_OPENROAD) scripts/sta/ir_tile.tcl
STA_IR_TOP = $(call STA_IR_ENV,$(1),$(2)) IR_DB=$(STA_TOP_DB) IR_POWER=$(IR_TOP_POWER) IR_SRAM_MW=$(IR_SRAM_MW) \
  IR_BUMPS=$(IR_BUMPS) IR_TILE_RESULT=$(STA_IR)/tile.csv $(STA_OPENROAD) scripts/sta/ir_top.tcl

# The vectorless tables read Liberty in a session of their own, because the
# grid analysis adds the Liberty power of every cell to the power it is given.
$(STA_IR)/%_power.tsv: scripts/sta/ir_vectorless.tcl
	@mkdir -p $(@D)
	rm -f $@
	env IR_CORNER=$(IR_CORNER) IR_ACTIVITY=$(IR_ACTIVITY) IR_POWER=$@ \
	  IR_DB=$(if $(filter tile,$*),$(STA_TILE_DB),$(STA_TOP_DB)) \
	  IR_SDC=constraints/smx_$*.sdc IR_SPEF=$(if $(filter tile,$*),$(IR_TILE_SPEF),$(IR_TOP_SPEF)) \
	  $(STA_OPENROAD) scripts/sta/ir_vectorless.tcl > $(@D)/$*_power.log 2>&1 || { tail -5 $(@D)/$*_power.log; exit 1; }

$(STA_IR)/tile.csv: $(STA_TILE_DB) $(IR_TILE_POWER) scripts/sta/ir_tile.tcl scripts/sta/ir_power.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(call STA_IR_TILE,,$(@D)) > $(@D)/tile.log 2>&1 || { tail -5 $(@D)/tile.log; exit 1; }

.PHONY: ir-per-placement
ir-per-placement: $(STA_IR)/tile.csv $(STA_TOP_DB) $(IR_TOP_POWER) $(IR_BUMPS) scripts/sta/ir_top.tcl
	status=0; $(call STA_IR_TOP,,$(STA_IR)) > $(STA_IR)/top.log 2>&1 || status=$$?; \
	  { sed -n '/^static IR per tile placement/,$$p' $(STA_IR)/top.log | grep -v '^Error' || true; }; \
	  if [ $$status -ne 0 ]; then grep '^Error' $(STA_IR)/top.log; exit 1; fi

# Picture of the top's drop from the last ir-per-placement run (generated, committed)
IR_PICTURE ?= runs/smx_top_ir.png
.PHONY: ir-picture
ir-picture: scripts/sta/ir_picture.py
	python3 scripts/sta/ir_picture.py --results $(STA_IR) --bumps $(IR_BUMPS) --out $(IR_PICTURE)

# final layout targets
# The floorplan checks run on the final databases as they stand, and on the
# placed tile for the utilisation that fixes its outline. Our own script adds
# what they leave out. A log without its closing line fails the table.
STA_TILE_PLACED_DB ?= build/smx_tile/6_place.odb
STA_LAYOUT         := $(STA_BUILD)/layout/$(STA_STAGE)
STA_FLOORPLAN = env FLOW_COMMON=flow/common PLATFORM_DIR=$(STA_PLATFORM) QT_QPA_PLATFORM=offscreen \
  TILE_RTLIL=$(TILE_RTLIL) TOP_RTLIL=$(TOP_RTLIL) CHECK_BUMPS=$(IR_BUMPS) \
  openroad -no_init -no_splash -threads 1 -exit
STA_TARGETS = env LAYOUT_LEVEL=$(1) LAYOUT_DB=$(if $(filter tile,$(1)),$(STA_TILE_DB),$(STA_TOP_DB)) LAYOUT_EDIT=$(2) \
  $(STA_FLOORPLAN) scripts/sta/layout_targets.tcl

.PHONY: layout-targets
layout-targets: $(STA_TILE_DB) $(STA_TOP_DB) $(STA_TILE_PLACED_DB)
	@mkdir -p $(STA_LAYOUT)
	-env CHECK_DB=$(STA_TILE_PLACED_DB) $(STA_FLOORPLAN) scripts/check_floorplan.tcl > $(STA_LAYOUT)/tile_placed.log 2>&1
	-env CHECK_DB=$(STA_TILE_DB) $(STA_FLOORPLAN) scripts/check_floorplan.tcl > $(STA_LAYOUT)/tile_final.log 2>&1
	-env CHECK_DB=$(STA_TOP_DB) CHECK_MODE=top $(STA_FLOORPLAN) scripts/check_floorplan.tcl > $(STA_LAYOUT)/top_final.log 2>&1
	-$(call STA_TARGETS,tile,) > $(STA_LAYOUT)/tile_targets.log 2>&1
	-$(call STA_TARGETS,top,) > $(STA_LAYOUT)/top_targets.log 2>&1
	tclsh scripts/sta/layout_summary.tcl $(STA_LAYOUT) constraints/smx_tile.sdc constraints/smx_top.sdc \
	  | tee $(STA_LAYOUT)/summary.txt

# Bad cases
# Each case spoils one input, in memory. The check must fail on it, with the
# line that the case expects.
STA_CASES := $(STA_BUILD)/cases/$(STA_STAGE)

sta_case = $(call expect_failure,$(1),$(2),$(STA_CASES))

.PHONY: sta-cases
sta-cases: $(patsubst tests/cases/%,sta-case-%,$(wildcard tests/cases/sta_*))

sta-case-sta_flat_%.tcl: $(STA_TOP_NETLIST) $(STA_TILE_NETLIST) $(subst %,SS,$(STA_TOP_SPEF) $(STA_TILE_SPEF)) \
  $(STA_FLAT)/tile_func_SS.csv
	@rm -rf $(STA_CASES)/flat_$* && mkdir -p $(STA_CASES)/flat_$*
	@cp $(STA_FLAT)/tile_func_SS.csv $(STA_CASES)/flat_$*/
	$(call sta_case,tests/cases/sta_flat_$*.tcl,{ \
	  $(call STA_SESSION,func,SS,$(STA_CASES)/flat_$*/func_SS,tests/cases/sta_flat_$*.tcl); \
	  tclsh scripts/sta/flat_summary.tcl $(STA_CASES)/flat_$* func SS; })

sta-case-sta_ir_%.tcl: $(STA_IR)/tile.csv
	@mkdir -p $(STA_CASES)/ir_$*
	$(call sta_case,tests/cases/sta_ir_$*.tcl,$(call STA_IR_TOP,tests/cases/sta_ir_$*.tcl,$(STA_CASES)/ir_$*))

# The floorplan check on the final tile, where the scan ports have their buffers
sta-case-sta_floorplan_tile_%.tcl:
	$(call sta_case,tests/cases/sta_floorplan_tile_$*.tcl,\
	  env CHECK_DB=$(STA_TILE_DB) CHECK_EDIT=tests/cases/sta_floorplan_tile_$*.tcl $(STA_FLOORPLAN) scripts/check_floorplan.tcl)

sta-case-sta_layout_tile_%.tcl:
	$(call sta_case,tests/cases/sta_layout_tile_$*.tcl,$(call STA_TARGETS,tile,tests/cases/sta_layout_tile_$*.tcl))

sta-case-sta_layout_top_%.tcl:
	$(call sta_case,tests/cases/sta_layout_top_$*.tcl,$(call STA_TARGETS,top,tests/cases/sta_layout_top_$*.tcl))
