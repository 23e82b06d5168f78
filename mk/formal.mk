# proofs of the mutant survivors that no port test can catch
# Each miter in formal/ holds an RTL module against a patched copy, which
# formal/mutate.sh writes from rtl/ at run time. Every proof task must pass,
# and every other task, a patch that does change the outputs or a condition
# taken away, must fail, which shows that the miter sees a difference.
.PHONY: formal-survivors formal-survivor0 formal-survivor22 formal-survivor94 formal-survivor96

FORMAL_WORK := build/formal
FORMAL_MUTANTS := $(FORMAL_WORK)/mutants
FORMAL_SBY := $(FORMAL_WORK)/sby
check_sby = formal/check_sby.sh formal/$(1).sby $(2) $(3) $(FORMAL_SBY)/$(1)_$(2)

formal-survivors: formal-survivor0 formal-survivor22 formal-survivor94 formal-survivor96

# rtl/quant_lane.sv:46, '!enable || reset' becomes 'enable || reset' (lane 18's local scale copy)
formal-survivor0:
	formal/mutate.sh rtl/quant_lane.sv quant_lane 's/(!enable || reset)/(enable || reset)/' \
	  $(FORMAL_MUTANTS)/survivor0/quant_lane_mutant.sv
	formal/mutate.sh rtl/quant_lane.sv quant_lane 's/(!enable || reset)/(reset)/' \
	  $(FORMAL_MUTANTS)/survivor0_bad/quant_lane_mutant.sv
	$(call check_sby,survivor0,proof,pass)
	$(call check_sby,survivor0,bad,fail)

# rtl/quant_lane.sv:119, 'exponent_sum < 9'd240' becomes 242 (Q1 tiny-product bound)
formal-survivor22:
	formal/mutate.sh rtl/quant_lane.sv quant_lane "s/exponent_sum < 9'd240/exponent_sum < 9'd242/" \
	  $(FORMAL_MUTANTS)/survivor22/quant_lane_mutant.sv
	formal/mutate.sh rtl/quant_lane.sv quant_lane "s/exponent_sum < 9'd240/exponent_sum < 9'd248/" \
	  $(FORMAL_MUTANTS)/survivor22_bad/quant_lane_mutant.sv
	$(call check_sby,survivor22,proof,pass)
	$(call check_sby,survivor22,bad,fail)

# rtl/register_port.sv:114, the enable of u_reg_response_low_gate stuck at 1
formal-survivor94:
	formal/mutate.sh rtl/register_port.sv register_port "/u_reg_response_low_gate/,/);/s/(response_capture || reg_reset)/(1'b1)/" \
	  $(FORMAL_MUTANTS)/survivor94/register_port_mutant.sv
	formal/mutate.sh rtl/register_port.sv register_port "/u_reg_response_low_gate/,/);/s/(response_capture || reg_reset)/(reg_reset)/" \
	  $(FORMAL_MUTANTS)/survivor94_bad/register_port_mutant.sv
	$(call check_sby,survivor94,proof,pass)
	$(call check_sby,survivor94,bad,fail)
	$(call check_sby,survivor94,any_time,fail)
	$(call check_sby,survivor94,fast_reg,fail)

# rtl/bank_memory.sv:21, the reset value of read_capture becomes 1
formal-survivor96:
	formal/mutate.sh rtl/bank_memory.sv bank_memory "s/read_capture <= 1'b0;/read_capture <= 1'b1;/" \
	  $(FORMAL_MUTANTS)/survivor96/bank_memory_mutant.sv
	formal/mutate.sh rtl/bank_memory.sv bank_memory "s/read_capture <= read_enable;/read_capture <= 1'b0;/" \
	  $(FORMAL_MUTANTS)/survivor96_bad/bank_memory_mutant.sv
	$(call check_sby,survivor96,proof,pass)
	$(call check_sby,survivor96,bad,fail)
	$(call check_sby,survivor96,short,fail)
