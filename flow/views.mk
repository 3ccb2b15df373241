# Hand-off views of the partition and the top, from their final databases

VIEWS_DIR ?= $(BUILD)/views
VIEWS_THREADS ?= $(THREADS)
VIEWS_PYTHON ?= python3
views_corners := slow typical fast
views_modes := func shift mbist
views_scripts := flow/views.tcl $(layout_scripts)

# $(1) level, $(2) log, $(3) further settings
define views_run
	@mkdir -p $(dir $(2))
	@echo "views of $(1): $(notdir $(basename $(2)))"
	@$($(1)_env) $(3) $(PNR) -exit -no_splash -threads $(VIEWS_THREADS) flow/views.tcl > $(2) 2>&1 \
	  || { tail -n 40 $(2); echo "views step failed, see $(2)"; exit 1; }
endef

# every view of one level: $(1) folder, $(2) level
views_files = $(addprefix $(1)/$(2),.gds .lef .v $(views_corners:%=_%.lib) $(views_corners:%=_%.spef) \
  $(views_modes:%=_%.sdc))

# partition
# Its LEF and Liberty are the views that the top was laid out and signed off
# on, which the layout writes from the final database one corner a session.
replica_views_dir := $(VIEWS_DIR)/mts_replica
replica_views_files := $(call views_files,$(replica_views_dir),mts_replica)
replica_final := $(replica_dir)/final/mts_replica

$(replica_views_dir)/mts_replica.gds: $(replica_final).gds
	@mkdir -p $(@D)
	cp $< $@

$(replica_views_dir)/mts_replica.v: $(replica_final).odb
	@mkdir -p $(@D)
	cp $(replica_final).v $@

$(replica_views_dir)/mts_replica.lef: $(replica_final).lef
	@mkdir -p $(@D)
	cp $< $@

$(replica_views_dir)/mts_replica_%.lib: $(replica_final).lef
	@mkdir -p $(@D)
	cp $(replica_final)_$*.lib $@

$(addprefix $(replica_views_dir)/mts_replica_,$(views_corners:%=%.spef)) &: $(replica_final).odb $(views_scripts)
	$(call views_run,replica,$(replica_views_dir)/logs/parasitics.log,\
	  VIEWS_STEP=parasitics VIEWS_DIR=$(replica_views_dir))

$(replica_views_dir)/mts_replica_%.sdc: $(replica_final).odb $(replica_inputs) $(views_scripts)
	$(call views_run,replica,$(replica_views_dir)/logs/constraints_$*.log,\
	  VIEWS_STEP=constraints SIGNOFF_MODE=$* VIEWS_DIR=$(replica_views_dir) \
	  VIEWS_LIBS_slow="$(SLOW_LIBS)" VIEWS_LIBS_typical="$(TYPICAL_LIBS)" VIEWS_LIBS_fast="$(FAST_LIBS)")

# top
# Each of its sessions loads the partition's Liberty from the views above, of
# the session's own corner. Its netlist instantiates the partition, whose
# module is the partition's netlist.
top_views_dir := $(VIEWS_DIR)/mts_top
top_views_files := $(call views_files,$(top_views_dir),mts_top)
top_final := $(top_dir)/final/mts_top
top_views_libs = $($(1)_libs) $(replica_views_dir)/mts_replica_$(1).lib
top_views_inputs := $(top_final).odb $(top_inputs) $(views_scripts)

$(top_views_dir)/mts_top.gds: $(top_final).gds
	@mkdir -p $(@D)
	cp $< $@

$(top_views_dir)/mts_top.v: $(top_final).odb
	@mkdir -p $(@D)
	cp $(top_final).v $@

$(top_views_dir)/mts_top.lef: $(top_views_inputs)
	$(call views_run,top,$(top_views_dir)/logs/abstract.log,VIEWS_STEP=abstract VIEWS_DIR=$(top_views_dir))

$(top_views_dir)/mts_top_%.lib: $(top_views_inputs) $(replica_views_dir)/mts_replica_%.lib
	$(call views_run,top,$(top_views_dir)/logs/liberty_$*.log,\
	  VIEWS_STEP=liberty VIEWS_CORNER=$* VIEWS_DIR=$(top_views_dir) LAYOUT_LIBS="$(call top_views_libs,$*)")

$(addprefix $(top_views_dir)/mts_top_,$(views_corners:%=%.spef)) &: $(top_views_inputs)
	$(call views_run,top,$(top_views_dir)/logs/parasitics.log,VIEWS_STEP=parasitics VIEWS_DIR=$(top_views_dir))

$(top_views_dir)/mts_top_%.sdc: $(top_views_inputs) $(addprefix $(replica_views_dir)/mts_replica_,$(views_corners:%=%.lib))
	$(call views_run,top,$(top_views_dir)/logs/constraints_$*.log,\
	  VIEWS_STEP=constraints SIGNOFF_MODE=$* VIEWS_DIR=$(top_views_dir) \
	  VIEWS_LIBS_slow="$(call top_views_libs,slow)" VIEWS_LIBS_typical="$(call top_views_libs,typical)" \
	  VIEWS_LIBS_fast="$(call top_views_libs,fast)")

# every view of one level, for a variant that points the folders elsewhere
.PHONY: views-replica-files views-top-files
views-replica-files: $(replica_views_files)
views-top-files: $(top_views_files)

# The current base's two levels, written by repair-views and checked at the
# grade's cycle. The target fails at the end if either fails.
.PHONY: views

views: repair-views flow/check_views.py
	@failed=""; \
	for folder in mts_replica_repair:mts_replica mts_top_repair:mts_top; do \
	  level=$${folder#*:}; folder=$${folder%:*}; \
	  $(VIEWS_PYTHON) flow/check_views.py --level $$level --views $(VIEWS_DIR)/$$folder --clk-period 909 \
	    > $(VIEWS_DIR)/$$folder/check.txt; \
	  status=$$?; cat $(VIEWS_DIR)/$$folder/check.txt; [ $$status -eq 0 ] || failed="$$failed $$folder"; \
	done; \
	if [ -n "$$failed" ]; then echo "views failed:$$failed"; exit 1; fi
