# Synthesis, early sign-off and equivalence of the three levels

export FLOW_HOME ?= /opt/orfs/flow
SYNTH_VTS ?= RVT LVT
SYNTH_LEVELS := pdcp_lane pdcp_delivery pdcp_top

.PHONY: synth synth-lane synth-delivery synth-top
.PHONY: early early-lane early-delivery early-top equiv-lane FORCE
.DELETE_ON_ERROR:

synth: synth-lane synth-delivery synth-top
synth-lane: build/pdcp_lane/synth/pdcp_lane.v
synth-delivery: build/pdcp_delivery/synth/pdcp_delivery.v
synth-top: build/pdcp_top/synth/pdcp_top.v

# RTL files of a level, from its design description
synth_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
synth_inputs = $(call synth_files,$(1)) constraints/$(1)_func.sdc \
  tools/synth.tcl tools/synth_summary.py /opt/signoff/sdc.tcl

# Stamp the contents of a level's inputs; the stamp changes only with them
build/%/synth/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ gatesyn --version; echo "vts $(SYNTH_VTS)"; sha256sum $(call synth_inputs,$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: $* inputs changed"; fi

# Synthesize a level and summarize it
define synth_level
build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.sha256
	@echo "synth: $(1) with $(SYNTH_VTS), log in build/$(1)/synth/$(1).log"
	@rm -rf build/$(1)/synth/stages
	@gatesyn tools/synth.tcl $(1) build/$(1)/synth constraints/$(1)_func.sdc "$(SYNTH_VTS)" \
	  $(call synth_files,$(1)) > build/$(1)/synth/$(1).log 2>&1 \
	  || { tail -n 30 build/$(1)/synth/$(1).log; exit 1; }
	@grep -E 'FLOW-04[0-2]' build/$(1)/synth/$(1).log || true
	@python3 tools/synth_summary.py $(1) build/$(1)/synth
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

# Early sign-off: constraints against the placed DEF where the layout flow
# makes one, else against the synthesized netlist
EARLY_pdcp_lane ?= build/pdcp_lane/synth/pdcp_lane.v
EARLY_pdcp_delivery ?= build/pdcp_delivery/synth/pdcp_delivery.v
EARLY_pdcp_top ?= build/pdcp_top/synth/pdcp_top.v

early: early-lane early-delivery early-top
early-lane: synth-lane
	@echo "early: pdcp_lane on $(EARLY_pdcp_lane)"
	signoff run signoff/pdcp_lane.toml --early $(EARLY_pdcp_lane)
early-delivery: synth-delivery
	@echo "early: pdcp_delivery on $(EARLY_pdcp_delivery)"
	signoff run signoff/pdcp_delivery.toml --early $(EARLY_pdcp_delivery)
early-top: synth-top
	@echo "early: pdcp_top on $(EARLY_pdcp_top)"
	signoff run signoff/pdcp_top.toml --early $(EARLY_pdcp_top)

# Equivalence of the lane's last netlist with its RTL
EQUIV_LANE_NETLIST ?= build/pdcp_lane/synth/pdcp_lane.v

equiv-lane: synth-lane
	SYNTH_VTS="$(SYNTH_VTS)" bash tools/eqcheck.sh pdcp_lane $(EQUIV_LANE_NETLIST)
