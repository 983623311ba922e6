# Proofs for surviving mutants of delivery and the top
#
# Each target applies a mutation from tests/cases/mutants/ to a copy of the RTL in
# build/ and fails on anything but a proof. Equivalence checking proves the
# mutated module's netlist equal to its RTL. Where it can't, the model checker
# stands in: delivery 101 changes only a macro's write pins while its write
# enable is low, which equivalence checking compares in every cycle, and
# delivery 5 needs the lane's arm timing as an assumption, which it can't take.

.PHONY: mutant-proofs-delivery-top mutant-proof-top-20 mutant-proof-delivery-29 \
        mutant-proof-delivery-101 mutant-proof-delivery-5 mutant-proof-delivery-109

mutant-proofs-delivery-top: mutant-proof-top-20 mutant-proof-delivery-29 mutant-proof-delivery-101 \
                            mutant-proof-delivery-5 mutant-proof-delivery-109

# Time-base count bit 6 inverted at the adder input
mutant-proof-top-20:
	tools/mutant_proof.sh tests/cases/mutants/top_20.patch pdcp_top_timebase tb_clk

# Exception round robin, a term of step 3 stuck at 1
mutant-proof-delivery-29:
	tools/mutant_proof.sh tests/cases/mutants/delivery_29.patch pdcp_delivery_exception clk

# Timer-table write registers loaded from lane 0 in cycles without a grant
mutant-proof-delivery-101:
	python3 scripts/mutant_miter.py tests/cases/mutants/delivery_101.patch pdcp_delivery_timers --registers \
	  --when write_gen=write_valid --when write_lane=write_valid --when write_ctx=write_valid \
	  --when write_offset=write_valid

# Fourth slot of lane 3's timer queue, never pushed given the lane's arm timing
mutant-proof-delivery-5:
	scripts/mutant_bind_check.sh pdcp_lane tests/cases/mutants/lane_arm_credit.sv
	scripts/mutant_bind_check.sh pdcp_delivery_timers tests/cases/mutants/timers_fourth_slot.sv
	scripts/mutant_bind_check.sh pdcp_delivery_timers tests/cases/mutants/timers_fourth_slot.sv tests/cases/mutants/delivery_5.patch

# Arm arbiter pointer, by the bench's bound checker with every input free
mutant-proof-delivery-109:
	scripts/mutant_bind_check.sh pdcp_delivery_timers tb/pdcp_delivery_checks.sv
