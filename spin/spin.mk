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
