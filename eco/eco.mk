# Release 1.1: read and clear of the status counters, as a functional ECO on
# the released top. The released sources stay as they are; the patches below
# go into a copy under $(ECO_SRC).

ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched

# A patched file is replaced only when its content changes, so that a change
# of the bench alone leaves the ECO's synthesis and layout as they are.
$(ECO_SRC)/patched: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv)
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC).new -p1 --quiet --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_SRC).new && for file in $$(find rtl tb -type f); do \
	  cmp -s $$file $(abspath $(ECO_SRC))/$$file || { mkdir -p $(abspath $(ECO_SRC))/$$(dirname $$file); cp $$file $(abspath $(ECO_SRC))/$$file; }; \
	done
	@rm -rf $(ECO_SRC).new
	@touch $@
	@echo "patched sources in $(ECO_SRC)"

$(ECO_RTL_FILES): $(ECO_SRC)/patched
	@:

# the patched top, synthesized as the released one
ECO_DIR := $(BUILD)/mts_top_eco
ECO_NETLIST := $(ECO_DIR)/synth/mts_top.v

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): RTL_FILES := $(ECO_RTL_FILES)
$(ECO_NETLIST): $(ECO_RTL_FILES) constraints/mts_top.sdc tools/synth.tcl
	$(call synthesize,mts_top,mts_replica,rst_n trst_n)
	@test $$(grep -c '^ *mts_replica u_replica[0-3] ' $@) -eq 4 || { echo "$@ lacks the four partitions"; exit 1; }

# difference against the routed netlist, proved by the SMT solver
ECO_SOLVER ?= z3
eco_liberty := $(SLOW_LIBS) $(replica_dir)/final/mts_replica_slow.lib
eco_start := $(top_dir)/final/mts_top.odb

$(ECO_DIR)/difference/patch.tcl: $(top_dir)/final/mts_top.v $(ECO_NETLIST) eco/netlist_difference.py scripts/signoff/netlist.py
	@mkdir -p $(@D)
	@echo "ECO: netlist difference"
	@$(LAYOUT_PYTHON) eco/netlist_difference.py --routed $(top_dir)/final/mts_top.v --synthesized $(ECO_NETLIST) \
	  $(addprefix --liberty ,$(eco_liberty)) --hold scan_en=0 --inserted 'scan_out*' --solver $(ECO_SOLVER) \
	  --work $(@D)/solver --tcl $@ --summary $(@D)/summary.json > $(@D)/difference.log 2>&1 \
	  || { tail -n 20 $(@D)/difference.log; exit 1; }
	@tail -n 1 $(@D)/difference.log

# patch, placement, repair and routing, each saved
eco_env = $(top_env) LAYOUT_DIR=$(ECO_DIR) ECO_START=$(eco_start) ECO_PATCH=$(ECO_DIR)/difference/patch.tcl

$(ECO_DIR)/route.odb: $(ECO_DIR)/difference/patch.tcl $(eco_start) eco/eco.tcl $(top_inputs)
	@mkdir -p $(ECO_DIR)/logs
	$(call layout_run,eco,$(ECO_DIR)/logs/eco.log,eco/eco.tcl,$(top_fast_libs))

$(ECO_DIR)/final/mts_top.odb: $(ECO_DIR)/route.odb $(top_inputs) flow/final.tcl
	$(call layout_run,eco,$(ECO_DIR)/logs/final.log,flow/final.tcl,$(top_fast_libs))

$(ECO_DIR)/final/mts_top.gds: $(ECO_DIR)/final/mts_top.odb $(replica_dir)/final/mts_replica.gds flow/merge_gds.py
	$(call layout_gds,mts_top,$(top_lefs),mts_replica=$(replica_dir)/final/mts_replica.gds)

.PHONY: eco-difference eco-layout
eco-difference: $(ECO_DIR)/difference/patch.tcl
eco-layout: $(ECO_DIR)/final/mts_top.gds $(ECO_DIR)/final/mts_top.png

# the project's own sign-off scripts on the ECO top
ECO_OWN_SIGNOFF = OWN_SIGNOFF=$(BUILD)/own_signoff_eco OWN_TOP_RUN=$(BUILD)/signoff/mts_top_eco \
  OWN_TOP_NETLIST=$(ECO_DIR)/final/mts_top.v OWN_TOP_DEF=$(ECO_DIR)/final/mts_top.def \
  OWN_RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-signoff-scripts
eco-signoff-scripts: $(ECO_SRC)/patched
	@for target in $(SIGNOFF_SCRIPTS); do $(MAKE) $$target $(ECO_OWN_SIGNOFF) || exit 1; done

# hand-off views of the ECO top, written as the released top's
eco_views_dir := $(VIEWS_DIR)/mts_top_eco
eco_views_files := $(call views_files,$(eco_views_dir),mts_top)
eco_final := $(ECO_DIR)/final/mts_top
eco_views_inputs := $(eco_final).odb $(top_inputs) $(views_scripts)

$(eco_views_dir)/mts_top.gds: $(eco_final).gds
	@mkdir -p $(@D)
	cp $< $@

$(eco_views_dir)/mts_top.v: $(eco_final).odb
	@mkdir -p $(@D)
	cp $(eco_final).v $@

$(eco_views_dir)/mts_top.lef: $(eco_views_inputs)
	$(call views_run,eco,$(eco_views_dir)/logs/abstract.log,VIEWS_STEP=abstract VIEWS_DIR=$(eco_views_dir))

$(eco_views_dir)/mts_top_%.lib: $(eco_views_inputs) $(replica_views_dir)/mts_replica_%.lib
	$(call views_run,eco,$(eco_views_dir)/logs/liberty_$*.log,\
	  VIEWS_STEP=liberty VIEWS_CORNER=$* VIEWS_DIR=$(eco_views_dir) LAYOUT_LIBS="$(call top_views_libs,$*)")

$(addprefix $(eco_views_dir)/mts_top_,$(views_corners:%=%.spef)) &: $(eco_views_inputs)
	$(call views_run,eco,$(eco_views_dir)/logs/parasitics.log,VIEWS_STEP=parasitics VIEWS_DIR=$(eco_views_dir))

$(eco_views_dir)/mts_top_%.sdc: $(eco_views_inputs) $(addprefix $(replica_views_dir)/mts_replica_,$(views_corners:%=%.lib))
	$(call views_run,eco,$(eco_views_dir)/logs/constraints_$*.log,\
	  VIEWS_STEP=constraints SIGNOFF_MODE=$* VIEWS_DIR=$(eco_views_dir) \
	  VIEWS_LIBS_slow="$(call top_views_libs,slow)" VIEWS_LIBS_typical="$(call top_views_libs,typical)" \
	  VIEWS_LIBS_fast="$(call top_views_libs,fast)")

.PHONY: eco-views
eco-views: $(eco_views_files)

# the document picture of the ECO top, with the added cells in red
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/final/mts_top.odb
	@$(PYTHON_EXE) eco/picture.py --def $(ECO_DIR)/final/mts_top.def --start $(top_dir)/final/mts_top.def \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS) $(replica_views)/mts_replica.lef) \
	  --output doc/images/mts_top_eco.png --width 260
