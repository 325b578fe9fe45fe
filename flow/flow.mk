# ==============================================================================
# flow.mk
# Stage rules of the engine and the top
# ==============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELLS    = $(KIT)/sg13g2_stdcell
SRAMS    = $(KIT)/sg13g2_sram
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF = $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM)/lef/sg13g2_stdcell.lef

# The platform's LEF of an SRAM where it has one, as sign-off reads it
sram_lef = $(firstword $(wildcard $(PLATFORM)/lef/$(1).lef) $(SRAMS)/lef/$(1).lef)
# The platform's copy of the cells' Liberty, which sign-off reads too
CELL_LIB = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

ENGINE_SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_SRAMS    = RM_IHPSG13_1P_512x64_c2_bm_bist
CORNERS      = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

WRAPPERS   = rtl/eddy_sram_ring.sv rtl/eddy_sram_state.sv rtl/eddy_sram_bank.sv \
             rtl/eddy_clock_gate.sv rtl/eddy_sync.sv rtl/eddy_reset_sync.sv
ENGINE_RTL ?= rtl/eddy_engine.sv $(sort $(wildcard rtl/eng_*.sv)) $(WRAPPERS)
TOP_RTL    ?= rtl/eddy_pic.sv $(sort $(wildcard rtl/top_*.sv)) $(WRAPPERS)

ENGINE_SDC = constraints/eddy_engine.sdc
TOP_SDC    = constraints/eddy_pic.sdc

ENG = build/eddy_engine
TOP = build/eddy_pic
ABS = $(ENG)/abstract
LAYOUT_ABS = $(ABS)/layout

COMMON_TCL = flow/common.tcl

# ------------------------------------------------------------------------------
# Input sums
# ------------------------------------------------------------------------------

# A stage is redone only when the content of its inputs changes, not their
# dates: the inputs are hashed into a .sum file, which is rewritten only when
# the hash differs, and the stage depends on that file.
# $(call input_sum,SUM_FILE,INPUT_FILES,SETTINGS_TEXT)
define input_sum
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | cut -d' ' -f1; echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "inputs changed: $$@"; fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Engine synthesis
# ------------------------------------------------------------------------------

ENGINE_SYN_LIBS = $(CELL_LIB) $(foreach m,$(ENGINE_SRAMS),$(SRAMS)/lib/$(m)_slow_1p08V_125C.lib)
ENGINE_SYN_LEFS = $(CELL_LEF) $(foreach m,$(ENGINE_SRAMS),$(call sram_lef,$(m)))

$(eval $(call input_sum,$(ENG)/synth.sum,$(ENGINE_RTL) $(ENGINE_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_DONT_USE)))

$(ENG)/synth.v: $(ENG)/synth.sum
	SYN_RTL="$(ENGINE_RTL)" SYN_SDC=$(ENGINE_SDC) SYN_LIBS="$(ENGINE_SYN_LIBS)" \
	SYN_LEFS="$(ENGINE_SYN_LEFS)" SYN_TECH_LEF=$(TECH_LEF) SYN_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH) $(SYNTH_SCRIPT) eddy_engine $(ENG) > $(ENG)/synth.log 2>&1 || { tail -20 $(ENG)/synth.log; exit 1; }
	tail -12 $(ENG)/synth.log

.PHONY: synth-engine
synth-engine: $(ENG)/synth.v

# ------------------------------------------------------------------------------
# Engine layout
# ------------------------------------------------------------------------------

ENGINE_TCL = $(COMMON_TCL) flow/engine/setup.tcl

# $(call layout_stage,LEVEL_DIR,FLOW_DIR,SDC,STAGE,PREVIOUS_RESULT,EXTRA_INPUTS)
define layout_stage
$(eval $(call input_sum,$(1)/$(4).sum,$(5) $(3) $(COMMON_TCL) flow/$(2)/setup.tcl flow/$(2)/$(4).tcl $(6),$(THREADS)))
$(1)/$(4).odb: $(1)/$(4).sum
	OUT_DIR=$(1) NETLIST=$(1)/synth.v SDC_FILE=$(3) SDC_SCAN_FREE=1 ENGINE_ABSTRACT=$(ABS) ENGINE_VIEWS=$(LAYOUT_ABS) \
	$(PNR) $(PNR_LOG) $(1)/$(4).log flow/$(2)/$(4).tcl > /dev/null || { tail -20 $(1)/$(4).log; exit 1; }
endef

ENGINE_STAGES = floorplan scan_swap pdn global_place scan_stitch detail_place cts global_route detail_route eco
$(eval $(call layout_stage,$(ENG),engine,$(ENGINE_SDC),floorplan,$(ENG)/synth.v))
$(eval $(call layout_stage,$(ENG),engine,$(ENGINE_SDC),scan_swap,$(ENG)/floorplan.odb))
$(eval $(call layout_stage,$(ENG),engine,$(ENGINE_SDC),pdn,$(ENG)/scan_swap.odb))
$(eval $(call layout_stage,$(ENG),engine,$(ENGINE_SDC),global_place,$(ENG)/pdn.odb))
$(eval $(call layout_stage,$(ENG),engine,$(ENGINE_SDC),scan_stitch,$(ENG)/global_place.odb))
$(eval $(call layout_stage,$(ENG),engine,$(ENGINE_SDC),detail_place,$(ENG)/scan_stitch.odb))

$(ENG)/placed.def: $(ENG)/detail_place.odb
	@test -s $@

$(eval $(call layout_stage,$(ENG),engine,$(ENGINE_SDC),cts,$(ENG)/detail_place.odb))
$(eval $(call layout_stage,$(ENG),engine,$(ENGINE_SDC),global_route,$(ENG)/cts.odb))
$(eval $(call layout_stage,$(ENG),engine,$(ENGINE_SDC),detail_route,$(ENG)/global_route.odb))
$(eval $(call layout_stage,$(ENG),engine,$(ENGINE_SDC),eco,$(ENG)/detail_route.odb))

$(eval $(call layout_stage,$(ENG),engine,$(ENGINE_SDC),final,$(ENG)/eco.odb))

$(ENG)/final.def: $(ENG)/final.odb
	@test -s $@

ENGINE_PICTURE_LEFS = $(TECH_LEF) $(CELL_LEF) $(foreach m,$(ENGINE_SRAMS),$(call sram_lef,$(m)))

$(ENG)/placed.png: $(ENG)/placed.def scripts/picture.tcl
	PICTURE_DEF=$< PICTURE_LEFS="$(ENGINE_PICTURE_LEFS)" PICTURE_PNG=$@ \
	$(VIEWER) scripts/picture.tcl > $(ENG)/picture.log 2>&1 || { tail -5 $(ENG)/picture.log; exit 1; }

.PHONY: place-engine
place-engine: $(ENG)/placed.def $(ENG)/placed.png
	@cat $(ENG)/global_place.figures $(ENG)/detail_place.figures $(ENG)/scan_chains.txt

# The clock tree and the routes, judged at global route before detailed routing
.PHONY: cts-engine global-route-engine route-engine
cts-engine: $(ENG)/cts.odb
	@cat $(ENG)/cts.figures
global-route-engine: $(ENG)/global_route.odb
	@cat $(ENG)/cts.figures $(ENG)/global_route.figures
route-engine: $(ENG)/eco.odb
	@cat $(ENG)/cts.figures $(ENG)/global_route.figures $(ENG)/detail_route.figures $(ENG)/eco.figures

# ------------------------------------------------------------------------------
# GDS of a routed level
# ------------------------------------------------------------------------------

# Bit-cell corners and taps of the SRAMs carry no shapes of their own
GDS_EMPTY_OK = RM_IHPSG13_2P_BITKIT,RM_IHPSG13_1P_BITKIT
GDS_MAP      = $(PLATFORM)/sg13g2.map
CELL_GDS     = $(CELLS)/gds/sg13g2_stdcell.gds
sram_gds     = $(SRAMS)/gds/$(1).gds
GDS_WRITER   = env TMPDIR=/tmp $(PYTHON_EXE) flow/def2gds.py

ENGINE_GDS_IN = $(CELL_GDS) $(foreach m,$(ENGINE_SRAMS),$(call sram_gds,$(m)))

$(ENG)/final.gds: $(ENG)/final.def flow/def2gds.py
	$(GDS_WRITER) --def $< --map $(GDS_MAP) --top eddy_engine --out $@ \
	    --lef $(ENGINE_PICTURE_LEFS) --gds $(ENGINE_GDS_IN) --allow-empty $(GDS_EMPTY_OK) \
	    > $(ENG)/gds.log 2>&1 || { tail -5 $(ENG)/gds.log; exit 1; }
	tail -1 $(ENG)/gds.log

$(ENG)/routed.png: $(ENG)/final.def scripts/picture.tcl
	PICTURE_DEF=$< PICTURE_LEFS="$(ENGINE_PICTURE_LEFS)" PICTURE_PNG=$@ \
	$(VIEWER) scripts/picture.tcl > $(ENG)/picture_routed.log 2>&1 || { tail -5 $(ENG)/picture_routed.log; exit 1; }

.PHONY: final-engine
final-engine: $(ENG)/final.gds $(ABS)/eddy_engine.lef
	@cat $(ENG)/final.figures

# ------------------------------------------------------------------------------
# Engine abstract
# ------------------------------------------------------------------------------

$(eval $(call input_sum,$(ABS)/abstract.sum,$(ENG)/final.odb $(ENGINE_SDC) $(ENGINE_TCL) flow/engine/abstract.tcl,$(CORNERS)))

# Sign-off's views and the top's layout views, one corner and set a session
SIGNOFF_LIBS = $(foreach c,$(CORNERS),$(ABS)/eddy_engine_$(c).lib)
LAYOUT_LIBS  = $(foreach c,$(CORNERS),$(LAYOUT_ABS)/eddy_engine_$(c).lib)

$(ABS)/eddy_engine.lef: $(ABS)/abstract.sum
	@mkdir -p $(ABS)
	for set in signoff layout; do \
	    for corner in $(CORNERS); do \
	        OUT_DIR=$(ENG) SDC_FILE=$(ENGINE_SDC) SDC_NO_DRIVERS=1 VIEW_SET=$$set VIEW_CORNER=$$corner \
	        $(PNR) $(PNR_LOG) $(ABS)/abstract_$${set}_$$corner.log flow/engine/abstract.tcl > /dev/null \
	        || { tail -20 $(ABS)/abstract_$${set}_$$corner.log; exit 1; }; \
	    done; \
	done

$(SIGNOFF_LIBS) $(LAYOUT_LIBS): $(ABS)/eddy_engine.lef
	@test -s $@

.PHONY: abstract-engine
abstract-engine: $(ABS)/eddy_engine.lef

# ------------------------------------------------------------------------------
# Engine checks for CI
# ------------------------------------------------------------------------------

$(ENG)/checks.ok: $(ENG)/detail_place.odb flow/engine/checks.tcl
	OUT_DIR=$(ENG) SDC_FILE=$(ENGINE_SDC) CHECK_STAGE=detail_place \
	$(PNR) $(PNR_LOG) $(ENG)/checks.log flow/engine/checks.tcl > /dev/null || { grep -E '^(FAIL|checks)' $(ENG)/checks.log; exit 1; }
	grep -E '^(FAIL|checks)' $(ENG)/checks.log
	touch $@

$(ENG)/equivalence.ok: $(ENG)/detail_place.odb $(ENG)/synth.v
	EQ_DIR=$(ENG)/equivalence EQ_TOP=eddy_engine EQ_NETLIST=$(ENG)/placed.v EQ_STAGES=$(ENG)/stages \
	EQ_RTL="$(ENGINE_RTL)" EQ_LIBS="$(ENGINE_SYN_LIBS)" EQ_CLOCKS=clk EQ_RESET=rst_n \
	$(EQUIVALENCE)
	touch $@

$(ENG)/floorplan_check.ok: $(ENG)/placed.def scripts/check_floorplan.tcl $(ENGINE_TCL)
	CHECK_DEF=$(ENG)/placed.def CHECK_LEVEL=engine CHECK_LEFS="$(ENGINE_PICTURE_LEFS)" \
	OUT_DIR=$(ENG) SDC_FILE=$(ENGINE_SDC) \
	$(CHECKER) scripts/check_floorplan.tcl > $(ENG)/floorplan_check.log 2>&1 || { grep -E '^(MISS|ok|floorplan)' $(ENG)/floorplan_check.log; exit 1; }
	grep -E '^(MISS|ok|floorplan)' $(ENG)/floorplan_check.log
	touch $@

.PHONY: ci-flow
ci-flow: $(ENG)/checks.ok $(ENG)/equivalence.ok $(ENG)/floorplan_check.ok

# A check is seen to fail on a deliberately bad floorplan
.PHONY: check-floorplan-bad
check-floorplan-bad:
	! CHECK_DEF=tests/cases/floorplan_bad/bad.def CHECK_LEVEL=engine \
	  CHECK_LEFS="$(ENGINE_PICTURE_LEFS)" \
	  OUT_DIR=/tmp SDC_FILE=$(ENGINE_SDC) $(CHECKER) scripts/check_floorplan.tcl

# ------------------------------------------------------------------------------
# Top synthesis, with the engine as a hardened block
# ------------------------------------------------------------------------------

# The top's synthesis and layout read the engine's layout views, not sign-off's
ABS_LIBS = $(LAYOUT_LIBS)
TOP_SYN_LIBS = $(CELL_LIB) $(SRAMS)/lib/$(TOP_SRAMS)_slow_1p08V_125C.lib $(LAYOUT_ABS)/eddy_engine_slow_1p08V_125C.lib
TOP_SYN_LEFS = $(CELL_LEF) $(call sram_lef,$(TOP_SRAMS)) $(ABS)/eddy_engine.lef

$(eval $(call input_sum,$(TOP)/synth.sum,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(ABS)/eddy_engine.lef $(ABS_LIBS),$(SYNTH_DONT_USE)))

$(TOP)/synth.v: $(TOP)/synth.sum
	SYN_RTL="$(TOP_RTL)" SYN_SDC=$(TOP_SDC) SYN_LIBS="$(TOP_SYN_LIBS)" \
	SYN_LEFS="$(TOP_SYN_LEFS)" SYN_TECH_LEF=$(TECH_LEF) SYN_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH) $(SYNTH_SCRIPT) eddy_pic $(TOP) > $(TOP)/synth.log 2>&1 || { tail -20 $(TOP)/synth.log; exit 1; }
	tail -12 $(TOP)/synth.log

.PHONY: synth-top
synth-top: $(TOP)/synth.v

# ------------------------------------------------------------------------------
# Top layout
# ------------------------------------------------------------------------------

# Every stage hashes the engine views it reads: setup.tcl reads the LEF for
# the die size, the stages to detailed placement time the slow corner, and
# those from the clock tree on the slow and fast corners.
TOP_VIEWS       = $(ABS)/eddy_engine.lef $(ABS_LIBS)
TOP_PLACE_VIEWS = $(ABS)/eddy_engine.lef $(LAYOUT_ABS)/eddy_engine_slow_1p08V_125C.lib
TOP_HOLD_VIEWS  = $(TOP_PLACE_VIEWS) $(LAYOUT_ABS)/eddy_engine_fast_1p32V_m40C.lib

$(eval $(call layout_stage,$(TOP),top,$(TOP_SDC),floorplan,$(TOP)/synth.v,$(TOP_VIEWS)))
$(eval $(call layout_stage,$(TOP),top,$(TOP_SDC),scan_swap,$(TOP)/floorplan.odb,$(TOP_PLACE_VIEWS)))
$(eval $(call layout_stage,$(TOP),top,$(TOP_SDC),pdn,$(TOP)/scan_swap.odb,$(TOP_PLACE_VIEWS)))
$(eval $(call layout_stage,$(TOP),top,$(TOP_SDC),global_place,$(TOP)/pdn.odb,$(TOP_PLACE_VIEWS)))
$(eval $(call layout_stage,$(TOP),top,$(TOP_SDC),scan_stitch,$(TOP)/global_place.odb,$(TOP_PLACE_VIEWS)))
$(eval $(call layout_stage,$(TOP),top,$(TOP_SDC),detail_place,$(TOP)/scan_stitch.odb,$(TOP_PLACE_VIEWS)))

$(TOP)/placed.def: $(TOP)/detail_place.odb
	@test -s $@

$(eval $(call layout_stage,$(TOP),top,$(TOP_SDC),cts,$(TOP)/detail_place.odb,$(TOP_HOLD_VIEWS)))
$(eval $(call layout_stage,$(TOP),top,$(TOP_SDC),test_hold,$(TOP)/cts.odb,$(TOP_HOLD_VIEWS)))
$(eval $(call layout_stage,$(TOP),top,$(TOP_SDC),global_route,$(TOP)/test_hold.odb,$(TOP_HOLD_VIEWS)))
$(eval $(call layout_stage,$(TOP),top,$(TOP_SDC),detail_route,$(TOP)/global_route.odb,$(TOP_HOLD_VIEWS)))
$(eval $(call layout_stage,$(TOP),top,$(TOP_SDC),eco,$(TOP)/detail_route.odb,$(TOP_HOLD_VIEWS)))
$(eval $(call layout_stage,$(TOP),top,$(TOP_SDC),final,$(TOP)/eco.odb,$(TOP_HOLD_VIEWS)))

$(TOP)/final.def: $(TOP)/final.odb
	@test -s $@

TOP_PICTURE_LEFS = $(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(TOP_SRAMS)) $(ABS)/eddy_engine.lef

# The engines come in as the routed engine's own GDS
TOP_GDS_IN = $(CELL_GDS) $(call sram_gds,$(TOP_SRAMS)) $(ENG)/final.gds

$(TOP)/final.gds: $(TOP)/final.def $(ENG)/final.gds flow/def2gds.py
	$(GDS_WRITER) --def $< --map $(GDS_MAP) --top eddy_pic --out $@ \
	    --lef $(TOP_PICTURE_LEFS) --gds $(TOP_GDS_IN) --allow-empty $(GDS_EMPTY_OK) \
	    > $(TOP)/gds.log 2>&1 || { tail -5 $(TOP)/gds.log; exit 1; }
	tail -1 $(TOP)/gds.log

$(TOP)/routed.png: $(TOP)/final.def scripts/picture.tcl
	PICTURE_DEF=$< PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_PNG=$@ \
	$(VIEWER) scripts/picture.tcl > $(TOP)/picture_routed.log 2>&1 || { tail -5 $(TOP)/picture_routed.log; exit 1; }

.PHONY: cts-top global-route-top route-top final-top
cts-top: $(TOP)/cts.odb
	@cat $(TOP)/cts.figures
global-route-top: $(TOP)/global_route.odb
	@cat $(TOP)/cts.figures $(TOP)/global_route.figures
route-top: $(TOP)/detail_route.odb
	@cat $(TOP)/cts.figures $(TOP)/global_route.figures $(TOP)/detail_route.figures
final-top: $(TOP)/final.gds
	@cat $(TOP)/final.figures

$(TOP)/placed.png: $(TOP)/placed.def scripts/picture.tcl
	PICTURE_DEF=$< PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_PNG=$@ \
	$(VIEWER) scripts/picture.tcl > $(TOP)/picture.log 2>&1 || { tail -5 $(TOP)/picture.log; exit 1; }

$(TOP)/floorplan_check.ok: $(TOP)/placed.def scripts/check_floorplan.tcl $(COMMON_TCL) flow/top/setup.tcl
	CHECK_DEF=$(TOP)/placed.def CHECK_LEVEL=top CHECK_LEFS="$(TOP_PICTURE_LEFS)" \
	OUT_DIR=$(TOP) SDC_FILE=$(TOP_SDC) ENGINE_ABSTRACT=$(ABS) \
	$(CHECKER) scripts/check_floorplan.tcl > $(TOP)/floorplan_check.log 2>&1 || { grep -E '^(MISS|ok|floorplan)' $(TOP)/floorplan_check.log; exit 1; }
	grep -E '^(MISS|ok|floorplan)' $(TOP)/floorplan_check.log
	touch $@

.PHONY: place-top check-top
place-top: $(TOP)/placed.def $(TOP)/placed.png
	@cat $(TOP)/global_place.figures $(TOP)/detail_place.figures $(TOP)/scan_chains.txt
check-top: $(TOP)/floorplan_check.ok

# ------------------------------------------------------------------------------
# Pictures for the documents
# ------------------------------------------------------------------------------

# Narrow and with 64 colours, so that the committed copies stay small
DOC_PICTURE_WIDTH = 800
doc/images/eddy_pic_placed.png: DOC_PICTURE_WIDTH = 1000

doc/images/eddy_pic_routed.png: DOC_PICTURE_WIDTH = 1000

doc/images/%_placed.png: build/%/placed.png
	@mkdir -p $(@D)
	magick $< -resize $(DOC_PICTURE_WIDTH)x -colors 64 PNG8:$@

doc/images/%_routed.png: build/%/routed.png
	@mkdir -p $(@D)
	magick $< -resize $(DOC_PICTURE_WIDTH)x -colors 64 PNG8:$@

.PHONY: doc-pictures
doc-pictures: doc/images/eddy_engine_placed.png doc/images/eddy_pic_placed.png \
              doc/images/eddy_engine_routed.png doc/images/eddy_pic_routed.png

# ------------------------------------------------------------------------------
# Sign-off of both levels
# ------------------------------------------------------------------------------

SIGNOFF_JOBS ?= 8
SIGNOFF_RUN   = signoff run
OWN_CHECKS    = scripts/scan_flush.sh scripts/reset_xcheck.sh scripts/flat_timing.sh \
                scripts/clock_slew.sh scripts/targets.py

.PHONY: layouts signoff signoff-engine signoff-top own-checks
layouts: $(ENG)/final.gds $(ABS)/eddy_engine.lef $(TOP)/final.gds

signoff-engine: $(ENG)/synth.v $(ENG)/final.def $(ENG)/final.gds
	$(SIGNOFF_RUN) signoff/eddy_engine.toml -j $(SIGNOFF_JOBS)

signoff-top: $(TOP)/synth.v $(TOP)/final.def $(TOP)/final.gds
	$(SIGNOFF_RUN) signoff/eddy_pic.toml -j $(SIGNOFF_JOBS)

# Both layouts are built first, and the runs follow one after the other: the
# top's levels check reads the engine's finished run on the same GDS. The scan
# flush reads the routed netlists, so it follows the chains as built.
signoff:
	$(MAKE) layouts
	$(MAKE) signoff-engine
	$(MAKE) signoff-top
	$(MAKE) own-checks

# Clock-tree slews of both finished sign-off runs, and the check seen to fail
# on a limit that every clock pin breaks
.PHONY: clock-slew check-clock-slew-bad
clock-slew:
	scripts/clock_slew.sh

check-clock-slew-bad:
	! CLOCK_SLEW_LIMIT=0.05 CLOCK_SLEW_OUT=build/clock_slew_bad scripts/clock_slew.sh

own-checks:
	@for script in $(OWN_CHECKS); do \
	    if [ -x $$script ]; then \
	        echo "running $$script"; \
	        ENGINE_NETLIST=$(ENG)/final.v TOP_NETLIST=$(TOP)/final.v $$script || exit 1; \
	    else \
	        echo "FAIL: $$script is missing or not executable"; exit 1; \
	    fi; \
	done

# ------------------------------------------------------------------------------
# Cells of one unit
# ------------------------------------------------------------------------------

# Each changed unit synthesized alone, from rtl/ or from an older release's
# RTL unpacked into UNIT_RTL, gives a change's own cells without the layout's
# repairs. The unit's clock is that of the level, and its ports are left free.
UNIT_RTL  ?= rtl
UNIT_OUT  ?= build/unit_cells
UNIT_LIBS  = $(CELL_LIB) $(foreach m,$(ENGINE_SRAMS) $(TOP_SRAMS),$(SRAMS)/lib/$(m)_slow_1p08V_125C.lib)
UNIT_LEFS  = $(CELL_LEF) $(foreach m,$(ENGINE_SRAMS) $(TOP_SRAMS),$(call sram_lef,$(m)))
UNIT_FILES = $(patsubst rtl/%,$(UNIT_RTL)/%,$(sort $(ENGINE_RTL) $(filter-out rtl/eddy_pic.sv,$(TOP_RTL))))

$(UNIT_OUT)/%/synth.v: constraints/unit_cells.sdc $(SYNTH_SCRIPT)
	mkdir -p $(UNIT_OUT)/$*
	SYN_RTL="$(UNIT_FILES)" SYN_SDC=constraints/unit_cells.sdc SYN_LIBS="$(UNIT_LIBS)" \
	SYN_LEFS="$(UNIT_LEFS)" SYN_TECH_LEF=$(TECH_LEF) SYN_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH) $(SYNTH_SCRIPT) $* $(UNIT_OUT)/$* > $(UNIT_OUT)/$*/synth.log 2>&1 || { tail -20 $(UNIT_OUT)/$*/synth.log; exit 1; }

UNITS ?= eng_seq eng_cfg eng_code eng_state top_seq top_cfg

.PHONY: unit-cells
unit-cells: $(foreach u,$(UNITS),$(UNIT_OUT)/$(u)/synth.v)
	@for u in $(UNITS); do \
	  grep -h 'cells,' $(UNIT_OUT)/$$u/synth.log | sed "s|^|$$u: |" || { echo "FAIL unit cells: no figure for $$u"; exit 1; }; \
	done
