# Proofs behind the testbench's documented limits: make proofs

PROOF_DIR = $(BUILD)/proofs
HEAD_DONE_BIT ?= 1
REPAIR_LINE ?= 670
REPAIR_BIT ?= 1
PROOF_RTL ?= rtl

.PHONY: proofs proof-head-done proof-repair-reach proof-repair-done

proofs: proof-head-done proof-repair-reach proof-repair-done

proof-head-done:
	PROOF_DIR=$(PROOF_DIR) bash tests/proofs/head_done.sh $(HEAD_DONE_BIT)

proof-repair-reach:
	PROOF_DIR=$(PROOF_DIR) bash tests/proofs/repair_reach.sh $(PROOF_RTL)

# The case split of this proof is the reachable set that repair-reach proves.
proof-repair-done: proof-repair-reach
	PROOF_DIR=$(PROOF_DIR) bash tests/proofs/repair_done.sh $(REPAIR_LINE) $(REPAIR_BIT)
