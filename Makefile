.DEFAULT_GOAL := place

include flow/Makefile

.PHONY: ci
ci:
	scripts/ci.sh

# full build and sign-off
# every level from synthesis to the hand-off views, then the sign-off command and the project's own checks
.PHONY: signoff
signoff: views
	signoff run signoff/lonavala_tsi.toml --out build/signoff/lonavala_tsi
	scripts/scan_shift.sh build/flow/results/6_final.odb
	scripts/xcheck.sh
	$(MAKE) --no-print-directory check-routed
