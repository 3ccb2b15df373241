# The current base, release 1.5, on release 1.4's sources: gated SRAM clocks
# on the 1.1 GHz grade with the flush of static entries in the RTL. Release
# 1.3's ECO sources with the power patches go into $(LP_SRC); the released
# designs keep building from their own.

LP_SRC := $(BUILD)/lp/src
LP_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch) eco/metal_rtl.patch $(wildcard eco/metal_tb.patch) \
  lp/rtl.patch $(wildcard lp/tb.patch)
LP_RTL_FILES := $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL_FILES))

.PHONY: lp-sources
lp-sources: $(LP_SRC)/patched

# As for release 1.1, a file is replaced only when its content changes.
$(LP_SRC)/patched: $(LP_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.py)
	@rm -rf $(LP_SRC).new
	@mkdir -p $(LP_SRC).new $(LP_SRC)
	@cp -r rtl tb model $(LP_SRC).new/
	@for patch in $(LP_PATCHES); do \
	  patch -d $(LP_SRC).new -p1 --quiet --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(LP_SRC).new && for file in $$(find rtl tb model -type f -not -name '*.pyc'); do \
	  cmp -s $$file $(abspath $(LP_SRC))/$$file || { mkdir -p $(abspath $(LP_SRC))/$$(dirname $$file); cp $$file $(abspath $(LP_SRC))/$$file; }; \
	done
	@rm -rf $(LP_SRC).new
	@touch $@
	@echo "patched sources in $(LP_SRC)"

$(LP_RTL_FILES): $(LP_SRC)/patched
	@:

# Both levels are synthesized from the patched sources, the partition against
# the released partition's constraints as the spare base's netlist was, and
# the top against the grade's.
LP_REPLICA_DIR := $(BUILD)/mts_replica_lp
LP_TOP_DIR := $(BUILD)/mts_top_lp
LP_REPLICA_NETLIST := $(LP_REPLICA_DIR)/synth/mts_replica.v
LP_TOP_NETLIST := $(LP_TOP_DIR)/synth/mts_top.v
LP_SETTINGS_REPLICA := flow/config/mts_replica_lp.tcl
LP_SETTINGS_TOP := flow/config/mts_top_lp.tcl

.PHONY: lp-synth
lp-synth: $(LP_REPLICA_NETLIST) $(LP_TOP_NETLIST)

$(LP_REPLICA_NETLIST): RTL_FILES := $(LP_RTL_FILES)
$(LP_REPLICA_NETLIST): $(LP_RTL_FILES) constraints/mts_replica.sdc tools/synth.tcl
	$(call synthesize,mts_replica,,reset)

$(LP_TOP_NETLIST): RTL_FILES := $(LP_RTL_FILES)
$(LP_TOP_NETLIST): synth_sdc := $(GRADE_SDC_TOP)
$(LP_TOP_NETLIST): $(LP_RTL_FILES) $(GRADE_SDC_TOP) tools/synth.tcl
	$(call synthesize,mts_top,mts_replica,rst_n trst_n)
	@test $$(grep -c '^ *mts_replica u_replica[0-3] ' $@) -eq 4 || { echo "$@ lacks the four partitions"; exit 1; }

# Layouts as the spare base's, in its outlines, with the macro clock gates
# placed beside the clock pins that they drive.
LP_REPLICA_LAYOUT = replica_dir=$(LP_REPLICA_DIR) replica_netlist=$(LP_REPLICA_NETLIST) \
  replica_plan_netlist=$(REPLICA_NETLIST) \
  replica_sdc=$(GRADE_SDC_REPLICA) replica_settings=$(LP_SETTINGS_REPLICA)
LP_TOP_LAYOUT = $(LP_REPLICA_LAYOUT) top_dir=$(LP_TOP_DIR) top_netlist=$(LP_TOP_NETLIST) \
  top_sdc=$(GRADE_SDC_TOP) top_settings=$(LP_SETTINGS_TOP) top_pins_def=$(top_dir)/final/mts_top.def

.PHONY: lp-replica lp-top lp-layout
lp-replica: $(LP_REPLICA_NETLIST) $(REPLICA_NETLIST)
	$(MAKE) final-replica views-replica $(LP_REPLICA_DIR)/reports/spares_final.txt $(LP_REPLICA_LAYOUT)

# The top copies the released top's pins, so that top is built first.
lp-top: $(LP_TOP_NETLIST) $(top_dir)/final/mts_top.odb
	$(MAKE) final-top $(LP_TOP_DIR)/reports/spares_final.txt $(LP_TOP_LAYOUT)

lp-layout:
	$(MAKE) lp-replica
	$(MAKE) lp-top

# Clock arrival at the SRAMs and their gates against the registers, and the
# slack of their paths, one corner a session
.PHONY: lp-macro-clocks
macro_clock_reports = $(foreach corner,slow fast,$(1)/reports/macro_clocks_$(corner).txt)

$(LP_REPLICA_DIR)/reports/macro_clocks_%.txt: $(LP_REPLICA_DIR)/final/mts_replica.odb flow/macro_clocks.tcl
	$(MAKE) --no-print-directory macro-clocks-replica-$* $(LP_REPLICA_LAYOUT)

$(SPARE_REPLICA_DIR)/reports/macro_clocks_%.txt: $(SPARE_REPLICA_DIR)/final/mts_replica.odb flow/macro_clocks.tcl
	$(MAKE) --no-print-directory macro-clocks-replica-$* $(SPARE_REPLICA_LAYOUT)

$(LP_TOP_DIR)/reports/macro_clocks_%.txt: $(LP_TOP_DIR)/final/mts_top.odb flow/macro_clocks.tcl
	$(MAKE) --no-print-directory macro-clocks-top-$* $(LP_TOP_LAYOUT)

$(SPARE_TOP_DIR)/reports/macro_clocks_%.txt: $(SPARE_TOP_DIR)/final/mts_top.odb flow/macro_clocks.tcl
	$(MAKE) --no-print-directory macro-clocks-top-$* $(SPARE_TOP_LAYOUT)

macro-clocks-replica-%:
	$(call layout_run,replica,$(replica_dir)/logs/macro_clocks_$*.log,flow/macro_clocks.tcl,LAYOUT_CORNER=$* LAYOUT_LIBS="$($*_libs)")

macro-clocks-top-%:
	$(call layout_run,top,$(top_dir)/logs/macro_clocks_$*.log,flow/macro_clocks.tcl,\
	  LAYOUT_CORNER=$* LAYOUT_LIBS="$($*_libs) $(replica_views)/mts_replica_$*.lib")

lp-macro-clocks: $(foreach dir,$(LP_REPLICA_DIR) $(SPARE_REPLICA_DIR) $(LP_TOP_DIR) $(SPARE_TOP_DIR),\
  $(call macro_clock_reports,$(dir)))

# clock tree structure of the base's top and of release 1.3's
.PHONY: lp-clock-report spare-clock-report
lp-clock-report:
	$(MAKE) --no-print-directory clock-report-top $(LP_TOP_LAYOUT)

spare-clock-report:
	$(MAKE) --no-print-directory clock-report-top $(SPARE_TOP_LAYOUT)

# the project's own sign-off scripts on the base's top
LP_OWN_TOP_RUN ?= $(BUILD)/signoff/mts_top_lp
LP_OWN_PARTITION_RUN ?= $(BUILD)/signoff/mts_replica_lp
LP_OWN_SIGNOFF = OWN_SIGNOFF=$(BUILD)/own_signoff_lp OWN_TOP_RUN=$(LP_OWN_TOP_RUN) \
  OWN_PARTITION_RUN=$(LP_OWN_PARTITION_RUN) \
  OWN_TOP_NETLIST=$(LP_TOP_DIR)/final/mts_top.v OWN_TOP_DEF=$(LP_TOP_DIR)/final/mts_top.def \
  OWN_REPLICA_NETLIST=$(LP_REPLICA_DIR)/final/mts_replica.v OWN_REPLICA_DEF=$(LP_REPLICA_DIR)/final/mts_replica.def \
  OWN_REPLICA_LEF=$(LP_REPLICA_DIR)/final/mts_replica.lef \
  OWN_RTL_FILES="$(LP_RTL_FILES)" OWN_TOP_SDC=$(GRADE_SDC_TOP) OWN_TOP_SETTINGS=$(LP_SETTINGS_TOP) \
  TARGETS_PORT_SPREAD=30

.PHONY: lp-signoff-scripts
lp-signoff-scripts: $(LP_SRC)/patched
	@for target in $(SIGNOFF_SCRIPTS); do $(MAKE) $$target $(LP_OWN_SIGNOFF) || exit 1; done

# one of them, as lp-signoff-targets for signoff-targets
lp-signoff-%: $(LP_SRC)/patched
	@$(MAKE) --no-print-directory signoff-$* $(LP_OWN_SIGNOFF)

# hand-off views of both levels, written as the spare base's
.PHONY: lp-views
lp-views:
	$(MAKE) views-replica-files $(LP_REPLICA_LAYOUT) replica_views_dir=$(VIEWS_DIR)/mts_replica_lp
	$(MAKE) views-top-files $(LP_TOP_LAYOUT) replica_views_dir=$(VIEWS_DIR)/mts_replica_lp \
	  top_views_dir=$(VIEWS_DIR)/mts_top_lp

# the document picture of the base's top
.PHONY: lp-picture
lp-picture: $(LP_TOP_DIR)/final/mts_top.odb
	@LAYOUT_LEFS="$(layout_lefs) $(LP_REPLICA_DIR)/final/mts_replica.lef" LAYOUT_DEF=$(LP_TOP_DIR)/final/mts_top.def \
	  LAYOUT_IMAGE=doc/images/mts_top_lp.png LAYOUT_IMAGE_WIDTH=260 QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) -exit -no_splash flow/picture.tcl > $(LP_TOP_DIR)/logs/doc_picture.log 2>&1 \
	  || { tail -n 20 $(LP_TOP_DIR)/logs/doc_picture.log; exit 1; }
	@echo "doc/images/mts_top_lp.png drawn from $(LP_TOP_DIR)/final/mts_top.def"

# The proofs behind the top's mutant survivors on release 1.4's sources, as
# release 1.1's (make proofs-eco). The metal patch adds seven lines above the
# BAD_WAIT case of the engine, so the compare of proof-repair-done moves to
# line 681.
LP_REPAIR_LINE := 681

.PHONY: proofs-lp
proofs-lp: lp-sources
	$(MAKE) --no-print-directory proofs-both PROOF_RTL=$(LP_SRC)/rtl REPAIR_LINE=$(LP_REPAIR_LINE) PROOF_BASE=$(BUILD)/proofs_lp \
	  PROOF_TARGETS="$(PROOF_TARGETS) proof-clear"
