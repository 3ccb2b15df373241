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

# the spare top's layout settings, folders and views, as spare/spare.mk sets them
metal_layout = $(SPARE_TOP_LAYOUT) top_dir=$(METAL_DIR) top_netlist=$(METAL_NETLIST)

# The ECO's wiring stays on M2 to M4, below the power grid's straps, so the
# grid's upper layers and M1 stay as the base has them.
METAL_LAYERS ?= M2-M4
METAL_START := $(SPARE_TOP_DIR)/final/mts_top.odb
METAL_PATCH ?= $(METAL_DIR)/map/patch.tcl

.PHONY: metal-route
metal-route:
	$(MAKE) $(METAL_DIR)/final/mts_top.odb $(metal_layout) METAL_PATCH=$(METAL_PATCH)

$(METAL_DIR)/final/mts_top.odb: $(METAL_PATCH) $(METAL_START) eco/metal_eco.tcl $(top_inputs)
	@mkdir -p $(METAL_DIR)/logs
	$(call layout_run,top,$(METAL_DIR)/logs/metal_eco.log,eco/metal_eco.tcl,\
	  $(top_fast_libs) METAL_START=$(METAL_START) METAL_PATCH=$(METAL_PATCH) METAL_LAYERS=$(METAL_LAYERS))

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
