# Scan flush and reset X checks of the placed levels in Poppy

CHECK_SIM := $(CURDIR)/tools/gatesim.sh
CHECK_TIMEOUT ?= 1800

.PHONY: scan-shift-lane scan-shift-delivery scan-shift-top scan-shift
.PHONY: reset-xcheck-lane reset-xcheck-delivery reset-xcheck-top reset-xcheck

scan-shift: scan-shift-lane scan-shift-delivery scan-shift-top
reset-xcheck: reset-xcheck-lane reset-xcheck-delivery reset-xcheck-top

# Read the placed netlists as they stand; a missing one fails the check.
# The top's checks read the lane's and delivery's netlists as well.
define check_level
scan-shift-$(1):
	python3 scripts/scan_shift.py $(2) --simulator $(CHECK_SIM) --timeout $(CHECK_TIMEOUT)

reset-xcheck-$(1):
	python3 scripts/reset_xcheck.py $(2) --simulator $(CHECK_SIM) --timeout $(CHECK_TIMEOUT)
endef
$(eval $(call check_level,lane,pdcp_lane))
$(eval $(call check_level,delivery,pdcp_delivery))
$(eval $(call check_level,top,pdcp_top))
