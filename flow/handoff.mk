# ==============================================================================
# handoff.mk
# Hand-off views of both levels and their read-back
# ==============================================================================

HANDOFF_ENGINE_DIR ?= $(ENG)
HANDOFF_TOP_DIR    ?= $(TOP)
HANDOFF_DIR        ?= build/handoff

HO_ENG  = $(HANDOFF_DIR)/eddy_engine
HO_TOP  = $(HANDOFF_DIR)/eddy_pic
HO_WORK = $(HANDOFF_DIR)/work

HANDOFF_MODES = func capture shift
HANDOFF_VIEWS = env PYTHONDONTWRITEBYTECODE=1 python3 flow/handoff/views.py

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Each corner's parasitics are the flow's extraction with the capacitance
# scaled as sign-off scales it: max RC at the slow corner, min RC at the fast.
rc_factor_slow_1p08V_125C = 1.12
rc_factor_typ_1p20V_25C   = 1.00
rc_factor_fast_1p32V_m40C = 0.88
rc_name_slow_1p08V_125C   = max RC
rc_name_typ_1p20V_25C     = nominal RC
rc_name_fast_1p32V_m40C   = min RC

# ------------------------------------------------------------------------------
# Notes in the Liberty headers
# ------------------------------------------------------------------------------

NOTE_MODE   = Functional mode only. test_mode and scan_en are held at 0 and have no arcs, and the capture and shift modes are not modelled.
NOTE_DERATE = Setup and hold arcs hold the 5% early and late derates already. Clock-to-output arcs do not, and take the same derates as the cells around them.
note_rc     = Timed on the parasitics beside this file at the same corner, the flow extraction with capacitance times $(rc_factor_$(1)) ($(rc_name_$(1))).
NOTE_CELLS  = Standard cells are timed by revision 0.1.3 of the sg13g2_stdcell Liberty, the copy that sign-off reads. Revision 0.1.4 of the kit has other pin capacitances.
NOTE_RESET  = The set_max_delay bounds and hold false paths of rst_n and cfg_rst_n are left out, so their arcs are plain setup and hold checks, tighter than the constraints.
NOTE_ENGINE = The engines inside are timed by the eddy_engine models beside this file at the same corner.
NOTE_SRAM_slow_1p08V_125C = SRAMs are timed by the slow_1p08V_125C views of the kit.
NOTE_SRAM_typ_1p20V_25C   = SRAMs are timed by the typ_1p20V_25C views of the kit.
NOTE_SRAM_fast_1p32V_m40C = SRAMs are timed by the fast_1p32V_m55C views of the kit, at -55 C, because it has none at -40 C.

notes_eddy_engine = --note '$(NOTE_MODE)' --note '$(NOTE_DERATE)' --note '$(call note_rc,$(1))' --note '$(NOTE_CELLS)' \
                    --note '$(NOTE_SRAM_$(1))'
notes_eddy_pic    = --note '$(NOTE_MODE)' --note '$(NOTE_DERATE)' --note '$(call note_rc,$(1))' --note '$(NOTE_RESET)' \
                    --note '$(NOTE_ENGINE)' --note '$(NOTE_CELLS)' --note '$(NOTE_SRAM_$(1))'

# ------------------------------------------------------------------------------
# Input sums
# ------------------------------------------------------------------------------

# The final databases are hashed but are no prerequisites, so that a hand-off
# never starts the layout flow: it takes the last make signoff build as it is.
# $(call handoff_sum,SUM_FILE,INPUT_FILES,SETTINGS_TEXT)
define handoff_sum
$(1): FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | cut -d' ' -f1; echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "inputs changed: $$@"; fi
endef

HANDOFF_SCRIPTS = $(COMMON_TCL) $(wildcard flow/handoff/*.tcl) flow/handoff/views.py flow/handoff.mk

HANDOFF_ENGINE_IN = $(addprefix $(HANDOFF_ENGINE_DIR)/,final.odb final.def final.v final.gds) \
                    $(ENGINE_SDC) flow/engine/setup.tcl
HANDOFF_TOP_IN    = $(addprefix $(HANDOFF_TOP_DIR)/,final.odb final.def final.v final.gds) \
                    $(TOP_SDC) flow/top/setup.tcl

$(eval $(call handoff_sum,$(HO_WORK)/eddy_engine.sum,$(HANDOFF_ENGINE_IN) $(HANDOFF_SCRIPTS),$(CORNERS)))
$(eval $(call handoff_sum,$(HO_WORK)/eddy_pic.sum,$(HANDOFF_TOP_IN) $(HANDOFF_SCRIPTS),$(CORNERS)))

# ------------------------------------------------------------------------------
# Views of either level
# ------------------------------------------------------------------------------

# The top reads the engine through the engine's own hand-off views
HANDOFF_ENV_eddy_engine = OUT_DIR=$(HANDOFF_ENGINE_DIR) SDC_FILE=$(ENGINE_SDC) HANDOFF_FLOW=engine
HANDOFF_ENV_eddy_pic    = OUT_DIR=$(HANDOFF_TOP_DIR) SDC_FILE=$(TOP_SDC) ENGINE_ABSTRACT=$(HO_ENG) ENGINE_VIEWS=$(HO_ENG) HANDOFF_FLOW=top
HANDOFF_NEEDS_eddy_engine =
HANDOFF_NEEDS_eddy_pic    = $(HO_ENG)/eddy_engine.lef $(foreach c,$(CORNERS),$(HO_ENG)/eddy_engine_$(c).lib)

# The highest layer of each level holds only the supply straps, which are pins
# of their own. Its blanket obstruction is dropped, so that the next level up
# can route between the straps.
HANDOFF_SUPPLY_eddy_engine = TopMetal1
HANDOFF_SUPPLY_eddy_pic    = TopMetal2

# $(call handoff_level,LEVEL,FOLDER,FINAL_DIR)
define handoff_level
$(2)/$(1).gds: $(HO_WORK)/$(1).sum
	@mkdir -p $$(@D)
	cp $(3)/final.gds $$@

$(2)/$(1).v: $(HO_WORK)/$(1).sum
	@mkdir -p $$(@D)
	cp $(3)/final.v $$@

$(2)/$(1).lef: $(HO_WORK)/$(1).sum
	@mkdir -p $$(@D)
	$(HANDOFF_ENV_$(1)) HANDOFF_OUT=$(HO_WORK)/$(1).blocked.lef \
	$(PNR) $(PNR_LOG) $(HO_WORK)/lef_$(1).log flow/handoff/lef.tcl > /dev/null \
	    || { tail -20 $(HO_WORK)/lef_$(1).log; exit 1; }
	$(HANDOFF_VIEWS) open-layer $(HO_WORK)/$(1).blocked.lef $$@ --def $(3)/final.def \
	    --layer $(HANDOFF_SUPPLY_$(1))

$(2)/$(1)_%.spef: $(HO_WORK)/$(1).sum
	@mkdir -p $$(@D)
	$(HANDOFF_ENV_$(1)) HANDOFF_OUT=$(HO_WORK)/$(1)_$$*.raw.spef \
	$(PNR) $(PNR_LOG) $(HO_WORK)/spef_$(1)_$$*.log flow/handoff/spef.tcl > /dev/null \
	    || { tail -20 $(HO_WORK)/spef_$(1)_$$*.log; exit 1; }
	$(HANDOFF_VIEWS) scale-spef $(HO_WORK)/$(1)_$$*.raw.spef $$@ --factor $$(rc_factor_$$*) \
	    --note '$$*: $$(rc_name_$$*), the flow extraction rules with capacitance times $$(rc_factor_$$*)'
	rm -f $(HO_WORK)/$(1)_$$*.raw.spef

$(2)/$(1).%.sdc: $(HO_WORK)/$(1).sum $(HANDOFF_NEEDS_$(1))
	@mkdir -p $$(@D)
	$(HANDOFF_ENV_$(1)) HANDOFF_MODE=$$* HANDOFF_OUT=$$@ \
	$(PNR) $(PNR_LOG) $(HO_WORK)/sdc_$(1)_$$*.log flow/handoff/sdc.tcl > /dev/null \
	    || { tail -20 $(HO_WORK)/sdc_$(1)_$$*.log; exit 1; }

$(HO_WORK)/$(1).model.sdc: $(2)/$(1).func.sdc
	$(HANDOFF_VIEWS) drop-drivers $$< $$@

$(2)/$(1)_%.lib: $(2)/$(1)_%.spef $(HO_WORK)/$(1).model.sdc $(HANDOFF_NEEDS_$(1))
	$(HANDOFF_ENV_$(1)) VIEW_CORNER=$$* HANDOFF_SDC=$(HO_WORK)/$(1).model.sdc HANDOFF_SPEF=$$< \
	HANDOFF_OUT=$(HO_WORK)/$(1)_$$*.lib \
	$(PNR) $(PNR_LOG) $(HO_WORK)/model_$(1)_$$*.log flow/handoff/model.tcl > /dev/null \
	    || { tail -20 $(HO_WORK)/model_$(1)_$$*.log; exit 1; }
	$(HANDOFF_VIEWS) note-liberty $(HO_WORK)/$(1)_$$*.lib $$@ $$(call notes_$(1),$$*)

HANDOFF_FILES += $(addprefix $(2)/$(1),.gds .v .lef) \
                 $(foreach c,$(CORNERS),$(2)/$(1)_$(c).lib $(2)/$(1)_$(c).spef) \
                 $(foreach m,$(HANDOFF_MODES),$(2)/$(1).$(m).sdc)
endef

$(eval $(call handoff_level,eddy_engine,$(HO_ENG),$(HANDOFF_ENGINE_DIR)))
$(eval $(call handoff_level,eddy_pic,$(HO_TOP),$(HANDOFF_TOP_DIR)))

# ------------------------------------------------------------------------------
# Manifest and read-back
# ------------------------------------------------------------------------------

HANDOFF_WRITERS = \
    --writer '.*\.gds=flow/def2gds.py' \
    --writer 'eddy_engine/eddy_engine\.v=flow/engine/final.tcl' \
    --writer 'eddy_pic/eddy_pic\.v=flow/top/final.tcl' \
    --writer '.*\.lef=flow/handoff/lef.tcl, flow/handoff/views.py' \
    --writer '.*\.lib=flow/handoff/model.tcl, flow/handoff/views.py' \
    --writer '.*\.spef=flow/handoff/spef.tcl, flow/handoff/views.py' \
    --writer '.*\.sdc=flow/handoff/sdc.tcl'

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES)
	$(HANDOFF_VIEWS) manifest $(HANDOFF_DIR) $@ --skip work --skip check $(HANDOFF_WRITERS) \
	    --source engine $(HANDOFF_ENGINE_DIR) --source top $(HANDOFF_TOP_DIR)

.PHONY: handoff handoff-views check-handoff check-handoff-bad
handoff-views: $(HANDOFF_DIR)/MANIFEST.txt

handoff: handoff-views
	HANDOFF_DIR=$(HANDOFF_DIR) scripts/check_handoff.sh good

check-handoff:
	HANDOFF_DIR=$(HANDOFF_DIR) scripts/check_handoff.sh good

# The read-back is seen to fail on damaged copies of the views
check-handoff-bad:
	HANDOFF_DIR=$(HANDOFF_DIR) scripts/check_handoff.sh bad
