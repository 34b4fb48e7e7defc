# Mastic-ILV implementation: ORFS synthesis, then the project's own OpenROAD stages.
# A stage reruns when the checksum of its inputs changes, not when a date does.

SHELL := /bin/bash
BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
THREADS ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
OPENROAD ?= openroad
FLOW_SCRIPTS := flow/scripts
SETTINGS := $(FLOW_SCRIPTS)/settings.tcl

.PHONY: synth floorplan place check_floorplan power_sources cts route eco final views check_abstract check_abstract_selftest hold_tt_selftest update_views signoff hold_report integration_tables FORCE
.DELETE_ON_ERROR:

# Write the checksums of a stage's inputs, touching the file only when they change.
# $(1): input files, $(2): settings from make's command line
define checksum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one OpenROAD stage from the repository's root.
# $(1): script, $(2): further environment
define openroad_stage
	@mkdir -p $(FLOW_DIR)/logs
	set -o pipefail; $(2) FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  $(FLOW_SCRIPTS)/$(1) 2>&1 | tee $(FLOW_DIR)/logs/$(basename $(1))$(subst MODE=,_,$(word 1,$(2))).log
endef

# synthesis
ORFS_WORK = $(abspath $(FLOW_DIR))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/mastic_ilv/base
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/mastic_ilv/base
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped for SDFH later.
# The platform sets DONT_USE_CELLS itself, so the list is passed on the command line.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_INPUTS = $(RTL_FILES) flow/config.mk $(FLOW_SCRIPTS)/synth.tcl constraints/flow.sdc

synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/synth.sha256: FORCE
	$(call checksum,$(SYNTH_INPUTS),$(RTL_FILES) $(SYNTH_DONT_USE))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.sha256
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in rtl/"; exit 1; }
	rm -rf $(ORFS_WORK)
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
	  VERILOG_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_DIR)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# floorplan: outline, macros, pins and the M7 reservation; taps and power grid; scan flops
floorplan: $(FLOW_DIR)/2_3_scan.odb

$(FLOW_DIR)/2_1_floorplan.sha256: $(FLOW_DIR)/1_synth.v FORCE
	$(call checksum,$< constraints/flow.sdc $(SETTINGS) $(FLOW_SCRIPTS)/floorplan.tcl,)

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/2_1_floorplan.sha256
	$(call openroad_stage,floorplan.tcl)

$(FLOW_DIR)/2_2_power.sha256: $(FLOW_DIR)/2_1_floorplan.odb FORCE
	$(call checksum,$< $(SETTINGS) $(FLOW_SCRIPTS)/power.tcl,)

$(FLOW_DIR)/2_2_power.odb: $(FLOW_DIR)/2_2_power.sha256
	$(call openroad_stage,power.tcl)

$(FLOW_DIR)/2_3_scan.sha256: $(FLOW_DIR)/2_2_power.odb FORCE
	$(call checksum,$< $(SETTINGS) $(FLOW_SCRIPTS)/scan.tcl,)

$(FLOW_DIR)/2_3_scan.odb: $(FLOW_DIR)/2_3_scan.sha256
	$(call openroad_stage,scan.tcl)

# placement, its check and its picture
place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.png $(FLOW_DIR)/3_checks.txt

$(FLOW_DIR)/3_1_global_place.sha256: $(FLOW_DIR)/2_3_scan.odb FORCE
	$(call checksum,$< constraints/flow.sdc $(SETTINGS) $(FLOW_SCRIPTS)/global_place.tcl,)

$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/3_1_global_place.sha256
	$(call openroad_stage,global_place.tcl)

$(FLOW_DIR)/3_place.sha256: $(FLOW_DIR)/3_1_global_place.odb FORCE
	$(call checksum,$< constraints/flow.sdc $(SETTINGS) $(FLOW_SCRIPTS)/detail_place.tcl,)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.sha256
	$(call openroad_stage,detail_place.tcl)

$(FLOW_DIR)/3_checks.sha256: $(FLOW_DIR)/3_place.odb FORCE
	$(call checksum,$< constraints/func.sdc constraints/shift.sdc $(SETTINGS) $(FLOW_SCRIPTS)/checks.tcl,)

$(FLOW_DIR)/3_checks.txt: $(FLOW_DIR)/3_checks.sha256
	$(call openroad_stage,checks.tcl,MODE=func)
	$(call openroad_stage,checks.tcl,MODE=shift)
	cat $(FLOW_DIR)/3_checks_func.txt $(FLOW_DIR)/3_checks_shift.txt > $@

$(FLOW_DIR)/3_place.png: $(FLOW_DIR)/3_place.odb $(FLOW_SCRIPTS)/picture_dump.tcl $(FLOW_SCRIPTS)/picture.py
	STAGE=3_place FLOW_DIR=$(FLOW_DIR) THREADS=1 $(OPENROAD) -no_splash -exit $(FLOW_SCRIPTS)/picture_dump.tcl
	STAGE=3_place FLOW_DIR=$(FLOW_DIR) klayout -zz -r $(FLOW_SCRIPTS)/picture.py

check_floorplan: $(FLOW_DIR)/3_place.odb
	FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# feed points for sign-off's drop analysis, committed
power_sources: $(FLOW_DIR)/2_2_power.odb
	SOURCES=signoff/mastic_ilv.sources.toml FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) $(OPENROAD) -no_splash -exit $(FLOW_SCRIPTS)/power_sources.tcl

# clock trees, scan chains along their leaves, and timing repair in each mode
SETUP_REPAIR ?= 1
cts: $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/4_cts.png

$(FLOW_DIR)/4_1_cts.sha256: $(FLOW_DIR)/3_place.odb FORCE
	$(call checksum,$< constraints/func.sdc constraints/shift.sdc $(SETTINGS) $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/scan_clock.tcl,)

# the functional trees, then scan_clk into both clock muxes
$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/4_1_cts.sha256
	$(call openroad_stage,cts.tcl)
	$(call openroad_stage,scan_clock.tcl)

$(FLOW_DIR)/4_2_stitch.sha256: $(FLOW_DIR)/4_1_cts.odb FORCE
	$(call checksum,$< $(SETTINGS) $(FLOW_SCRIPTS)/stitch.tcl,)

$(FLOW_DIR)/4_2_stitch.odb: $(FLOW_DIR)/4_2_stitch.sha256
	$(call openroad_stage,stitch.tcl)

$(FLOW_DIR)/4_3_repair_func.sha256: $(FLOW_DIR)/4_2_stitch.odb FORCE
	$(call checksum,$< constraints/func.sdc $(SETTINGS) $(FLOW_SCRIPTS)/repair.tcl $(FLOW_SCRIPTS)/hold.tcl,$(SETUP_REPAIR))

$(FLOW_DIR)/4_3_repair_func.odb: $(FLOW_DIR)/4_3_repair_func.sha256
	$(call openroad_stage,repair.tcl,MODE=func SETUP_REPAIR=$(SETUP_REPAIR))

$(FLOW_DIR)/4_cts.sha256: $(FLOW_DIR)/4_3_repair_func.odb FORCE
	$(call checksum,$< constraints/shift.sdc $(SETTINGS) $(FLOW_SCRIPTS)/repair.tcl $(FLOW_SCRIPTS)/hold.tcl,$(SETUP_REPAIR))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.sha256
	$(call openroad_stage,repair.tcl,MODE=shift SETUP_REPAIR=$(SETUP_REPAIR))

# routing
route: $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.png

$(FLOW_DIR)/5_1_global_route.sha256: $(FLOW_DIR)/4_cts.odb FORCE
	$(call checksum,$< constraints/func.sdc $(SETTINGS) $(FLOW_SCRIPTS)/global_route.tcl $(FLOW_SCRIPTS)/hold.tcl,)

$(FLOW_DIR)/5_1_global_route.odb: $(FLOW_DIR)/5_1_global_route.sha256
	$(call openroad_stage,global_route.tcl)

$(FLOW_DIR)/5_1_global_route_shift.sha256: $(FLOW_DIR)/5_1_global_route.odb FORCE
	$(call checksum,$< constraints/shift.sdc $(SETTINGS) $(FLOW_SCRIPTS)/global_route_shift.tcl $(FLOW_SCRIPTS)/hold.tcl,)

$(FLOW_DIR)/5_1_global_route_shift.odb: $(FLOW_DIR)/5_1_global_route_shift.sha256
	$(call openroad_stage,global_route_shift.tcl)

$(FLOW_DIR)/5_route.sha256: $(FLOW_DIR)/5_1_global_route_shift.odb FORCE
	$(call checksum,$< $(SETTINGS) $(FLOW_SCRIPTS)/detail_route.tcl,)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.sha256
	$(call openroad_stage,detail_route.tcl)

# threshold-voltage swaps for the last misses on the extracted layout, in each mode (no new wires),
# then hold cells taken off the setup misses that remain (their nets routed again)
eco: $(FLOW_DIR)/5_4_unbuffer.odb

$(FLOW_DIR)/5_route_spef.sha256: $(FLOW_DIR)/5_route.odb FORCE
	$(call checksum,$< $(SETTINGS) $(FLOW_SCRIPTS)/extract.tcl,)

$(FLOW_DIR)/5_route.spef: $(FLOW_DIR)/5_route_spef.sha256
	$(call openroad_stage,extract.tcl)

$(FLOW_DIR)/5_2_eco_func.sha256: $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.spef FORCE
	$(call checksum,$< $(FLOW_DIR)/5_route.spef constraints/func.sdc $(SETTINGS) $(FLOW_SCRIPTS)/eco.tcl,)

$(FLOW_DIR)/5_2_eco_func.odb: $(FLOW_DIR)/5_2_eco_func.sha256
	$(call openroad_stage,eco.tcl,MODE=func)

$(FLOW_DIR)/5_3_eco.sha256: $(FLOW_DIR)/5_2_eco_func.odb $(FLOW_DIR)/5_route.spef FORCE
	$(call checksum,$< $(FLOW_DIR)/5_route.spef constraints/shift.sdc $(SETTINGS) $(FLOW_SCRIPTS)/eco.tcl,)

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_3_eco.sha256
	$(call openroad_stage,eco.tcl,MODE=shift)

# hold cells off the setup misses that the swaps leave, where hold in both modes allows;
# a stop of the detailed router on DRT-1231 names the pin, whose net is routed anew in
# the next of up to five runs
$(FLOW_DIR)/5_4_unbuffer.sha256: $(FLOW_DIR)/5_3_eco.odb $(FLOW_DIR)/5_route.spef FORCE
	$(call checksum,$< $(FLOW_DIR)/5_route.spef constraints/func.sdc constraints/shift.sdc $(SETTINGS) $(FLOW_SCRIPTS)/eco_unbuffer.tcl,)

$(FLOW_DIR)/5_4_unbuffer.odb: $(FLOW_DIR)/5_4_unbuffer.sha256
	$(call openroad_stage,eco_unbuffer.tcl,MODE=func)
	$(call openroad_stage,eco_unbuffer.tcl,MODE=shift)
	$(call openroad_stage,eco_unbuffer.tcl,MODE=apply)
	rm -f $(FLOW_DIR)/5_4_unbuffer.unreached.txt; touch $(FLOW_DIR)/5_4_unbuffer.unreached.txt
	for attempt in 1 2 3 4 5; do \
	  set -o pipefail; MODE=route FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	    $(FLOW_SCRIPTS)/eco_unbuffer.tcl 2>&1 | tee $(FLOW_DIR)/logs/eco_unbuffer_route_$$attempt.log && exit 0; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(FLOW_DIR)/logs/eco_unbuffer_route_$$attempt.log); \
	  [ -n "$$pins" ] || exit 1; \
	  echo "$$pins" >> $(FLOW_DIR)/5_4_unbuffer.unreached.txt; \
	done; exit 1

# fill, database, netlist and stream
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach m,fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(m).lef)
STREAM_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.png

$(FLOW_DIR)/6_final.sha256: $(FLOW_DIR)/5_4_unbuffer.odb FORCE
	$(call checksum,$< $(SETTINGS) $(FLOW_SCRIPTS)/final.tcl,)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.sha256
	$(call openroad_stage,final.tcl)

$(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.def: $(FLOW_DIR)/6_final.odb

# The platform's layer map is in its KLayout technology, whose LEF paths are filled in
# at run time. The SRAM and register file macros have no layout, so they stay empty instances.
# The DEF reader splits each wire into two-point paths unless told to join them, and
# then drops a first or last segment shorter than half the width: the release run's
# GDS lacked 21 such M2 stubs of the database (signoff's lvs, gds/wires).
$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt flow/flow.mk
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@.new \
	  --lef-files $(STREAM_LEFS) --reference-dir $(abspath $(FLOW_DIR))
	sed 's|<lefdef>|<lefdef>\n   <joined-paths>true</joined-paths>|' $@.new > $@
	grep -q '<joined-paths>true</joined-paths>' $@
	rm $@.new

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/klayout.lyt
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=mastic_ilv \
	  -rd in_def=$(FLOW_DIR)/6_final.def -rd in_files="$(STREAM_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/logs/stream.log

# hand-off views for the top: parasitics, constraints and timing models in each mode and
# corner, the abstract, with the GDS and the netlist of the final stage
VIEWS_DIR = $(FLOW_DIR)/views
VIEW_MODES = func shift
VIEW_CORNERS = SS TT FF
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/mastic_ilv_$(corner).spef)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/mastic_ilv_$(mode).sdc)
VIEW_LIBS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/mastic_ilv_$(mode)_$(corner).lib))
# Views are written with a fixed thread count whatever THREADS is, so that a rebuild gives the committed files.
VIEW_THREADS = 4
views: $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_LIBS) $(VIEWS_DIR)/mastic_ilv.lef $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.v

# One view's OpenROAD session, its run time at the end of its log.
# $(1): script, $(2): log name, $(3): further environment
define view_stage
	@mkdir -p $(FLOW_DIR)/logs
	set -o pipefail; start=$$(date +%s); $(3) FLOW_DIR=$(FLOW_DIR) THREADS=$(VIEW_THREADS) $(OPENROAD) -threads $(VIEW_THREADS) -no_splash -exit \
	  $(FLOW_SCRIPTS)/$(1) 2>&1 | tee $(FLOW_DIR)/logs/$(2).log; \
	  echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/logs/$(2).log
endef

$(VIEWS_DIR)/spef.sha256: $(FLOW_DIR)/6_final.odb FORCE
	$(call checksum,$< $(SETTINGS) $(FLOW_SCRIPTS)/views_spef.tcl,)

$(VIEWS_DIR)/mastic_ilv_SS.spef: $(VIEWS_DIR)/spef.sha256
	$(call view_stage,views_spef.tcl,views_spef)

$(VIEWS_DIR)/mastic_ilv_TT.spef $(VIEWS_DIR)/mastic_ilv_FF.spef: $(VIEWS_DIR)/mastic_ilv_SS.spef

$(VIEWS_DIR)/sdc_%.sha256: $(FLOW_DIR)/6_final.odb $(VIEWS_DIR)/mastic_ilv_SS.spef FORCE
	$(call checksum,$(FLOW_DIR)/6_final.odb $(VIEWS_DIR)/mastic_ilv_SS.spef constraints/$*.sdc $(SETTINGS) $(FLOW_SCRIPTS)/views_sdc.tcl,)

.PRECIOUS: $(VIEWS_DIR)/sdc_%.sha256
$(VIEWS_DIR)/mastic_ilv_%.sdc: $(VIEWS_DIR)/sdc_%.sha256
	$(call view_stage,views_sdc.tcl,views_sdc_$*,MODE=$*)

# $(1): mode, $(2): corner
define view_lib
$(VIEWS_DIR)/lib_$(1)_$(2).sha256: $(FLOW_DIR)/6_final.odb $(VIEWS_DIR)/mastic_ilv_$(1).sdc $(VIEWS_DIR)/mastic_ilv_$(2).spef FORCE
	$$(call checksum,$(FLOW_DIR)/6_final.odb $(VIEWS_DIR)/mastic_ilv_$(1).sdc $(VIEWS_DIR)/mastic_ilv_$(2).spef $(SETTINGS) $(FLOW_SCRIPTS)/views_lib.tcl,)

$(VIEWS_DIR)/mastic_ilv_$(1)_$(2).lib: $(VIEWS_DIR)/lib_$(1)_$(2).sha256
	$$(call view_stage,views_lib.tcl,views_lib_$(1)_$(2),MODE=$(1) CORNER=$(2))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_lib,$(mode),$(corner)))))

# The abstract is checked as soon as it is written, so that a miss leaves no view behind.
$(VIEWS_DIR)/lef.sha256: $(FLOW_DIR)/6_final.odb FORCE
	$(call checksum,$< $(SETTINGS) $(FLOW_SCRIPTS)/views_lef.tcl scripts/check_abstract.tcl,)

$(VIEWS_DIR)/mastic_ilv.lef: $(VIEWS_DIR)/lef.sha256
	$(call view_stage,views_lef.tcl,views_lef)
	FLOW_DIR=$(FLOW_DIR) THREADS=$(VIEW_THREADS) ABSTRACT=$@ $(OPENROAD) -threads $(VIEW_THREADS) -no_splash -exit scripts/check_abstract.tcl

check_abstract: $(VIEWS_DIR)/mastic_ilv.lef
	FLOW_DIR=$(FLOW_DIR) THREADS=$(VIEW_THREADS) ABSTRACT=$< $(OPENROAD) -threads $(VIEW_THREADS) -no_splash -exit scripts/check_abstract.tcl

# The check must fail on an abstract that obstructs M7 whole, as write_abstract_lef draws it,
# on one whose M7 obstructions are gone, and on one with an M8 shape.
SELFTEST_DIR = $(VIEWS_DIR)/selftest
check_abstract_selftest: $(VIEWS_DIR)/mastic_ilv.lef
	@mkdir -p $(SELFTEST_DIR)
	awk '/^  SIZE/ { width = $$2; height = $$4 } /^  OBS/ { obs = 1 } \
	  obs && /^    LAYER M7 ;/ { print; print "      RECT 0.000 0.000 " width " " height " ;"; skip = 1; next } \
	  skip && /^      RECT/ { next } { skip = 0; print }' $< > $(SELFTEST_DIR)/whole_m7.lef
	awk '/^  OBS/ { obs = 1 } obs && /^    LAYER M7 ;/ { skip = 1; next } skip && /^      RECT/ { next } { skip = 0; print }' $< > $(SELFTEST_DIR)/no_m7.lef
	awk '/^  OBS/ { print; print "    LAYER M8 ;"; print "      RECT 0.000 0.000 10.000 10.000 ;"; next } { print }' $< > $(SELFTEST_DIR)/m8.lef
	for case in whole_m7:'[1-9][0-9]* M7 rectangles on a reserved track' no_m7:'[1-9][0-9]* layout shapes not covered' m8:'[1-9][0-9]* LEF shapes above M7'; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  FLOW_DIR=$(FLOW_DIR) THREADS=$(VIEW_THREADS) ABSTRACT=$(SELFTEST_DIR)/$$name.lef $(OPENROAD) -threads $(VIEW_THREADS) -no_splash -exit \
	    scripts/check_abstract.tcl > $(SELFTEST_DIR)/$$name.log 2>&1 && { echo "selftest: $$name.lef passed the check"; exit 1; }; \
	  grep '^check_abstract' $(SELFTEST_DIR)/$$name.log; \
	  grep -q "$$expected" $(SELFTEST_DIR)/$$name.log || { echo "selftest: $$name.lef failed for another reason"; exit 1; }; \
	  echo "selftest: $$name.lef fails as it should"; \
	done

# Hold at TT must miss in shift when the functional inputs may change 20 ps before
# the clock (backend-17's worst input, cprd_data[130], has 11.8 ps). The target
# builds nothing and takes the final database in FLOW_DIR, so that it runs on a release build.
HOLD_TT_SELFTEST_DIR = $(FLOW_DIR)/hold_tt_selftest
hold_tt_selftest:
	@mkdir -p $(HOLD_TT_SELFTEST_DIR)
	cp constraints/func.sdc $(HOLD_TT_SELFTEST_DIR)/func.sdc
	sed 's/-min 0 \$$functional_in/-min -20 $$functional_in/' constraints/shift.sdc > $(HOLD_TT_SELFTEST_DIR)/shift.sdc
	grep -q -- '-min -20 $$functional_in' $(HOLD_TT_SELFTEST_DIR)/shift.sdc || { echo "selftest: shift.sdc has no early input delay"; exit 1; }
	FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) CONSTRAINTS=$(HOLD_TT_SELFTEST_DIR) $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  scripts/hold_tt.tcl > $(HOLD_TT_SELFTEST_DIR)/hold_tt.log 2>&1 && { echo "selftest: hold_tt passed on early inputs"; exit 1; }; \
	  grep '^hold_tt\|^MISS' $(HOLD_TT_SELFTEST_DIR)/hold_tt.log; \
	  grep -q '^MISS: shift hold at TT' $(HOLD_TT_SELFTEST_DIR)/hold_tt.log && ! grep -q '^MISS: func' $(HOLD_TT_SELFTEST_DIR)/hold_tt.log \
	    || { echo "selftest: hold_tt failed for another reason"; exit 1; }; \
	  echo "selftest: early inputs fail as they should"

# the committed copies, after a final run
update_views: $(VIEW_LIBS) $(VIEWS_DIR)/mastic_ilv.lef
	cp $^ views/

# pictures of the later stages
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb $(FLOW_SCRIPTS)/picture_dump.tcl $(FLOW_SCRIPTS)/picture.py
	STAGE=$* FLOW_DIR=$(FLOW_DIR) THREADS=1 $(OPENROAD) -no_splash -exit $(FLOW_SCRIPTS)/picture_dump.tcl
	STAGE=$* FLOW_DIR=$(FLOW_DIR) klayout -zz -r $(FLOW_SCRIPTS)/picture.py

# sign-off: the signoff command's checks and the project's own scripts on the final layout
# The hold report is written whatever the verdict, and a report that fails fails the target.
signoff: final views
	FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) scripts/signoff.sh; status=$$?; \
	  $(MAKE) hold_report || status=1; exit $$status

# hold report: doc/hold_report.rst from signoff's timing and the own scripts' logs of one run
# RUN names the run (as in runs/README.rst); COMMIT is the commit that it built.
RUN ?=
COMMIT ?= $(shell git rev-parse --short HEAD)
SIGNOFF_DIR ?= $(BUILD)/signoff/mastic_ilv
REPORT_LOGS ?= $(FLOW_DIR)/logs/signoff
hold_report:
	@mkdir -p $(REPORT_LOGS)
	FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  scripts/hold_classes.tcl > $(REPORT_LOGS)/hold_classes.log 2>&1 || { tail -n 5 $(REPORT_LOGS)/hold_classes.log; exit 1; }
	python3 scripts/hold_report.py --run "$(RUN)" --commit "$(COMMIT)" --signoff $(SIGNOFF_DIR) \
	  --hold-tt $(REPORT_LOGS)/hold_tt.log --hold-share $(REPORT_LOGS)/hold_share.log \
	  --classes $(REPORT_LOGS)/hold_classes.log

# pins and clock arrivals of doc/integration.rst, from the final DEF and signoff's timing of one run
integration_tables:
	python3 scripts/integration_tables.py --def $(FLOW_DIR)/6_final.def --signoff $(SIGNOFF_DIR) \
	  --run "$(RUN)" --commit "$(COMMIT)"
