# Murphi models of the migration protocol, checked with rumur

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS := 2
TIME_LIMIT := 300

# Each configuration is its model with some constants replaced. A
# configuration with an EXPECT message must fail with exactly that error:
# it keeps a counterexample that the rule under test prevents. These run on
# one thread so that the trace and the state count repeat exactly.
const = -e 's/^  $(1) : .*/  $(1) : $(2);/'

ROLES := $(call const,REGIONS,2) $(call const,CHUNKS,1) $(call const,BLOCKS,2) \
	$(call const,REQUESTS,1) $(call const,PCS,3) $(call const,START_COPYING,0)
SMALL := $(call const,REQUESTS,1) $(call const,LANE1_REQUESTS,0)
FAB := $(ROLES) $(call const,LANE1_REQUESTS,0)

migration_main_SET :=
migration_roles_SET := $(ROLES)
migration_weak_SET := $(call const,STRICT_ROUTE,0)
migration_weak_EXPECT := read returned stale data
migration_oldwrite_SET := $(call const,STARTED_ROUTE,2)
migration_oldwrite_EXPECT := chunk committed before the new place holds its data
migration_norole_SET := $(ROLES) $(call const,ROLE_RULE,0)
migration_norole_EXPECT := copy completion counted for a copy write not yet served
migration_noidle_SET := $(ROLES) $(call const,ROLE_RULE,1)
migration_noidle_EXPECT := copy completion counted for a copy write not yet served
migration_nodrain_SET := $(SMALL) $(call const,NOC_DRAIN,0) $(call const,MAX_RESETS,2)
migration_nodrain_EXPECT := chunk committed before the new place holds its data
migration_anyorder_SET := $(SMALL) $(call const,READ_IN_ORDER,0) $(call const,LINES,2) \
	$(call const,MAX_RESETS,0)
migration_anyorder_EXPECT := deadlock
migration_fabreset_SET := $(FAB) $(call const,MAX_FAB_RESETS,2)
migration_fabnowait_SET := $(FAB) $(call const,MAX_FAB_RESETS,1) $(call const,FAB_WAIT,0)
migration_fabnowait_EXPECT := copy completion counted for a copy write not yet served
migration_fabbeats_SET := $(FAB) $(call const,MAX_FAB_RESETS,1) $(call const,FAB_WAIT,1)
migration_fabbeats_EXPECT := cprd beat of a copy read from before rst_fab_n taken for a new read
migration_fabepoch_SET := $(FAB) $(call const,MAX_FAB_RESETS,1) $(call const,KEEP_EPOCH,0) \
	$(call const,START_EPOCH,1)
migration_fabepoch_EXPECT := cprd beat of a copy read from before rst_fab_n taken for a new read

pipeline_main_SET :=
pipeline_reads_SET := $(call const,KINDS,1)
pipeline_sameedge_SET := $(call const,COPY_DELAY,0)
pipeline_sameedge_EXPECT := write written into the old queue behind the copy read of its chunk
pipeline_oldwrite_SET := $(call const,STARTED_ROUTE,2)
pipeline_oldwrite_EXPECT := write written into the old queue behind the copy read of its chunk

pipeline_genwrap_SET := $(call const,FREE_RULE,0)
pipeline_genwrap_EXPECT := request that read the old table routed by the hashed place after the entry was freed

MIGRATION := $(addprefix migration_,main roles weak oldwrite norole noidle nodrain anyorder \
	fabreset fabnowait fabbeats fabepoch)
PIPELINE := $(addprefix pipeline_,main reads sameedge oldwrite genwrap)
CONFIGS := $(MIGRATION) $(PIPELINE)

.PHONY: model clean
.SECONDARY:

model: $(CONFIGS:%=$(BUILD)/%.result)
	@cat $^

$(BUILD):
	mkdir -p $@

$(MIGRATION:%=$(BUILD)/%.m): $(BUILD)/migration_%.m: migration.m | $(BUILD)
	sed -e '' $(migration_$*_SET) $< > $@

$(PIPELINE:%=$(BUILD)/%.m): $(BUILD)/pipeline_%.m: pipeline.m | $(BUILD)
	sed -e '' $(pipeline_$*_SET) $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }
	$(RUMUR) --threads $(if $($*_EXPECT),1,$(THREADS)) --deadlock-detection stuck --colour off -o $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A passing run must report no error. An expected failure must report its
# own message, so that a different error or a time-out still fails.
$(BUILD)/%.result: $(BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$*.log | cut -d' ' -f1); \
	expect='$($*_EXPECT)'; \
	if [ $$status -eq 124 ]; then \
	  verdict="FAIL (time-out after $(TIME_LIMIT) s)"; \
	elif [ -z "$$expect" ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$*.log; then \
	    verdict="pass, no error"; \
	  else \
	    verdict="FAIL (error found, see $*.log)"; \
	  fi; \
	elif [ $$status -ne 0 ] && grep -qF "$$expect" $(BUILD)/$*.log; then \
	  verdict="pass, counterexample found: $$expect"; \
	else \
	  verdict="FAIL (expected counterexample not found: $$expect)"; \
	fi; \
	echo "$*: $$verdict, $${states:-no} states, $$seconds s" | tee $@.new; \
	case "$$verdict" in pass*) mv $@.new $@ ;; *) rm -f $@.new; exit 1 ;; esac

clean:
	rm -f $(CONFIGS:%=$(BUILD)/%.m) $(CONFIGS:%=$(BUILD)/%.c) $(CONFIGS:%=$(BUILD)/%.bin) \
		$(CONFIGS:%=$(BUILD)/%.log) $(CONFIGS:%=$(BUILD)/%.result)
