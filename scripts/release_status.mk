# which release targets must run again, from the recorded passes and each
# target's inputs
.PHONY: release-status release-status-check

release-status:
	python3 scripts/release_status.py

release-status-check:
	python3 scripts/release_status.py --check
