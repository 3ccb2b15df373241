# Release 1.6: the metal spin of release 1.5, which gives the bucket's
# occupancy in the age status word and raises the IDCODE version. Release
# 1.5's sources with the spin's patches go into $(SPIN_SRC).

SPIN_SRC := $(BUILD)/spin/src
SPIN_PATCHES := $(LP_PATCHES) spin/rtl.patch $(wildcard spin/tb.patch)
SPIN_RTL_FILES := $(patsubst rtl/%,$(SPIN_SRC)/rtl/%,$(RTL_FILES))

.PHONY: spin-sources
spin-sources: $(SPIN_SRC)/patched

# As for release 1.1, a file is replaced only when its content changes.
$(SPIN_SRC)/patched: $(SPIN_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.py)
	@rm -rf $(SPIN_SRC).new
	@mkdir -p $(SPIN_SRC).new $(SPIN_SRC)
	@cp -r rtl tb model $(SPIN_SRC).new/
	@for patch in $(SPIN_PATCHES); do \
	  patch -d $(SPIN_SRC).new -p1 --quiet --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(SPIN_SRC).new && for file in $$(find rtl tb model -type f -not -name '*.pyc'); do \
	  cmp -s $$file $(abspath $(SPIN_SRC))/$$file || { mkdir -p $(abspath $(SPIN_SRC))/$$(dirname $$file); cp $$file $(abspath $(SPIN_SRC))/$$file; }; \
	done
	@rm -rf $(SPIN_SRC).new
	@touch $@
	@echo "patched sources in $(SPIN_SRC)"

$(SPIN_RTL_FILES): $(SPIN_SRC)/patched
	@:

# the patched top, synthesized as release 1.5's
SPIN_DIR := $(BUILD)/mts_top_lp_metal
SPIN_NETLIST := $(SPIN_DIR)/synth/mts_top.v

.PHONY: spin-synth
spin-synth: $(SPIN_NETLIST)

$(SPIN_NETLIST): RTL_FILES := $(SPIN_RTL_FILES)
$(SPIN_NETLIST): synth_sdc := $(GRADE_SDC_TOP)
$(SPIN_NETLIST): $(SPIN_RTL_FILES) $(GRADE_SDC_TOP) tools/synth.tcl
	$(call synthesize,mts_top,mts_replica,rst_n trst_n)
	@test $$(grep -c '^ *mts_replica u_replica[0-3] ' $@) -eq 4 || { echo "$@ lacks the four partitions"; exit 1; }

# The rewire of the routed 1.5 top that gives the patched function, proved
# by the solver against the resynthesized top before anything is mapped.
SPIN_BASE_DIR := $(LP_TOP_DIR)
SPIN_SOLVER ?= z3
SPIN_REWIRE ?= spin/rewire.json
spin_liberty = $(SLOW_LIBS) $(LP_REPLICA_DIR)/final/mts_replica_slow.lib

$(SPIN_DIR)/difference/rewire.json: $(SPIN_REWIRE) $(SPIN_BASE_DIR)/final/mts_top.v $(SPIN_NETLIST) \
  eco/metal_difference.py eco/netlist_difference.py scripts/signoff/netlist.py
	@mkdir -p $(@D)
	@echo "metal spin: proof of the rewire"
	@$(LAYOUT_PYTHON) eco/metal_difference.py --routed $(SPIN_BASE_DIR)/final/mts_top.v --synthesized $(SPIN_NETLIST) \
	  $(addprefix --liberty ,$(spin_liberty)) --hold scan_en=0 --inserted 'scan_out*' --solver $(SPIN_SOLVER) \
	  --prove $(SPIN_REWIRE) --work $(@D)/solver --output $@ > $(@D)/difference.log 2>&1 \
	  || { tail -n 20 $(@D)/difference.log; exit 1; }
	@grep 'proved equal' $(@D)/difference.log

# the rewire on free spares of the nearest islands
$(SPIN_DIR)/map/patch.tcl: $(SPIN_DIR)/difference/rewire.json $(SPIN_BASE_DIR)/final/mts_top.def eco/spare_map.py $(SPIN_REWIRE)
	@mkdir -p $(@D)
	@echo "metal spin: spare mapping"
	@$(LAYOUT_PYTHON) eco/spare_map.py --rewire $< --def $(SPIN_BASE_DIR)/final/mts_top.def --near $(SPIN_REWIRE) \
	  $(addprefix --liberty ,$(spin_liberty)) $(addprefix --lef ,$(CELL_LEFS)) \
	  --tcl $@ --mapping $(@D)/mapping.json > $(@D)/map.log 2>&1 || { tail -n 20 $(@D)/map.log; exit 1; }
	@tail -n 1 $(@D)/map.log

# The spin's layout stages run in release 1.5's settings, on release 1.5's
# partition views, in a folder of their own.
spin_replica_views := $(LP_REPLICA_DIR)/final
spin_lefs := $(layout_lefs) $(spin_replica_views)/mts_replica.lef
spin_env = $(layout_env) LAYOUT_LEVEL=mts_top LAYOUT_DIR=$(SPIN_DIR) LAYOUT_SETTINGS=$(LP_SETTINGS_TOP) \
  LAYOUT_NETLIST=$(SPIN_NETLIST) LAYOUT_SDC=$(GRADE_SDC_TOP) LAYOUT_PLAN=$(SPIN_BASE_DIR)/plan.tcl \
  LAYOUT_LEFS="$(spin_lefs)" LAYOUT_LIBS="$(SLOW_LIBS) $(spin_replica_views)/mts_replica_slow.lib"
spin_fast_libs := LAYOUT_FAST_LIBS="$(FAST_LIBS) $(spin_replica_views)/mts_replica_fast.lib"
spin_inputs := $(LP_SETTINGS_TOP) $(GRADE_SDC_TOP) $(layout_scripts) $(spin_replica_views)/mts_replica.lef
SPIN_START := $(SPIN_BASE_DIR)/final/mts_top.odb

# netlist edit: pins moved, wires kept
$(SPIN_DIR)/edit/edited.def: $(SPIN_DIR)/map/patch.tcl $(SPIN_START) spin/metal_edit.tcl $(spin_inputs)
	@mkdir -p $(@D) $(SPIN_DIR)/logs
	$(call layout_run,spin,$(SPIN_DIR)/logs/metal_edit.log,spin/metal_edit.tcl,\
	  METAL_START=$(SPIN_START) METAL_PATCH=$(SPIN_DIR)/map/patch.tcl METAL_EDIT_DIR=$(@D))

# Cut and join: the touched nets lose the branches of their removed pins, the
# new wiring is routed on M2 to M4 in a scratch session where every other
# wire is fixed, and spliced into the cut DEF. A join whose kept pin the
# router finds shut in by the fixed wiring is joined to another kept pin, in
# up to four attempts.
SPIN_ROUTE_DIR := $(SPIN_DIR)/route

$(SPIN_ROUTE_DIR)/routed.def: $(SPIN_DIR)/edit/edited.def spin/metal_wiring.py spin/metal_route.tcl
	@mkdir -p $(@D)
	@rm -f $(@D)/avoid.txt $(@D)/route_*.log $@ && touch $(@D)/avoid.txt
	@for attempt in 1 2 3 4; do \
	  $(LAYOUT_PYTHON) spin/metal_wiring.py cut --edited $(SPIN_DIR)/edit/edited.def --changes $(SPIN_DIR)/edit/changes.txt \
	    --tech-lef $(TECH_LEF) --avoid $(@D)/avoid.txt --cut $(@D)/cut.def --scratch $(@D)/scratch.def --nets $(@D)/nets.json \
	    > $(@D)/cut.log 2>&1 || { tail -n 5 $(@D)/cut.log; exit 1; }; \
	  echo "metal spin: routing, attempt $$attempt: $$(tail -n 1 $(@D)/cut.log)"; \
	  if LAYOUT_LEFS="$(spin_lefs)" METAL_SCRATCH=$(@D)/scratch.def METAL_ROUTE_DIR=$(@D) \
	    $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS) spin/metal_route.tcl > $(@D)/route_$$attempt.log 2>&1; then \
	    break; \
	  fi; \
	  shut=$$(grep -o 'No access point for [^ ]*' $(@D)/route_$$attempt.log | sed 's/No access point for //; s/[.(]$$//'); \
	  if [ -z "$$shut" ]; then tail -n 20 $(@D)/route_$$attempt.log; exit 1; fi; \
	  echo "$$shut" >> $(@D)/avoid.txt; \
	done
	@test -s $@ || { echo "metal spin: routing did not finish in four attempts"; exit 1; }
	@grep 'metal route:' $(@D)/route_*.log | tail -n 1

$(SPIN_DIR)/final/spliced.def: $(SPIN_ROUTE_DIR)/routed.def
	@mkdir -p $(@D)
	@$(LAYOUT_PYTHON) spin/metal_wiring.py splice --cut $(SPIN_ROUTE_DIR)/cut.def --routed $< \
	  --nets $(SPIN_ROUTE_DIR)/nets.json --output $@ > $(SPIN_ROUTE_DIR)/splice.log 2>&1 \
	  || { tail -n 5 $(SPIN_ROUTE_DIR)/splice.log; exit 1; }
	@tail -n 1 $(SPIN_ROUTE_DIR)/splice.log

$(SPIN_DIR)/final/mts_top.odb: $(SPIN_DIR)/final/spliced.def spin/metal_final.tcl $(spin_inputs)
	$(call layout_run,spin,$(SPIN_DIR)/logs/metal_final.log,spin/metal_final.tcl,\
	  $(spin_fast_libs) METAL_SPLICED=$<)

$(SPIN_DIR)/final/mts_top.gds: $(SPIN_DIR)/final/mts_top.odb $(LP_REPLICA_DIR)/final/mts_replica.gds flow/merge_gds.py
	$(call layout_gds,mts_top,$(spin_lefs),mts_replica=$(LP_REPLICA_DIR)/final/mts_replica.gds)

.PHONY: spin-layout
spin-layout: $(SPIN_DIR)/final/mts_top.gds $(SPIN_DIR)/reports/metal_report.txt

# spares used and left, nets routed again, and the masks that changed
SPIN_FROZEN_LAYERS = $(shell sed -n 's/^layers = \[\(.*\)\]/\1/p' signoff/mts_top_lp_metal.toml | tr -d '" ')

$(SPIN_DIR)/reports/metal_report.txt: $(SPIN_DIR)/final/mts_top.gds $(SPIN_BASE_DIR)/final/mts_top.gds spin/metal_report.py \
  signoff/mts_top_lp_metal.toml
	@mkdir -p $(@D)
	@$(PYTHON_EXE) spin/metal_report.py --base-def $(SPIN_BASE_DIR)/final/mts_top.def --final-def $(SPIN_DIR)/final/mts_top.def \
	  --base-gds $(SPIN_BASE_DIR)/final/mts_top.gds --final-gds $(SPIN_DIR)/final/mts_top.gds \
	  --mapping $(SPIN_DIR)/map/mapping.json --nets $(SPIN_ROUTE_DIR)/nets.json --cut-log $(SPIN_ROUTE_DIR)/cut.log \
	  --frozen-layers "$(SPIN_FROZEN_LAYERS)" --output $@ > $(SPIN_DIR)/logs/metal_report.log 2>&1 \
	  || { tail -n 20 $(SPIN_DIR)/logs/metal_report.log; exit 1; }
	@tail -n 1 $(SPIN_DIR)/logs/metal_report.log

.PHONY: spin-report spin-test
spin-report: $(SPIN_DIR)/reports/metal_report.txt

spin-test:
	bash tests/spin/run.sh

# the project's own sign-off scripts on the spin's top
SPIN_OWN_TOP_RUN ?= $(BUILD)/signoff/mts_top_lp_metal
SPIN_OWN_SIGNOFF = OWN_SIGNOFF=$(BUILD)/own_signoff_spin OWN_TOP_RUN=$(SPIN_OWN_TOP_RUN) \
  OWN_PARTITION_RUN=$(LP_OWN_PARTITION_RUN) \
  OWN_TOP_NETLIST=$(SPIN_DIR)/final/mts_top.v OWN_TOP_DEF=$(SPIN_DIR)/final/mts_top.def \
  OWN_REPLICA_NETLIST=$(LP_REPLICA_DIR)/final/mts_replica.v OWN_REPLICA_DEF=$(LP_REPLICA_DIR)/final/mts_replica.def \
  OWN_REPLICA_LEF=$(LP_REPLICA_DIR)/final/mts_replica.lef \
  OWN_RTL_FILES="$(SPIN_RTL_FILES)" OWN_TOP_SDC=$(GRADE_SDC_TOP) OWN_TOP_SETTINGS=$(LP_SETTINGS_TOP) \
  TARGETS_PORT_SPREAD=30

.PHONY: spin-signoff-scripts
spin-signoff-scripts: $(SPIN_SRC)/patched
	@for target in $(SIGNOFF_SCRIPTS); do $(MAKE) $$target $(SPIN_OWN_SIGNOFF) || exit 1; done

spin-signoff-%: $(SPIN_SRC)/patched
	@$(MAKE) --no-print-directory signoff-$* $(SPIN_OWN_SIGNOFF)

# hand-off views of the spin's top, written as release 1.5's top from the
# spin's own final database
spin_views_dir := $(VIEWS_DIR)/mts_top_lp_metal
spin_views_files := $(call views_files,$(spin_views_dir),mts_top)
spin_final := $(SPIN_DIR)/final/mts_top
spin_views_inputs := $(spin_final).odb $(spin_inputs) $(views_scripts)
lp_views_dir := $(VIEWS_DIR)/mts_replica_lp
spin_views_libs = $($(1)_libs) $(lp_views_dir)/mts_replica_$(1).lib

$(spin_views_dir)/mts_top.gds: $(spin_final).gds
	@mkdir -p $(@D)
	cp $< $@

$(spin_views_dir)/mts_top.v: $(spin_final).odb
	@mkdir -p $(@D)
	cp $(spin_final).v $@

$(spin_views_dir)/mts_top.lef: $(spin_views_inputs)
	$(call views_run,spin,$(spin_views_dir)/logs/abstract.log,VIEWS_STEP=abstract VIEWS_DIR=$(spin_views_dir))

$(spin_views_dir)/mts_top_%.lib: $(spin_views_inputs) $(lp_views_dir)/mts_replica_%.lib
	$(call views_run,spin,$(spin_views_dir)/logs/liberty_$*.log,\
	  VIEWS_STEP=liberty VIEWS_CORNER=$* VIEWS_DIR=$(spin_views_dir) LAYOUT_LIBS="$(call spin_views_libs,$*)")

$(addprefix $(spin_views_dir)/mts_top_,$(views_corners:%=%.spef)) &: $(spin_views_inputs)
	$(call views_run,spin,$(spin_views_dir)/logs/parasitics.log,VIEWS_STEP=parasitics VIEWS_DIR=$(spin_views_dir))

$(spin_views_dir)/mts_top_%.sdc: $(spin_views_inputs) $(addprefix $(lp_views_dir)/mts_replica_,$(views_corners:%=%.lib))
	$(call views_run,spin,$(spin_views_dir)/logs/constraints_$*.log,\
	  VIEWS_STEP=constraints SIGNOFF_MODE=$* VIEWS_DIR=$(spin_views_dir) \
	  VIEWS_LIBS_slow="$(call spin_views_libs,slow)" VIEWS_LIBS_typical="$(call spin_views_libs,typical)" \
	  VIEWS_LIBS_fast="$(call spin_views_libs,fast)")

.PHONY: spin-views
spin-views: $(spin_views_files)

# the document picture of the spin's top, islands framed in green and the
# spares that the spin uses in red, drawn from its final DEF
.PHONY: spin-picture
spin-picture: $(SPIN_DIR)/final/mts_top.odb
	@$(PYTHON_EXE) eco/spare_picture.py --def $(SPIN_DIR)/final/mts_top.def \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LP_REPLICA_DIR)/final/mts_replica.lef) \
	  --output doc/images/mts_top_lp_metal.png --width 260
