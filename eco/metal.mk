# Release 1.3: flush of static entries, as a metal-only ECO on the spare
# top. Release 1.1's sources with the metal patches go into $(METAL_SRC).

METAL_SRC := $(BUILD)/metal/src
METAL_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch) eco/metal_rtl.patch $(wildcard eco/metal_tb.patch)
METAL_RTL_FILES := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL_FILES))

.PHONY: metal-sources
metal-sources: $(METAL_SRC)/patched

# As for release 1.1, a file is replaced only when its content changes.
$(METAL_SRC)/patched: $(METAL_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.py)
	@rm -rf $(METAL_SRC).new
	@mkdir -p $(METAL_SRC).new $(METAL_SRC)
	@cp -r rtl tb model $(METAL_SRC).new/
	@for patch in $(METAL_PATCHES); do \
	  patch -d $(METAL_SRC).new -p1 --quiet --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(METAL_SRC).new && for file in $$(find rtl tb model -type f -not -name '*.pyc'); do \
	  cmp -s $$file $(abspath $(METAL_SRC))/$$file || { mkdir -p $(abspath $(METAL_SRC))/$$(dirname $$file); cp $$file $(abspath $(METAL_SRC))/$$file; }; \
	done
	@rm -rf $(METAL_SRC).new
	@touch $@
	@echo "patched sources in $(METAL_SRC)"

$(METAL_RTL_FILES): $(METAL_SRC)/patched
	@:

# the patched top, synthesized as the grade's
METAL_DIR := $(BUILD)/mts_top_metal
METAL_NETLIST := $(METAL_DIR)/synth/mts_top.v

.PHONY: metal-synth
metal-synth: $(METAL_NETLIST)

$(METAL_NETLIST): RTL_FILES := $(METAL_RTL_FILES)
$(METAL_NETLIST): synth_sdc := $(GRADE_SDC_TOP)
$(METAL_NETLIST): $(METAL_RTL_FILES) $(GRADE_SDC_TOP) tools/synth.tcl
	$(call synthesize,mts_top,mts_replica,rst_n trst_n)
	@test $$(grep -c '^ *mts_replica u_replica[0-3] ' $@) -eq 4 || { echo "$@ lacks the four partitions"; exit 1; }

# The rewire of the routed spare top that gives the patched function. The
# search of eco/metal_difference.py did not converge on this change (it
# stopped at eight gates that the solver refuted), so the rewire is written
# in eco/metal_rewire.json from its points and counterexamples, and the
# solver proves it here against the resynthesized top before anything is
# mapped.
METAL_SOLVER ?= z3
METAL_REWIRE ?= eco/metal_rewire.json
metal_liberty = $(SLOW_LIBS) $(SPARE_REPLICA_DIR)/final/mts_replica_slow.lib

$(METAL_DIR)/difference/rewire.json: $(METAL_REWIRE) $(SPARE_TOP_DIR)/final/mts_top.v $(METAL_NETLIST) \
  eco/metal_difference.py eco/netlist_difference.py scripts/signoff/netlist.py
	@mkdir -p $(@D)
	@echo "metal ECO: proof of the rewire"
	@$(LAYOUT_PYTHON) eco/metal_difference.py --routed $(SPARE_TOP_DIR)/final/mts_top.v --synthesized $(METAL_NETLIST) \
	  $(addprefix --liberty ,$(metal_liberty)) --hold scan_en=0 --inserted 'scan_out*' --solver $(METAL_SOLVER) \
	  --prove $(METAL_REWIRE) --work $(@D)/solver --output $@ > $(@D)/difference.log 2>&1 \
	  || { tail -n 20 $(@D)/difference.log; exit 1; }
	@grep 'proved equal' $(@D)/difference.log

# the search alone, on demand
.PHONY: metal-search
metal-search: $(METAL_NETLIST)
	@mkdir -p $(METAL_DIR)/search
	$(LAYOUT_PYTHON) eco/metal_difference.py --routed $(SPARE_TOP_DIR)/final/mts_top.v --synthesized $(METAL_NETLIST) \
	  $(addprefix --liberty ,$(metal_liberty)) --hold scan_en=0 --inserted 'scan_out*' --solver $(METAL_SOLVER) \
	  --work $(METAL_DIR)/search/solver --output $(METAL_DIR)/search/rewire.json > $(METAL_DIR)/search/search.log 2>&1

# the rewire on free spares of the nearest islands
$(METAL_DIR)/map/patch.tcl: $(METAL_DIR)/difference/rewire.json $(SPARE_TOP_DIR)/final/mts_top.def eco/spare_map.py
	@mkdir -p $(@D)
	@echo "metal ECO: spare mapping"
	@$(LAYOUT_PYTHON) eco/spare_map.py --rewire $< --def $(SPARE_TOP_DIR)/final/mts_top.def \
	  $(addprefix --liberty ,$(metal_liberty)) $(addprefix --lef ,$(CELL_LEFS)) \
	  --tcl $@ --mapping $(@D)/mapping.json > $(@D)/map.log 2>&1 || { tail -n 20 $(@D)/map.log; exit 1; }
	@tail -n 1 $(@D)/map.log

# The ECO's layout runs in the spare top's settings, on the spare
# partition's views, in a folder of its own.
metal_replica_views := $(SPARE_REPLICA_DIR)/final
metal_lefs := $(layout_lefs) $(metal_replica_views)/mts_replica.lef
metal_env = $(layout_env) LAYOUT_LEVEL=mts_top LAYOUT_DIR=$(METAL_DIR) LAYOUT_SETTINGS=$(SPARE_SETTINGS_TOP) \
  LAYOUT_NETLIST=$(METAL_NETLIST) LAYOUT_SDC=$(GRADE_SDC_TOP) LAYOUT_PLAN=$(SPARE_TOP_DIR)/plan.tcl \
  LAYOUT_LEFS="$(metal_lefs)" LAYOUT_LIBS="$(SLOW_LIBS) $(metal_replica_views)/mts_replica_slow.lib"
metal_fast_libs := LAYOUT_FAST_LIBS="$(FAST_LIBS) $(metal_replica_views)/mts_replica_fast.lib"
metal_inputs := $(SPARE_SETTINGS_TOP) $(GRADE_SDC_TOP) $(layout_scripts) $(metal_replica_views)/mts_replica.lef

# The ECO's global routes stay on M2 to M4, below the power grid's straps.
METAL_LAYERS ?= M2-M4
METAL_START := $(SPARE_TOP_DIR)/final/mts_top.odb
METAL_PATCH ?= $(METAL_DIR)/map/patch.tcl

$(METAL_DIR)/final/mts_top.odb: $(METAL_PATCH) $(METAL_START) eco/metal_eco.tcl $(metal_inputs)
	@mkdir -p $(METAL_DIR)/logs
	$(call layout_run,metal,$(METAL_DIR)/logs/metal_eco.log,eco/metal_eco.tcl,\
	  $(metal_fast_libs) METAL_START=$(METAL_START) METAL_PATCH=$(METAL_PATCH) METAL_LAYERS=$(METAL_LAYERS))

$(METAL_DIR)/final/mts_top.gds: $(METAL_DIR)/final/mts_top.odb $(SPARE_REPLICA_DIR)/final/mts_replica.gds flow/merge_gds.py
	$(call layout_gds,mts_top,$(metal_lefs),mts_replica=$(SPARE_REPLICA_DIR)/final/mts_replica.gds)

# spares used and left, and the mask layers that changed
$(METAL_DIR)/reports/metal_report.txt: $(METAL_DIR)/final/mts_top.odb eco/metal_report.py
	@mkdir -p $(@D)
	@$(LAYOUT_PYTHON) eco/metal_report.py --base $(SPARE_TOP_DIR)/final/mts_top.def --final $(METAL_DIR)/final/mts_top.def \
	  --mapping $(METAL_DIR)/map/mapping.json --tech-lef $(TECH_LEF) $(addprefix --liberty ,$(metal_liberty)) \
	  --output $@ > $(METAL_DIR)/logs/metal_report.log 2>&1 || { tail -n 20 $(METAL_DIR)/logs/metal_report.log; exit 1; }
	@tail -n 1 $(METAL_DIR)/logs/metal_report.log

# the whole ECO: difference, mapping, routing, GDS and report
.PHONY: metal-layout metal-route
metal-layout: $(METAL_DIR)/final/mts_top.gds $(METAL_DIR)/reports/metal_report.txt

# the routing stage alone, for a trial patch: make metal-route METAL_DIR=... METAL_PATCH=...
metal-route: $(METAL_DIR)/final/mts_top.odb

# the project's own sign-off scripts on the metal ECO top
METAL_OWN_TOP_RUN ?= $(BUILD)/signoff/mts_top_metal
METAL_OWN_SIGNOFF = OWN_SIGNOFF=$(BUILD)/own_signoff_metal OWN_TOP_RUN=$(METAL_OWN_TOP_RUN) \
  OWN_PARTITION_RUN=$(SPARE_OWN_PARTITION_RUN) \
  OWN_TOP_NETLIST=$(METAL_DIR)/final/mts_top.v OWN_TOP_DEF=$(METAL_DIR)/final/mts_top.def \
  OWN_REPLICA_NETLIST=$(SPARE_REPLICA_DIR)/final/mts_replica.v OWN_REPLICA_DEF=$(SPARE_REPLICA_DIR)/final/mts_replica.def \
  OWN_REPLICA_LEF=$(SPARE_REPLICA_DIR)/final/mts_replica.lef \
  OWN_RTL_FILES="$(METAL_RTL_FILES)" OWN_TOP_SDC=$(GRADE_SDC_TOP) OWN_TOP_SETTINGS=$(SPARE_SETTINGS_TOP)

.PHONY: metal-signoff-scripts
metal-signoff-scripts: $(METAL_SRC)/patched
	@for target in $(SIGNOFF_SCRIPTS); do $(MAKE) $$target $(METAL_OWN_SIGNOFF) || exit 1; done

metal-signoff-%: $(METAL_SRC)/patched
	@$(MAKE) --no-print-directory signoff-$* $(METAL_OWN_SIGNOFF)


# hand-off views of the metal ECO top, written as the spare top's
metal_views_dir := $(VIEWS_DIR)/mts_top_metal
metal_views_files := $(call views_files,$(metal_views_dir),mts_top)
metal_final := $(METAL_DIR)/final/mts_top
metal_views_inputs := $(metal_final).odb $(metal_inputs) $(views_scripts)
spare_views_dir := $(VIEWS_DIR)/mts_replica_spare
metal_views_libs = $($(1)_libs) $(spare_views_dir)/mts_replica_$(1).lib

$(metal_views_dir)/mts_top.gds: $(metal_final).gds
	@mkdir -p $(@D)
	cp $< $@

$(metal_views_dir)/mts_top.v: $(metal_final).odb
	@mkdir -p $(@D)
	cp $(metal_final).v $@

$(metal_views_dir)/mts_top.lef: $(metal_views_inputs)
	$(call views_run,metal,$(metal_views_dir)/logs/abstract.log,VIEWS_STEP=abstract VIEWS_DIR=$(metal_views_dir))

$(metal_views_dir)/mts_top_%.lib: $(metal_views_inputs) $(spare_views_dir)/mts_replica_%.lib
	$(call views_run,metal,$(metal_views_dir)/logs/liberty_$*.log,\
	  VIEWS_STEP=liberty VIEWS_CORNER=$* VIEWS_DIR=$(metal_views_dir) LAYOUT_LIBS="$(call metal_views_libs,$*)")

$(addprefix $(metal_views_dir)/mts_top_,$(views_corners:%=%.spef)) &: $(metal_views_inputs)
	$(call views_run,metal,$(metal_views_dir)/logs/parasitics.log,VIEWS_STEP=parasitics VIEWS_DIR=$(metal_views_dir))

$(metal_views_dir)/mts_top_%.sdc: $(metal_views_inputs) $(addprefix $(spare_views_dir)/mts_replica_,$(views_corners:%=%.lib))
	$(call views_run,metal,$(metal_views_dir)/logs/constraints_$*.log,\
	  VIEWS_STEP=constraints SIGNOFF_MODE=$* VIEWS_DIR=$(metal_views_dir) \
	  VIEWS_LIBS_slow="$(call metal_views_libs,slow)" VIEWS_LIBS_typical="$(call metal_views_libs,typical)" \
	  VIEWS_LIBS_fast="$(call metal_views_libs,fast)")

.PHONY: metal-views
metal-views: $(metal_views_files)

# the document picture of the spare top, islands framed in green and the
# spares that the metal ECO uses in red, drawn from the ECO's final DEF
.PHONY: spare-picture
spare-picture: $(METAL_DIR)/final/mts_top.odb
	@$(PYTHON_EXE) eco/spare_picture.py --def $(METAL_DIR)/final/mts_top.def \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS) $(SPARE_REPLICA_DIR)/final/mts_replica.lef) \
	  --output doc/images/mts_top_spare.png --width 260
