# Hand-off views of both levels, taken from the final databases
# Nothing here depends on a flow stage's target, so a hand-off never starts one.
# Run it with make -j 2: every session takes one thread.

HANDOFF_BUILD    ?= build/handoff
HANDOFF_CASES    ?= $(HANDOFF_BUILD)/cases
HANDOFF_THREADS  ?= 1
HANDOFF_PLATFORM  = $(FLOW_HOME)/platforms/asap7
HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift bist
HANDOFF_TILE     := $(HANDOFF_BUILD)/smx_tile
HANDOFF_TOP      := $(HANDOFF_BUILD)/smx_top
HANDOFF_WORK     := $(HANDOFF_BUILD)/work
HANDOFF_CHECKS   := $(HANDOFF_BUILD)/checks

HANDOFF_OPENROAD = env PLATFORM_DIR=$(HANDOFF_PLATFORM) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA = env PLATFORM_DIR=$(HANDOFF_PLATFORM) sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# Each session writes its log in the work folder and shows its end if it fails
define handoff_session
@mkdir -p $(HANDOFF_WORK) $(dir $(2))
$(3) > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(1).log; exit 1; }
endef

HANDOFF_TILE_VIEWS := $(addprefix $(HANDOFF_TILE)/,smx_tile.lef smx_tile.gds smx_tile.v smx_tile.spef \
  $(foreach corner,$(HANDOFF_CORNERS),smx_tile_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),smx_tile_$(mode).sdc))
HANDOFF_TOP_VIEWS  := $(addprefix $(HANDOFF_TOP)/,smx_top.gds smx_top.v smx_top.spef \
  $(foreach mode,$(HANDOFF_MODES),smx_top_$(mode).sdc))
HANDOFF_CHECK_FILES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/liberty_$(corner).txt) \
  $(HANDOFF_CHECKS)/gds.txt

.PHONY: handoff handoff-cases
handoff: $(HANDOFF_BUILD)/manifest.txt

# copies
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call handoff_copy,$(HANDOFF_TILE)/smx_tile.lef,$(TILE_BUILD)/smx_tile.lef))
$(eval $(call handoff_copy,$(HANDOFF_TILE)/smx_tile.gds,$(TILE_BUILD)/final.gds))
$(eval $(call handoff_copy,$(HANDOFF_TILE)/smx_tile.v,$(TILE_BUILD)/final.v))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/smx_top.gds,$(TOP_BUILD)/final.gds))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/smx_top.v,$(TOP_BUILD)/final.v))

# parasitics
# One extraction serves every corner, and the corner names are links to it
$(HANDOFF_TILE)/smx_tile.spef: $(TILE_BUILD)/final.spef
	@mkdir -p $(@D)
	cp $< $@
	for corner in $(HANDOFF_CORNERS); do ln -sf $(@F) $(@D)/smx_tile_$$corner.spef; done

$(HANDOFF_TOP)/smx_top.spef: $(TOP_BUILD)/final.odb flow/handoff/extract.tcl
	$(call handoff_session,smx_top_spef,$@,env HANDOFF_DB=$< HANDOFF_SPEF=$@.part $(HANDOFF_OPENROAD) \
	  flow/handoff/extract.tcl)
	mv $@.part $@
	for corner in $(HANDOFF_CORNERS); do ln -sf $(@F) $(@D)/smx_top_$$corner.spef; done

# tile timing models, one session a corner
$(HANDOFF_TILE)/smx_tile_%.lib: $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef constraints/smx_tile.sdc \
  flow/handoff/liberty.tcl flow/handoff/tile_corner.tcl
	$(call handoff_session,smx_tile_$*_lib,$@,env HANDOFF_CORNER=$* HANDOFF_DB=$(TILE_BUILD)/final.odb \
	  HANDOFF_SPEF=$(TILE_BUILD)/final.spef HANDOFF_SDC=constraints/smx_tile.sdc \
	  HANDOFF_VIEWS_SDC=$(HANDOFF_WORK)/smx_tile_$*_views.sdc HANDOFF_LIB=$@.part SMX_SDC_MODE=views \
	  $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl)
	mv $@.part $@

# constraints of each mode
$(HANDOFF_TILE)/smx_tile_%.sdc: $(TILE_BUILD)/final.odb $(HANDOFF_TILE)/smx_tile.spef constraints/smx_tile.sdc \
  flow/handoff/sdc.tcl scripts/sta/libraries.tcl flow/common/constraints.tcl
	$(call handoff_session,smx_tile_$*_sdc,$@,env SIGNOFF_MODE=$* HANDOFF_DB=$(TILE_BUILD)/final.odb \
	  HANDOFF_SPEF=$(HANDOFF_TILE)/smx_tile.spef HANDOFF_SDC=constraints/smx_tile.sdc HANDOFF_OUT=$@.part \
	  $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl)
	mv $@.part $@

$(HANDOFF_TOP)/smx_top_%.sdc: $(TOP_BUILD)/final.odb $(HANDOFF_TOP)/smx_top.spef $(HANDOFF_TILE)/smx_tile_SS.lib \
  constraints/smx_top.sdc flow/handoff/sdc.tcl scripts/sta/libraries.tcl flow/common/constraints.tcl
	$(call handoff_session,smx_top_$*_sdc,$@,env SIGNOFF_MODE=$* HANDOFF_DB=$(TOP_BUILD)/final.odb \
	  HANDOFF_SPEF=$(HANDOFF_TOP)/smx_top.spef HANDOFF_TILE_LIB=$(HANDOFF_TILE)/smx_tile_SS.lib \
	  HANDOFF_SDC=constraints/smx_top.sdc HANDOFF_OUT=$@.part $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl)
	mv $@.part $@

# Check (a): each corner's model against the routed tile at the sampled ports
HANDOFF_PORTS := flow/handoff/ports.tcl
HANDOFF_TILE_PORTS = $(call handoff_session,tile_$(1)_ports,$(2),env HANDOFF_CORNER=$(1) \
  HANDOFF_DB=$(TILE_BUILD)/final.odb HANDOFF_SPEF=$(TILE_BUILD)/final.spef HANDOFF_CSV=$(2) \
  $(HANDOFF_OPENROAD) flow/handoff/tile_ports.tcl)
HANDOFF_MODEL_PORTS = env HANDOFF_LIB=$(1) HANDOFF_NETLIST=$(HANDOFF_TILE)/smx_tile.v HANDOFF_CSV=$(2) \
  HANDOFF_EDIT=$(3) $(HANDOFF_STA) flow/handoff/model_ports.tcl

# The sessions' tables are kept for the bad cases and for a look afterwards
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/tile_$(corner)_ports.csv \
  $(HANDOFF_WORK)/model_$(corner)_ports.csv)

$(HANDOFF_WORK)/tile_%_ports.csv: $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef flow/handoff/tile_ports.tcl \
  flow/handoff/tile_corner.tcl $(HANDOFF_PORTS)
	$(call HANDOFF_TILE_PORTS,$*,$@)

$(HANDOFF_WORK)/model_%_ports.csv: $(HANDOFF_TILE)/smx_tile_%.lib $(HANDOFF_TILE)/smx_tile.v \
  flow/handoff/model_ports.tcl $(HANDOFF_PORTS)
	$(call handoff_session,model_$*_ports,$@,$(call HANDOFF_MODEL_PORTS,$<,$@,))

$(HANDOFF_CHECKS)/liberty_%.txt: $(HANDOFF_WORK)/tile_%_ports.csv $(HANDOFF_WORK)/model_%_ports.csv \
  flow/handoff/compare_ports.py
	@mkdir -p $(@D)
	python3 flow/handoff/compare_ports.py $* $(word 1,$^) $(word 2,$^) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	@tail -n 1 $@

# Check (b): the top's GDS read back, with its tiles and SRAMs against the final DEF
HANDOFF_GDS_CHECK = $(PYTHON_EXE) flow/handoff/gds_check.py --gds $(HANDOFF_TOP)/smx_top.gds \
  --tile-gds $(HANDOFF_TILE)/smx_tile.gds --def $(TOP_BUILD)/final.def --tile-lef $(HANDOFF_TILE)/smx_tile.lef \
  --sram-lef $(HANDOFF_PLATFORM)/lef/fakeram_256x64.lef

$(HANDOFF_CHECKS)/gds.txt: $(HANDOFF_TOP)/smx_top.gds $(HANDOFF_TILE)/smx_tile.gds $(HANDOFF_TILE)/smx_tile.lef \
  $(TOP_BUILD)/final.def flow/handoff/gds_check.py
	@mkdir -p $(@D)
	$(HANDOFF_GDS_CHECK) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	@tail -n 1 $@

# manifest
$(HANDOFF_BUILD)/manifest.txt: $(HANDOFF_TILE_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_CHECK_FILES) flow/handoff/manifest.py
	python3 flow/handoff/manifest.py $(HANDOFF_BUILD) --tile-build $(TILE_BUILD) --top-build $(TOP_BUILD) > $@.part
	mv $@.part $@
	@echo "$@ written"

# Bad cases
# Each case spoils one input of a check, in memory. The check must fail on it,
# with the line that the case expects.
handoff_case = $(call expect_failure,$(1),$(2),$(HANDOFF_CASES))

handoff-cases: $(patsubst tests/cases/%,handoff-case-%,$(wildcard tests/cases/handoff_*))

# A Liberty case edits the model session at SS before the model is read
handoff-case-handoff_liberty_%.tcl: tests/cases/handoff_liberty_%.tcl $(HANDOFF_WORK)/tile_SS_ports.csv \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/smx_tile_$(corner).lib)
	$(call handoff_case,tests/cases/handoff_liberty_$*.tcl,{ \
	  $(call HANDOFF_MODEL_PORTS,$(HANDOFF_TILE)/smx_tile_SS.lib,$(HANDOFF_CASES)/liberty_$*.csv,$<) && \
	  python3 flow/handoff/compare_ports.py SS $(HANDOFF_WORK)/tile_SS_ports.csv $(HANDOFF_CASES)/liberty_$*.csv; })

handoff-case-handoff_gds_%.py: $(HANDOFF_TOP)/smx_top.gds $(HANDOFF_TILE)/smx_tile.gds $(HANDOFF_TILE)/smx_tile.lef
	$(call handoff_case,tests/cases/$(@:handoff-case-%=%),$(HANDOFF_GDS_CHECK) \
	  --edit tests/cases/$(@:handoff-case-%=%))
