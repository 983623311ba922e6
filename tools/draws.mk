# Draws of swapped pairs on eight bearers a lane, outside CI

# The review run holds one draw of random windows at its bar of 0.75. These
# targets run 48 draws of each revision, and four with every bearer's RX_DELIV
# equal modulo 128, in the simulator, and list the draws below the bar.
DRAW_SEEDS := $(shell seq 1 48)
DRAW_ALIGNED_SEEDS := 1 2 3 4

.PHONY: swapped-pair-draws

swapped-pair-draws: revb-sources
	tools/draw_bench.sh designs/pdcp_top.json build/draws/reva "" $(DRAW_SEEDS)
	tools/draw_bench.sh designs/pdcp_top_revb.json build/draws/revb "" $(DRAW_SEEDS)
	tools/draw_bench.sh designs/pdcp_top.json build/draws/reva_aligned +aligned_windows $(DRAW_ALIGNED_SEEDS)
	tools/draw_bench.sh designs/pdcp_top_revb.json build/draws/revb_aligned +aligned_windows $(DRAW_ALIGNED_SEEDS)
