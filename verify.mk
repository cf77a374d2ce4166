VERIFY_BUILD ?= build/verify

.PHONY: verify verify-selftest verify-fourstate verify-fourstate-selftest verify-shift verify-shift-selftest verify-shift-reset-selftest verify-shift-sample-selftest

verify: verify-fourstate verify-shift

verify-selftest: verify-fourstate-selftest verify-shift-selftest verify-shift-reset-selftest verify-shift-sample-selftest

verify-fourstate:
	verify/fourstate.sh $(VERIFY_BUILD)/fourstate

# the slave's read response flag without its reset term must show up unknown
verify-fourstate-selftest:
	mkdir -p $(VERIFY_BUILD)
	if verify/fourstate.sh $(VERIFY_BUILD)/fourstate_selftest rtl/bpp_axil.sv "read_response <= 1'b0;" \
	  > $(VERIFY_BUILD)/fourstate_selftest.log 2>&1; then \
	  echo "verify-fourstate-selftest: the check passed on RTL with a reset term removed"; exit 1; fi
	grep '^unknown s_axil_rvalid' $(VERIFY_BUILD)/fourstate_selftest.log

verify-shift:
	verify/shift.sh $(VERIFY_BUILD)/shift

# a partition chain with one scan input left open must fail at both levels
verify-shift-selftest:
	mkdir -p $(VERIFY_BUILD)
	if verify/shift.sh $(VERIFY_BUILD)/shift_selftest 100 > $(VERIFY_BUILD)/shift_selftest.log 2>&1; then \
	  echo "verify-shift-selftest: the check passed on a broken chain"; exit 1; fi
	grep '^chain partition_chain0: .*FAILED' $(VERIFY_BUILD)/shift_selftest.log
	grep '^chain port0_chain0: .*FAILED' $(VERIFY_BUILD)/shift_selftest.log

# port0_rst_n pulsed low in mid-shift must fail the top's reset-pin assertion
verify-shift-reset-selftest:
	mkdir -p $(VERIFY_BUILD)
	if SHIFT_RESET_PULSE=2 verify/shift.sh $(VERIFY_BUILD)/shift_reset_selftest > $(VERIFY_BUILD)/shift_reset_selftest.log 2>&1; then \
	  echo "verify-shift-reset-selftest: the check passed with a reset pin pulsed in shift"; exit 1; fi
	grep '^reset pins .* FAILED' $(VERIFY_BUILD)/shift_reset_selftest.log

# port3_data[19] raised in mid-shift must fail the top's sample-pin assertion
verify-shift-sample-selftest:
	mkdir -p $(VERIFY_BUILD)
	if SHIFT_SAMPLE_PULSE=790 verify/shift.sh $(VERIFY_BUILD)/shift_sample_selftest > $(VERIFY_BUILD)/shift_sample_selftest.log 2>&1; then \
	  echo "verify-shift-sample-selftest: the check passed with a sample pin raised in shift"; exit 1; fi
	grep '^sample pin 790 .* FAILED' $(VERIFY_BUILD)/shift_sample_selftest.log
