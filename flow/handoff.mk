# ============================================================================
# handoff.mk : views for chip integration and the abstract check
# ============================================================================

# Included after flow.mk, whose FLOW_DIR, ORFS and TIMING_VIEWS it uses.
HANDOFF_DIR       = $(BUILD)/handoff
HANDOFF_ODB      ?= $(FLOW_DIR)/6_final.odb
HANDOFF_NETLIST  ?= $(FLOW_DIR)/6_final.v
HANDOFF_GDS      ?= $(FLOW_DIR)/6_final.gds
HANDOFF_RUN      ?=
HANDOFF_MODES     = func shift capture
HANDOFF_CORNERS   = SS FF

handoff_role = $(if $(filter SS,$(1)),slow,fast)

# The views read parasitics of their own, extracted from the final
# database with the ECO stage's rules, because sign-off compares them
# before its own extraction runs. The kit has one set of extraction rules,
# so one SPEF serves both corners.
HANDOFF_SPEF = $(HANDOFF_DIR)/$(DESIGN).spef

# Each session is an ORFS run for the platform's settings and the corner
# library lists, with its log in the hand-off folder.
HANDOFF_ORFS = $(ORFS) LOG_DIR=$(abspath $(HANDOFF_DIR))/logs

HANDOFF_LEF    = $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_MODELS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                   $(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).lib $(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner)_min.lib))
HANDOFF_SDCS   = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)
HANDOFF_VIEWS  = $(HANDOFF_LEF) $(HANDOFF_MODELS) $(HANDOFF_SDCS)
HANDOFF_COPIES = $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_SPEF)

.PHONY: handoff handoff-views handoff-update check-abstract check-abstract-case

handoff: $(HANDOFF_DIR)/manifest.txt
handoff-views: $(HANDOFF_VIEWS)

# The LEF, Liberty and SDC views are committed in handoff/, and sign-off
# compares them with the ones just built.
handoff-update: $(HANDOFF_VIEWS)
	@mkdir -p handoff
	cp $(HANDOFF_VIEWS) handoff/

# ----------------------------------------------------------------------------
# Layout, netlist and parasitics
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(HANDOFF_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SPEF): $(HANDOFF_ODB) flow/scripts/handoff_spef.tcl
	@mkdir -p $(@D)
	HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_VIEW=$(abspath $@) \
	$(HANDOFF_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_spef.tcl RUN_LOG_NAME_STEM=handoff_spef run

# ----------------------------------------------------------------------------
# Abstract and timing views
# ----------------------------------------------------------------------------

$(HANDOFF_LEF): $(HANDOFF_ODB) flow/scripts/handoff_lef.tcl
	@mkdir -p $(@D)
	HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_VIEW=$(abspath $@) \
	$(HANDOFF_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_lef.tcl RUN_LOG_NAME_STEM=handoff_lef run

# Copies of each corner's libraries with the mode SDCs' derates in their
# delay tables, which the model sessions read (handoff_derate.py).
HANDOFF_SDC_FILES = $(foreach mode,$(HANDOFF_MODES),$(CURDIR)/flow/sdc/$(mode).sdc)

define handoff_libs
$(HANDOFF_DIR)/libs/$(1)/derates.txt: $(HANDOFF_SDC_FILES) flow/scripts/handoff_libs.tcl \
    flow/scripts/handoff_derate.py $(TIMING_VIEWS)
	@mkdir -p $$(@D)
	rm -f $$(@D)/*.lib
	HANDOFF_CORNER=$(call handoff_role,$(1)) HANDOFF_LIBS=$(abspath $(HANDOFF_DIR))/libs/$(1) \
	HANDOFF_SDCS="$(HANDOFF_SDC_FILES)" \
	$(HANDOFF_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_libs.tcl RUN_LOG_NAME_STEM=handoff_libs_$(1) run
	test -s $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_libs,$(corner))))

# The slews that the mode SDCs' port driver gives into each input's net at
# each corner, with which the models are written (handoff_slews.tcl).
define handoff_slews
$(HANDOFF_DIR)/work/slews_$(1).txt: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_SDC_FILES) \
    flow/scripts/handoff_slews.tcl $(TIMING_VIEWS)
	@mkdir -p $$(@D)
	HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) \
	HANDOFF_CORNER=$(call handoff_role,$(1)) HANDOFF_SDCS="$(HANDOFF_SDC_FILES)" HANDOFF_VIEW=$$(abspath $$@) \
	$(HANDOFF_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_slews.tcl RUN_LOG_NAME_STEM=handoff_slews_$(1) run
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_slews,$(corner))))

# Each mode and corner has two models, each written in a session of its
# own corner from the mode SDC without its port drivers: the late model
# (exedra_llr_<mode>_<corner>.lib) from the late pass, and the early model
# (exedra_llr_<mode>_<corner>_min.lib) from the early pass with the late
# pass's input arcs.
define handoff_model
$(3)/$(DESIGN)_$(1)_$(2)$(4).lib: $(HANDOFF_ODB) $(HANDOFF_SPEF) flow/sdc/$(1).sdc \
    flow/scripts/handoff_timing.tcl $(HANDOFF_DIR)/libs/$(2)/derates.txt $(HANDOFF_DIR)/work/slews_$(2).txt
	@mkdir -p $$(@D)
	HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) \
	HANDOFF_SDC=$(CURDIR)/flow/sdc/$(1).sdc HANDOFF_MODE=$(1) HANDOFF_CORNER=$(call handoff_role,$(2)) \
	HANDOFF_KIT_CORNER=$(2) HANDOFF_SLEWS=$(abspath $(HANDOFF_DIR))/work/slews_$(2).txt HANDOFF_WORK=$(abspath $(HANDOFF_DIR))/work \
	HANDOFF_LIBS=$(abspath $(HANDOFF_DIR))/libs/$(2) HANDOFF_PASS=$(5) HANDOFF_LIBRARY=$(DESIGN)_$(1)_$(2)$(4) \
	HANDOFF_VIEW=$$(abspath $$@) \
	$(HANDOFF_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_timing.tcl RUN_LOG_NAME_STEM=handoff_$(1)_$(2)_$(5) run
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_model,$(mode),$(corner),$(HANDOFF_DIR),,late))\
  $(eval $(call handoff_model,$(mode),$(corner),$(HANDOFF_DIR)/work,_min,early))))

$(HANDOFF_DIR)/$(DESIGN)_%_min.lib: $(HANDOFF_DIR)/work/$(DESIGN)_%_min.lib $(HANDOFF_DIR)/$(DESIGN)_%.lib \
    flow/scripts/handoff_min_model.py
	python3 flow/scripts/handoff_min_model.py $(wordlist 1,2,$^) $@ \
	  $(firstword $(subst _, ,$*)) $(lastword $(subst _, ,$*))

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_ODB) $(HANDOFF_SPEF) flow/sdc/%.sdc \
    flow/scripts/handoff_sdc.tcl $(TIMING_VIEWS)
	@mkdir -p $(@D)
	HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) \
	HANDOFF_SDC=$(CURDIR)/flow/sdc/$*.sdc HANDOFF_MODE=$* HANDOFF_VIEW=$(abspath $@) \
	$(HANDOFF_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$* run

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

# The manifest names the sign-off run whose layout went in, which make
# cannot know: HANDOFF_RUN=s1 and so on.
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF_COPIES) FLOW_FORCE
	@test -n "$(HANDOFF_RUN)" || { echo "handoff needs HANDOFF_RUN=<sign-off run name>"; exit 1; }
	{ \
	  echo "design          $(DESIGN)"; \
	  echo "sign-off run    $(HANDOFF_RUN)"; \
	  echo "commit          $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo ', working tree differs')"; \
	  echo; \
	  cd $(HANDOFF_DIR) && for file in $(notdir $(HANDOFF_VIEWS) $(HANDOFF_COPIES)); do \
	    printf "%12d  %s  %s\n" $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $$file; \
	  done; \
	} > $@.new
	mv $@.new $@
	cat $@

# ----------------------------------------------------------------------------
# Abstract check
# ----------------------------------------------------------------------------

# Flat port slacks of each mode and corner, in sessions like sign-off's.
define handoff_flat
$(HANDOFF_DIR)/check/$(1)_$(2).ports: $(HANDOFF_ODB) $(HANDOFF_SPEF) flow/sdc/$(1).sdc \
    scripts/check_abstract_flat.tcl scripts/check_abstract_slacks.tcl $(TIMING_VIEWS)
	@mkdir -p $$(@D)
	ABSTRACT_ODB=$(abspath $(HANDOFF_ODB)) ABSTRACT_SPEF=$(abspath $(HANDOFF_SPEF)) \
	ABSTRACT_SDC=$(CURDIR)/flow/sdc/$(1).sdc ABSTRACT_CORNER=$(call handoff_role,$(2)) \
	ABSTRACT_OUT=$(abspath $(HANDOFF_DIR))/check/$(1)_$(2) \
	$(HANDOFF_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_abstract_flat.tcl RUN_LOG_NAME_STEM=flat_$(1)_$(2) run
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_flat,$(mode),$(corner)))))

HANDOFF_FLAT = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/check/$(mode)_$(corner).ports))

CHECK_ABSTRACT = openroad -python -exit scripts/check_abstract.py \
	--views $(HANDOFF_DIR) --flat $(HANDOFF_DIR)/check --design $(DESIGN) \
	--modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_CORNERS)" \
	--tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	--driver-lib SS=$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	--driver-lib FF=$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# The damaged views must fail on the shifted arc and on the moved pin, or
# the check itself is broken.
check-abstract-case: $(HANDOFF_VIEWS) $(HANDOFF_FLAT)
	if $(CHECK_ABSTRACT) --out $(HANDOFF_DIR)/check/case --damage tests/cases/abstract_damage.txt \
	    > $(HANDOFF_DIR)/check/case.txt 2>&1; then \
	  echo "check_abstract passed tests/cases/abstract_damage.txt"; exit 1; \
	fi
	grep -q "^FAIL  func SS setup *sw_tx_data\[17\] " $(HANDOFF_DIR)/check/case.txt
	grep -q "^FAIL  lef pin edge *pcs_rx_valid " $(HANDOFF_DIR)/check/case.txt

check-abstract: check-abstract-case
	set -o pipefail; $(CHECK_ABSTRACT) --out $(HANDOFF_DIR)/check/views 2>&1 | tee $(HANDOFF_DIR)/check/views.txt
