# Mastic-ILV functional ECO rst_fab on a routed final database
# Each step writes a database whose inputs are checksummed by content, as the flow's
# stages are, so that a rerun starts again at the first step whose inputs changed.

ECO_DIR ?= $(BUILD)/eco_rst_fab
ECO_START ?= $(FLOW_DIR)/6_final.odb
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST_DIR = $(ECO_DIR)/netlist

.PHONY: eco_synth eco_netlist eco_rst_fab eco_views eco_update_views eco_signoff

# One OpenROAD step of the ECO.
# $(1): script, $(2): its folder as FLOW_DIR, $(3): further environment, $(4): log name suffix
define eco_stage
	@mkdir -p $(2)/logs
	set -o pipefail; $(3) FLOW_DIR=$(2) THREADS=$(THREADS) $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  $(FLOW_SCRIPTS)/$(1) 2>&1 | tee $(2)/logs/$(basename $(1))$(4).log
endef

# patched RTL, synthesized by the flow's own synthesis rule into a folder of its own
# The file list is read when the recipe runs, since eco_sources lays the copy anew.
eco_synth: eco_sources
	$(MAKE) --no-print-directory $(ECO_SYNTH_DIR)/1_synth.v FLOW_DIR=$(ECO_SYNTH_DIR) \
	  RTL_FILES="$$(ls $(ECO_RST_FAB)/rtl/*.sv | sort | tr '\n' ' ')"

# the flow's netlist steps ahead of placement: synthesis buffers out, scan flops in
eco_netlist: $(ECO_NETLIST_DIR)/2_3_scan.v

# The copy is touched only when the synthesis changed, so that a rerun of eco_synth
# that changes nothing leaves the later steps alone.
$(ECO_NETLIST_DIR)/1_synth.v: eco_synth
	@mkdir -p $(@D)
	cmp -s $(ECO_SYNTH_DIR)/1_synth.v $@ || cp $(ECO_SYNTH_DIR)/1_synth.v $@

$(ECO_NETLIST_DIR)/2_2_power.sha256: $(ECO_NETLIST_DIR)/1_synth.v FORCE
	$(call checksum,$< $(SETTINGS) $(FLOW_SCRIPTS)/eco_netlist.tcl,)

$(ECO_NETLIST_DIR)/2_2_power.odb: $(ECO_NETLIST_DIR)/2_2_power.sha256
	$(call eco_stage,eco_netlist.tcl,$(ECO_NETLIST_DIR))

$(ECO_NETLIST_DIR)/2_3_scan.sha256: $(ECO_NETLIST_DIR)/2_2_power.odb FORCE
	$(call checksum,$< $(SETTINGS) $(FLOW_SCRIPTS)/scan.tcl,)

$(ECO_NETLIST_DIR)/2_3_scan.odb: $(ECO_NETLIST_DIR)/2_3_scan.sha256
	$(call eco_stage,scan.tcl,$(ECO_NETLIST_DIR))

$(ECO_NETLIST_DIR)/2_3_scan.v: $(ECO_NETLIST_DIR)/2_3_scan.odb $(FLOW_SCRIPTS)/eco_write_netlist.tcl
	STAGE=2_3_scan FLOW_DIR=$(ECO_NETLIST_DIR) THREADS=$(THREADS) $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  $(FLOW_SCRIPTS)/eco_write_netlist.tcl

# ECO steps on the start database
# ECO_START is release 1.1's final database, with signoff's parasitics of it in
# ECO_SPEF_DIR and its scan chains in ECO_CHAINS.
ECO_SPEF_DIR ?= $(BUILD)/signoff/mastic_ilv/parasitics
ECO_CHAINS ?= $(dir $(ECO_START))4_2_stitch.chains.txt
ECO_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*))
# The equivalence check leaves the copy engine's bank-group parity registers undecided
# when their XOR trees come from two mappings (3 of 8 at patience 12 and 48 on the
# backend-18 copy), so their cones are copied whole from the patched synthesis.
ECO_STRUCTURAL = u_copy/slot_bg*
ECO_ENV = ECO_START=$(ECO_START) ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_CHAINS=$(ECO_CHAINS) ECO_PATCH=$(ECO_DIR)/eco_1_cone.patch

eco_rst_fab: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.v $(ECO_DIR)/eco_figures.txt $(ECO_DIR)/6_final.gds

# registers whose next state changed, and their cones
$(ECO_DIR)/eco_1_cone.sha256: $(ECO_START) $(ECO_NETLIST_DIR)/2_3_scan.v FORCE
	$(call checksum,$(ECO_START) $(ECO_NETLIST_DIR)/2_3_scan.v $(FLOW_SCRIPTS)/eco_cones.py $(FLOW_SCRIPTS)/eco_write_netlist.tcl,$(ECO_STRUCTURAL))

$(ECO_DIR)/eco_1_cone.patch: $(ECO_DIR)/eco_1_cone.sha256
	@mkdir -p $(ECO_DIR)/logs
	STAGE=start DATABASE=$(ECO_START) FLOW_DIR=$(ECO_DIR) THREADS=$(THREADS) $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  $(FLOW_SCRIPTS)/eco_write_netlist.tcl > $(ECO_DIR)/logs/eco_1_start_netlist.log 2>&1
	set -o pipefail; python3 $(FLOW_SCRIPTS)/eco_cones.py --start $(ECO_DIR)/start.v --patched $(ECO_NETLIST_DIR)/2_3_scan.v \
	  --liberty $(ECO_LIBERTY) --structural '$(ECO_STRUCTURAL)' --patch $@.new --report $(ECO_DIR)/eco_1_cone.txt 2>&1 | tee $(ECO_DIR)/logs/eco_1_cone.log
	mv $@.new $@

# cones in, dead gates out, new cells legalized around locked start cells, clocks,
# chains and delay cells, and the changed nets' global routes
$(ECO_DIR)/eco_2_edit.sha256: $(ECO_DIR)/eco_1_cone.patch FORCE
	$(call checksum,$< $(ECO_START) $(ECO_CHAINS) $(wildcard $(ECO_SPEF_DIR)/*.spef) constraints/func.sdc $(SETTINGS) $(FLOW_SCRIPTS)/hold.tcl $(FLOW_SCRIPTS)/eco_edit.tcl,)

$(ECO_DIR)/eco_2_edit.odb: $(ECO_DIR)/eco_2_edit.sha256
	rm -f $(ECO_DIR)/eco_3_route.unreached.txt
	$(call eco_stage,eco_edit.tcl,$(ECO_DIR),$(ECO_ENV))

# detailed route
$(ECO_DIR)/eco_3_route.sha256: $(ECO_DIR)/eco_2_edit.odb FORCE
	$(call checksum,$< $(SETTINGS) $(FLOW_SCRIPTS)/eco_route.tcl,)

# A stop on DRT-1231 names the pin; its net is routed anew in the next of up to three runs.
$(ECO_DIR)/eco_3_route.odb: $(ECO_DIR)/eco_3_route.sha256
	@mkdir -p $(ECO_DIR)/logs
	touch $(ECO_DIR)/eco_3_route.unreached.txt
	for attempt in 1 2 3; do \
	  set -o pipefail; FLOW_DIR=$(ECO_DIR) THREADS=$(THREADS) $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	    $(FLOW_SCRIPTS)/eco_route.tcl 2>&1 | tee $(ECO_DIR)/logs/eco_route_$$attempt.log && exit 0; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_DIR)/logs/eco_route_$$attempt.log); \
	  [ -n "$$pins" ] || exit 1; \
	  echo "$$pins" >> $(ECO_DIR)/eco_3_route.unreached.txt; \
	done; exit 1

# extraction, flavour swaps where the change reaches, fill
# flow/scripts/extract.tcl and final.tcl read the flow's stage names, which link to the ECO's steps here.
$(ECO_DIR)/5_route_spef.sha256: $(ECO_DIR)/eco_3_route.odb FORCE
	$(call checksum,$< $(SETTINGS) $(FLOW_SCRIPTS)/extract.tcl,)

$(ECO_DIR)/5_route.spef: $(ECO_DIR)/5_route_spef.sha256
	ln -sfn eco_3_route.odb $(ECO_DIR)/5_route.odb
	$(call eco_stage,extract.tcl,$(ECO_DIR))

$(ECO_DIR)/eco_4_repair_func.sha256: $(ECO_DIR)/eco_3_route.odb $(ECO_DIR)/5_route.spef FORCE
	$(call checksum,$< $(ECO_DIR)/5_route.spef $(ECO_DIR)/eco_2_edit.nets.txt constraints/func.sdc $(SETTINGS) $(FLOW_SCRIPTS)/eco_repair.tcl,)

$(ECO_DIR)/eco_4_repair_func.odb: $(ECO_DIR)/eco_4_repair_func.sha256
	$(call eco_stage,eco_repair.tcl,$(ECO_DIR),MODE=func,_func)

$(ECO_DIR)/eco_5_repair_shift.sha256: $(ECO_DIR)/eco_4_repair_func.odb $(ECO_DIR)/5_route.spef FORCE
	$(call checksum,$< $(ECO_DIR)/5_route.spef constraints/shift.sdc $(SETTINGS) $(FLOW_SCRIPTS)/eco_repair.tcl,)

$(ECO_DIR)/eco_5_repair_shift.odb: $(ECO_DIR)/eco_5_repair_shift.sha256
	$(call eco_stage,eco_repair.tcl,$(ECO_DIR),MODE=shift,_shift)

$(ECO_DIR)/6_final.sha256: $(ECO_DIR)/eco_5_repair_shift.odb FORCE
	$(call checksum,$< $(SETTINGS) $(FLOW_SCRIPTS)/final.tcl,)

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.sha256
	ln -sfn eco_5_repair_shift.odb $(ECO_DIR)/5_3_eco.odb
	$(call eco_stage,final.tcl,$(ECO_DIR))

$(ECO_DIR)/6_final.v: $(ECO_DIR)/6_final.odb

# cells added, removed, resized and moved, nets rerouted and router markers, against the start
$(ECO_DIR)/eco_figures.txt: $(ECO_DIR)/6_final.odb $(FLOW_SCRIPTS)/eco_figures.tcl
	$(call eco_stage,eco_figures.tcl,$(ECO_DIR),ECO_START=$(ECO_START))

# the ECO's hand-off views, in a folder of their own, written as the flow writes its views
ECO_VIEWS_DIR = $(ECO_DIR)/views
ECO_VIEW_LIBS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/mastic_ilv_$(mode)_$(corner).lib))
eco_views: $(ECO_VIEWS_DIR)/mastic_ilv.lef

$(ECO_VIEWS_DIR)/views.sha256: $(ECO_DIR)/6_final.odb FORCE
	$(call checksum,$< constraints/func.sdc constraints/shift.sdc $(SETTINGS) $(wildcard $(FLOW_SCRIPTS)/views_*.tcl) scripts/check_abstract.tcl,)

# One view's session at the views' fixed thread count.
# $(1): script, $(2): further environment, $(3): log name suffix
define eco_view_stage
	@mkdir -p $(ECO_DIR)/logs
	set -o pipefail; $(2) FLOW_DIR=$(ECO_DIR) THREADS=$(VIEW_THREADS) $(OPENROAD) -threads $(VIEW_THREADS) -no_splash -exit \
	  $(FLOW_SCRIPTS)/$(1) 2>&1 | tee $(ECO_DIR)/logs/$(basename $(1))$(3).log
endef

# The abstract is written last and checked at once, so that it stands for the whole set.
$(ECO_VIEWS_DIR)/mastic_ilv.lef: $(ECO_VIEWS_DIR)/views.sha256
	mkdir -p $(ECO_VIEWS_DIR)
	$(call eco_view_stage,views_spef.tcl)
	$(call eco_view_stage,views_sdc.tcl,MODE=func,_func)
	$(call eco_view_stage,views_sdc.tcl,MODE=shift,_shift)
	$(call eco_view_stage,views_lib.tcl,MODE=func CORNER=SS,_func_SS)
	$(call eco_view_stage,views_lib.tcl,MODE=func CORNER=TT,_func_TT)
	$(call eco_view_stage,views_lib.tcl,MODE=func CORNER=FF,_func_FF)
	$(call eco_view_stage,views_lib.tcl,MODE=shift CORNER=SS,_shift_SS)
	$(call eco_view_stage,views_lib.tcl,MODE=shift CORNER=TT,_shift_TT)
	$(call eco_view_stage,views_lib.tcl,MODE=shift CORNER=FF,_shift_FF)
	$(call eco_view_stage,views_lef.tcl)
	FLOW_DIR=$(ECO_DIR) THREADS=$(VIEW_THREADS) ABSTRACT=$@ $(OPENROAD) -threads $(VIEW_THREADS) -no_splash -exit scripts/check_abstract.tcl

# the committed copies, after an ECO run
eco_update_views: $(ECO_VIEWS_DIR)/mastic_ilv.lef
	mkdir -p views/eco_rst_fab
	cp $(ECO_VIEW_LIBS) $< views/eco_rst_fab/

# stream-out of the ECO's final layout, as the flow streams its own
$(ECO_DIR)/6_final.def: $(ECO_DIR)/6_final.odb

$(ECO_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt flow/eco.mk
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@.new \
	  --lef-files $(STREAM_LEFS) --reference-dir $(abspath $(ECO_DIR))
	sed 's|<lefdef>|<lefdef>\n   <joined-paths>true</joined-paths>|' $@.new > $@
	grep -q '<joined-paths>true</joined-paths>' $@
	rm $@.new

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def $(ECO_DIR)/klayout.lyt
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=mastic_ilv \
	  -rd in_def=$(ECO_DIR)/6_final.def -rd in_files="$(STREAM_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_DIR)/logs/stream.log

# sign-off of the ECO: every check of its own configuration, then the project's own
# scripts on the ECO's final database, views and patched RTL, as make signoff does for
# the flow. Open own scripts are listed in signoff/pending as rst_fab_NAME.
ECO_SIGNOFF_DIR = $(BUILD)/signoff/mastic_ilv_rst_fab
eco_signoff: eco_rst_fab eco_views eco_sources
	FLOW_DIR=$(ECO_DIR) THREADS=$(THREADS) CONFIG=signoff/mastic_ilv_rst_fab.toml OUT=$(ECO_SIGNOFF_DIR) \
	  OWN_PREFIX=rst_fab_ RTL_DIR=$(ECO_RST_FAB)/rtl TB_DIR=$(ECO_RST_FAB)/tb \
	  RESET4_OUT=$(ECO_DIR)/reset_4state ECO=1 scripts/signoff.sh
