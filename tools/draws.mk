# Draws of swapped pairs on eight bearers a lane, outside CI

# The review run holds one draw of each load at its bar of 0.75. This target
# runs 48 draws of each revision in the simulator and lists the draws below
# the bar.
DRAW_SEEDS := $(shell seq 1 48)

.PHONY: swapped-pair-draws

swapped-pair-draws: revb-sources
	tools/draw_bench.sh designs/pdcp_top.json build/draws/reva "" $(DRAW_SEEDS)
	tools/draw_bench.sh designs/pdcp_top_revb.json build/draws/revb "" $(DRAW_SEEDS)
