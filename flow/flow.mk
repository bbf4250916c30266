# ============================================================================
# flow.mk : synthesis, floorplan and placement of exedra_llr
# ============================================================================

FLOW_DIR    := $(BUILD)/flow
FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_CORES  ?= 4
FLOW_HOME   ?= /opt/orfs/flow
RTL_FILES   ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))

# The platform sets DONT_USE_CELLS itself, so the full list goes on ORFS's
# command line, with DFFHQx4 added: it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(abspath $(FLOW_DIR)) \
	RESULTS_DIR=$(abspath $(FLOW_DIR)) \
	LOG_DIR=$(abspath $(FLOW_DIR))/logs \
	REPORTS_DIR=$(abspath $(FLOW_DIR))/reports \
	OBJECTS_DIR=$(abspath $(FLOW_DIR))/objects \
	NUM_CORES=$(FLOW_CORES) \
	OPENROAD_EXE=$(shell command -v openroad) \
	OPENSTA_EXE=$(shell command -v sta) \
	YOSYS_EXE=$(shell command -v yosys) \
	"RTL_FILES=$(RTL_FILES)" \
	"DONT_USE_CELLS=$(DONT_USE)"

.PHONY: synth floorplan place ci-flow flow-checks flow-early flow-image flow-clean

synth:     $(FLOW_DIR)/1_2_yosys.v
floorplan: $(FLOW_DIR)/2_4_pdn.odb
place:     $(FLOW_DIR)/3_7_detail_place.odb $(FLOW_DIR)/reports/timing_func.txt $(FLOW_DIR)/reports/timing_capture.txt

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a stage's own sources and is rewritten only
# when one of them changes, so a stage follows content, not timestamps.
FLOW_COMMON = flow/config.mk flow/sdc/flow.sdc flow/scripts/common.tcl
FLOW_TREE   = flow/config_tree.mk $(FLOW_COMMON)

define stamp
$(FLOW_DIR)/stamps/$(1).sha: FLOW_FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sed 's| $(CURDIR)/| |' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FLOW_FORCE
FLOW_FORCE:

$(eval $(call stamp,synth,$(RTL_FILES) flow/config.mk flow/sdc/flow.sdc flow/scripts/synth_keep_registers.tcl))
$(foreach step,floorplan macro_place scan_swap pdn global_place_skip_io pin_place global_place scan_stitch repair detail_place,\
  $(eval $(call stamp,$(step),flow/scripts/$(step).tcl $(FLOW_COMMON))))
$(eval $(call stamp,check_constraints,flow/scripts/check_constraints.tcl flow/sdc/func.sdc flow/sdc/capture.sdc flow/sdc/shift.sdc tests/cases/unmatched_names.sdc $(FLOW_COMMON)))
$(eval $(call stamp,check_floorplan,scripts/check_floorplan.py tests/cases/floorplan_settings_bad.mk flow/config.mk))
$(foreach mode,func capture,$(eval $(call stamp,timing_$(mode),flow/scripts/report_timing.tcl flow/sdc/$(mode).sdc $(FLOW_COMMON))))

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# A clock gate held open by case analysis passes no rising edge in OpenSTA,
# because its fall arc's condition disables the default arc. The copies
# drop that condition, as sign-off does.
KIT_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TIMING_VIEWS = $(foreach vt,LVT SLVT,$(foreach corner,SS FF,$(FLOW_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(FLOW_DIR)/liberty/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@
	if cmp -s $< $@; then rm -f $@; echo "no clock gate arc condition in $<"; exit 1; fi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(FLOW_DIR)/1_2_yosys.v: $(FLOW_DIR)/stamps/synth.sha
	@mkdir -p $(FLOW_DIR)/reports
	start=$$(date +%s) && \
	$(ORFS) do-yosys-canonicalize && \
	$(ORFS) do-yosys && \
	echo "1_2_yosys $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/reports/stage_times.txt

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

# One openroad stage: the script of the stage's name reads the first
# prerequisite and writes the target, both in $(FLOW_DIR). Its run time is
# appended to reports/stage_times.txt.
define stage
	@mkdir -p $(FLOW_DIR)/reports
	start=$$(date +%s) && \
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(basename $(notdir $@)) \
	  STAGE_INPUT=$(notdir $<) STAGE_OUTPUT=$(notdir $@) $(2) run && \
	echo "$(basename $(notdir $@)) $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/reports/stage_times.txt
endef

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_2_yosys.v $(FLOW_DIR)/stamps/floorplan.sha $(TIMING_VIEWS)
	$(call stage,floorplan)

$(FLOW_DIR)/2_2_macro_place.odb: $(FLOW_DIR)/2_1_floorplan.odb $(FLOW_DIR)/stamps/macro_place.sha
	$(call stage,macro_place)

$(FLOW_DIR)/2_3_scan_swap.odb: $(FLOW_DIR)/2_2_macro_place.odb $(FLOW_DIR)/stamps/scan_swap.sha
	$(call stage,scan_swap)

$(FLOW_DIR)/2_4_pdn.odb: $(FLOW_DIR)/2_3_scan_swap.odb $(FLOW_DIR)/stamps/pdn.sha
	$(call stage,pdn)

$(FLOW_DIR)/3_1_global_place_skip_io.odb: $(FLOW_DIR)/2_4_pdn.odb $(FLOW_DIR)/stamps/global_place_skip_io.sha
	$(call stage,global_place_skip_io)

$(FLOW_DIR)/3_2_pin_place.odb: $(FLOW_DIR)/3_1_global_place_skip_io.odb $(FLOW_DIR)/stamps/pin_place.sha
	$(call stage,pin_place)

$(FLOW_DIR)/3_3_global_place.odb: $(FLOW_DIR)/3_2_pin_place.odb $(FLOW_DIR)/stamps/global_place.sha
	$(call stage,global_place)

$(FLOW_DIR)/3_4_scan_stitch.odb: $(FLOW_DIR)/3_3_global_place.odb $(FLOW_DIR)/stamps/scan_stitch.sha
	$(call stage,scan_stitch)

# Pins are placed again once the port registers and the scan chains have
# settled, so that each pin faces its own register.
$(FLOW_DIR)/3_5_pin_place.odb: $(FLOW_DIR)/3_4_scan_stitch.odb $(FLOW_DIR)/stamps/pin_place.sha
	$(call stage,pin_place)

$(FLOW_DIR)/3_6_repair.odb: $(FLOW_DIR)/3_5_pin_place.odb $(FLOW_DIR)/stamps/repair.sha
	$(call stage,repair)

$(FLOW_DIR)/3_7_detail_place.odb: $(FLOW_DIR)/3_6_repair.odb $(FLOW_DIR)/stamps/detail_place.sha
	$(call stage,detail_place)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_CONSTRAINTS = $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/check_constraints.tcl STAGE_INPUT=3_7_detail_place.odb

# flow.sdc times every clock in one session, so every endpoint must be
# constrained there. The mode SDCs are held to their names here and to the
# specification's limits by sign-off's early run. The unmatched case must
# fail, or the check itself is broken.
$(FLOW_DIR)/check_constraints.ok: $(FLOW_DIR)/3_7_detail_place.odb $(FLOW_DIR)/stamps/check_constraints.sha
	rm -f $@
	$(CHECK_CONSTRAINTS) RUN_LOG_NAME_STEM=check_flow CHECK_SDC=$(CURDIR)/flow/sdc/flow.sdc CHECK_ENDPOINTS=1 run
	for mode in func capture shift; do \
	  $(CHECK_CONSTRAINTS) RUN_LOG_NAME_STEM=check_$$mode CHECK_SDC=$(CURDIR)/flow/sdc/$$mode.sdc CHECK_ENDPOINTS=0 run || exit 1; \
	done
	if $(CHECK_CONSTRAINTS) RUN_LOG_NAME_STEM=check_unmatched_case \
	    CHECK_SDC=$(CURDIR)/tests/cases/unmatched_names.sdc CHECK_ENDPOINTS=0 run > /dev/null 2>&1; then \
	  echo "check_constraints passed tests/cases/unmatched_names.sdc"; exit 1; \
	fi
	grep -q "FAIL.*no_such_port" $(FLOW_DIR)/logs/check_unmatched_case.log
	touch $@

CHECK_FLOORPLAN = openroad -python -exit scripts/check_floorplan.py \
	--floorplan $(FLOW_DIR)/2_1_floorplan.odb --placed $(FLOW_DIR)/3_7_detail_place.odb

# The bad settings case must fail on its aspect and on its pin sides.
$(FLOW_DIR)/check_floorplan.ok: $(FLOW_DIR)/2_1_floorplan.odb $(FLOW_DIR)/3_7_detail_place.odb $(FLOW_DIR)/stamps/check_floorplan.sha
	rm -f $@
	set -o pipefail; $(CHECK_FLOORPLAN) --settings flow/config.mk 2>&1 | tee $(FLOW_DIR)/reports/check_floorplan.txt
	if $(CHECK_FLOORPLAN) --settings flow/config.mk tests/cases/floorplan_settings_bad.mk > $(FLOW_DIR)/reports/check_floorplan_case.txt 2>&1; then \
	  echo "check_floorplan passed tests/cases/floorplan_settings_bad.mk"; exit 1; \
	fi
	grep -q "FAIL  settings outline" $(FLOW_DIR)/reports/check_floorplan_case.txt
	grep -q "FAIL  settings replay gap" $(FLOW_DIR)/reports/check_floorplan_case.txt
	grep -q "FAIL  settings pin sides" $(FLOW_DIR)/reports/check_floorplan_case.txt
	grep -q "FAIL  vt mix" $(FLOW_DIR)/reports/check_floorplan_case.txt
	touch $@

flow-checks: $(FLOW_DIR)/check_constraints.ok $(FLOW_DIR)/check_floorplan.ok

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

$(FLOW_DIR)/reports/timing_%.txt: $(FLOW_DIR)/3_7_detail_place.odb $(FLOW_DIR)/stamps/timing_%.sha
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=report_$* \
	  STAGE_INPUT=$(notdir $<) REPORT_SDC=$(CURDIR)/flow/sdc/$*.sdc REPORT_CORNER=slow run

flow-early: $(FLOW_DIR)/3_7_detail_place.odb
	signoff run signoff/exedra_llr.toml --early $< --out $(BUILD)/signoff/early

flow-image: flow-image-place

ci-flow: place flow-checks flow-early

flow-clean:
	rm -rf $(FLOW_DIR)

# ----------------------------------------------------------------------------
# Clock tree and global route
# ----------------------------------------------------------------------------

.PHONY: cts groute

cts:    $(FLOW_DIR)/4_2_cts_repair.odb $(FLOW_DIR)/check_clocks.ok
groute: $(FLOW_DIR)/5_1_global_route.odb

$(foreach step,cts cts_repair global_route,\
  $(eval $(call stamp,$(step),flow/scripts/$(step).tcl flow/scripts/clock_slack.tcl flow/scripts/clock_balance.tcl flow/scripts/scan_reorder.tcl $(FLOW_TREE))))
$(eval $(call stamp,check_clocks,scripts/check_clocks.tcl tests/cases/clock_limits_tight.txt flow/sdc/func.sdc flow/sdc/capture.sdc $(FLOW_TREE)))

$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/3_7_detail_place.odb $(FLOW_DIR)/stamps/cts.sha
	$(call stage,cts)

$(FLOW_DIR)/4_2_cts_repair.odb: $(FLOW_DIR)/4_1_cts.odb $(FLOW_DIR)/stamps/cts_repair.sha
	$(call stage,cts_repair)

# The legalizer's mirroring gave different results from one input on four
# threads (30,110 and 30,111 instances mirrored in runs det1 and det2) and
# equal databases on one (det3, det4), and clean-clone runs parted at the
# tree repair stage (m1 and m2; design review C20). The two stages that
# legalize and mirror whole placements run on one thread.
$(FLOW_DIR)/3_7_detail_place.odb $(FLOW_DIR)/4_2_cts_repair.odb: private FLOW_CORES = 1

# Overflowing edges at the channel mouths are left to the detailed router;
# the sign-off routing check reports any marker that it leaves. Trees
# built the same way on two placements of the same RTL and scripts ended
# with no overflow (run r5) and with 41 (run r6), on M6 at the context
# column's gaps and replay pair 0's foot; after setup repair and the
# incremental route, r6 held 74.
export GLOBAL_ROUTE_OVERFLOW ?= 100

$(FLOW_DIR)/5_1_global_route.odb: $(FLOW_DIR)/4_2_cts_repair.odb $(FLOW_DIR)/stamps/global_route.sha
	$(call stage,global_route)

# The tree is judged one mode and the slow corner at a time. The tight
# limits case must fail on skew, or the check itself is broken.
CHECK_CLOCKS = $(ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_clocks.tcl STAGE_INPUT=4_2_cts_repair.odb CORNERS=slow

$(FLOW_DIR)/check_clocks.ok: $(FLOW_DIR)/4_2_cts_repair.odb $(FLOW_DIR)/stamps/check_clocks.sha
	rm -f $@
	for mode in func capture; do \
	  $(CHECK_CLOCKS) RUN_LOG_NAME_STEM=check_clocks_$$mode CHECK_SDC=$(CURDIR)/flow/sdc/$$mode.sdc CLOCK_LIMITS= run || exit 1; \
	done
	if $(CHECK_CLOCKS) RUN_LOG_NAME_STEM=check_clocks_case CHECK_SDC=$(CURDIR)/flow/sdc/func.sdc \
	    CLOCK_LIMITS=$(CURDIR)/tests/cases/clock_limits_tight.txt run > /dev/null 2>&1; then \
	  echo "check_clocks passed tests/cases/clock_limits_tight.txt"; exit 1; \
	fi
	grep -q "FAIL skew over 1.0" $(FLOW_DIR)/logs/check_clocks_case.log
	touch $@

# ----------------------------------------------------------------------------
# Detailed route, fill, final database and GDS
# ----------------------------------------------------------------------------

.PHONY: route final gds flow-image-final

route: $(FLOW_DIR)/5_2_route.odb
final: $(FLOW_DIR)/6_final.odb
gds:   $(FLOW_DIR)/6_final.gds

$(foreach step,detail_route fill final,\
  $(eval $(call stamp,$(step),flow/scripts/$(step).tcl $(FLOW_TREE))))
$(eval $(call stamp,eco,flow/scripts/eco.tcl flow/scripts/eco_keep.tcl flow/config_eco.mk $(FLOW_TREE)))

# Route settings live here, not in config.mk, whose hash every stage follows.
# In run s1 the router cleared all but 2 markers by its fifth round and
# spent 64 rounds, 1.9 of its 2.5 hours, on those 2. It stops after 20;
# the sign-off routing check reports whatever is left.
export ROUTE_END_ITERATION ?= 20

# Global and detailed routing and the ECO run on ROUTE_CORES threads, the
# count at which their results repeat.
ROUTE_CORES ?= 8
$(FLOW_DIR)/5_1_global_route.odb $(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/5_3_eco.odb $(FLOW_DIR)/5_3_eco_2.odb \
  $(FLOW_DIR)/5_3_eco_3.odb $(FLOW_DIR)/5_3_eco_4.odb: private FLOW_CORES = $(ROUTE_CORES)

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_1_global_route.odb $(FLOW_DIR)/stamps/detail_route.sha
	$(call stage,detail_route)

# The last violations are repaired on the routed database, with extracted
# parasitics, and the nets that it changes are routed again (design
# review C21, C24).
$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/stamps/eco.sha
	$(call stage,eco)

# A second round repairs what the new routes of the first took back, on
# the first round's extracted parasitics, with a setup margin for its own
# new routes: run e13's first round repaired to +0.3 ps on its estimates
# and read -22.0 ps once routed. The margin lives here, and the stamps
# hold the scripts and flow/config_eco.mk but not this file, so a new
# margin reruns nothing by itself: remove 5_3_eco_2.odb with it. Only the nets that it changes are routed
# again (design review C21): in run e20, which routed every signal net
# again, a path repaired to the margin read -40.4 ps.
ECO_LATER_SETUP_MARGIN ?= 20
$(FLOW_DIR)/5_3_eco_2.odb: $(FLOW_DIR)/5_3_eco.odb $(FLOW_DIR)/stamps/eco.sha
	$(call stage,eco,ECO_SETUP_MARGIN=$(ECO_LATER_SETUP_MARGIN))

# A third round repairs hold with the shift and capture SDCs and slew
# below its limit (flow/scripts/eco_modes.tcl).
$(eval $(call stamp,eco_modes,flow/scripts/eco_modes.tcl flow/scripts/eco.tcl flow/scripts/eco_keep.tcl flow/sdc/shift.sdc flow/sdc/capture.sdc flow/config_eco.mk $(FLOW_TREE)))
$(FLOW_DIR)/5_3_eco_3.odb: $(FLOW_DIR)/5_3_eco_2.odb $(FLOW_DIR)/stamps/eco_modes.sha
	$(call stage,eco_modes)

# A last round fixes the remaining few hold and slew misses and routes
# only the nets that it changed (flow/scripts/eco_fix.tcl).
$(eval $(call stamp,eco_fix,flow/scripts/eco_fix.tcl flow/scripts/eco.tcl flow/scripts/eco_keep.tcl flow/config_eco.mk $(FLOW_TREE)))
$(FLOW_DIR)/5_3_eco_4.odb: $(FLOW_DIR)/5_3_eco_3.odb $(FLOW_DIR)/stamps/eco_fix.sha
	$(call stage,eco_fix)

# ECO=0 leaves the ECO out and fills the routed database as it is.
# Otherwise the fill stage takes the last round's database.
ECO ?= 1
FILL_INPUT = $(if $(filter 0,$(ECO)),$(FLOW_DIR)/5_2_route.odb,$(FLOW_DIR)/5_3_eco_4.odb)

$(FLOW_DIR)/5_4_fill.odb: $(FILL_INPUT) $(FLOW_DIR)/stamps/fill.sha
	$(call stage,fill)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_4_fill.odb $(FLOW_DIR)/stamps/final.sha
	$(call stage,final)

# The platform's merge streams 6_final.def with the cell GDS. The SRAMs
# have no GDS and stay as empty cells.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	rm -f $@ $(FLOW_DIR)/6_1_merged.gds
	$(ORFS) GDS_ALLOW_EMPTY='fake.*' do-gds

# The same check on the final database, with the slow corner's parasitics
# from the sign-off run, which make signoff runs first.
CHECK_CLOCKS_ROUTED = $(ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_clocks.tcl STAGE_INPUT=6_final.odb \
	CORNERS=slow CHECK_ROUTED=1 CHECK_SPEF=$(abspath $(BUILD))/signoff/exedra_llr/parasitics/SS.spef

$(FLOW_DIR)/check_clocks_routed.ok: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/stamps/check_clocks.sha
	rm -f $@
	for mode in func capture; do \
	  $(CHECK_CLOCKS_ROUTED) RUN_LOG_NAME_STEM=check_clocks_routed_$$mode CHECK_SDC=$(CURDIR)/flow/sdc/$$mode.sdc \
	    CLOCK_LIMITS= run || exit 1; \
	done
	touch $@

# The fall of scan_en against each OCC's first pulse in capture, on the
# final database at the slow corner with the sign-off parasitics. The tight
# case must fail, or the check itself is broken.
$(eval $(call stamp,check_scan_enable,scripts/check_scan_enable.tcl tests/cases/scan_enable_margin_tight.txt flow/sdc/capture.sdc))

CHECK_SCAN_ENABLE = $(ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_scan_enable.tcl STAGE_INPUT=6_final.odb \
	CORNERS=slow CHECK_ROUTED=1 CHECK_SPEF=$(abspath $(BUILD))/signoff/exedra_llr/parasitics/SS.spef \
	CHECK_SDC=$(CURDIR)/flow/sdc/capture.sdc

.PHONY: check-scan-enable
check-scan-enable: $(FLOW_DIR)/check_scan_enable.ok

$(FLOW_DIR)/check_scan_enable.ok: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/stamps/check_scan_enable.sha
	rm -f $@
	if $(CHECK_SCAN_ENABLE) RUN_LOG_NAME_STEM=check_scan_enable_case \
	    SCAN_ENABLE_LIMITS=$(CURDIR)/tests/cases/scan_enable_margin_tight.txt run > /dev/null 2>&1; then \
	  echo "check_scan_enable passed tests/cases/scan_enable_margin_tight.txt"; exit 1; \
	fi
	grep -q "FAIL margin under 100000" $(FLOW_DIR)/logs/check_scan_enable_case.log
	$(CHECK_SCAN_ENABLE) RUN_LOG_NAME_STEM=check_scan_enable SCAN_ENABLE_LIMITS= run
	touch $@

# Steiner estimates against the extracted stage delays of the worst setup
# paths on the detailed route, the basis of ECO_WIRE_SCALE (about 40
# minutes on four threads).
.PHONY: flow-wire-probe
flow-wire-probe: $(FLOW_DIR)/5_2_route.odb
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_wire_probe.tcl STAGE_INPUT=5_2_route.odb CORNERS=slow \
	  SDC_FILE=$(CURDIR)/flow/sdc/func.sdc \
	  PROBE_PATHS=400 "PROBE_SCALES=1.0 1.15 1.3 1.5" RUN_LOG_NAME_STEM=eco_wire_probe run
	python3 flow/scripts/eco_wire_summary.py $(FLOW_DIR)/reports/eco_wire_probe.txt

flow-image-final: $(FLOW_DIR)/6_final.gds
	klayout -zz -r flow/scripts/gds_image.py -rd gds=$< \
	  -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd image=$(FLOW_DIR)/reports/routed.png
