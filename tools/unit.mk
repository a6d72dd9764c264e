# directed tests of release 2.1's rtl and the mutants that they must kill
UNIT_BUILD := $(BUILD)/unit
UNIT_SOURCE := $(BUILD)/r21/src
UNIT_THREADS := 2
UNIT_TIMEOUT := 300

UNIT_TESTS := apriori_sweep

# mutant and the test that must fail on it
UNIT_MUTANTS := lane_clamp_position0:apriori_sweep lane_clamp_position1:apriori_sweep lane_clamp_position2:apriori_sweep \
  lane_clamp_position3:apriori_sweep lane_clamp_position4:apriori_sweep lane_clamp_position5:apriori_sweep

# mutant and the module that it leaves equivalent from reset
UNIT_EQUIVALENT := pass_control_final_read:mdet_pass_control reorder_out_row_sign:mdet_reorder_out

.PHONY: unit-tests unit-mutants unit-equivalent unit-source

unit-source: r21-src
	@test -f $(UNIT_SOURCE)/rtl/mdet.sv || { echo "unit: $(UNIT_SOURCE) is missing, make r21-src builds it"; exit 1; }

# one test on one copy of the rtl: $(1) folder holding rtl/, $(2) test, $(3) log; prints pass or fail
unit_run = timeout $(UNIT_TIMEOUT) $(SIM_TOOL) sim --top mdet_$(2)_test -nospecify --threads $(UNIT_THREADS) --seed 1 \
    $(addprefix $(UNIT_SOURCE)/,$(RTL_CELL_MODELS) $(SRAM_MODELS)) $(addprefix -v ,$(SCAN_CELL_MODELS)) \
    $(addprefix $(1)/,rtl/mdet_revision_bit.sv $(RTL_FILES)) $(UNIT_SOURCE)/model/mdet_model_pkg.sv unit/mdet_$(2)_test.sv \
    > $(3) 2>&1; \
  status=$$?; \
  if [ $$status -eq 0 ] && grep -q '^UNIT PASS' $(3) && ! grep -q '^UNIT FAIL' $(3); then echo pass; else echo fail; fi

unit-tests: unit-source
	@mkdir -p $(UNIT_BUILD)/release
	@passed=0; failed=0; \
	for test in $(UNIT_TESTS); do \
	  log=$(UNIT_BUILD)/release/$$test.log; \
	  result=$$($(call unit_run,$(UNIT_SOURCE),$${test},$${log})); \
	  line=$$(grep -m 1 -E '^UNIT (PASS|FAIL)' $$log || echo "no result line"); \
	  if [ $$result = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  echo "$$test on release 2.1: $$result ($$line)"; \
	done; \
	echo "unit-tests: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# every mutant on a copy of its own, after the tests have passed on the release rtl
unit-mutants: unit-tests
	@killed=0; survived=0; \
	for pair in $(UNIT_MUTANTS); do \
	  mutant=$${pair%%:*}; test=$${pair##*:}; folder=$(UNIT_BUILD)/$$mutant; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(UNIT_SOURCE)/rtl $$folder/ && \
	  patch -s -p1 -d $$folder < unit/mutants/$$mutant.patch || { echo "$$mutant: the patch does not apply"; exit 1; }; \
	  log=$$folder/$$test.log; \
	  result=$$($(call unit_run,$${folder},$${test},$${log})); \
	  line=$$(grep -m 1 -E '^UNIT (PASS|FAIL)' $$log || echo "no result line"); \
	  if [ $$result = fail ]; then killed=$$((killed + 1)); echo "$$mutant: killed by $$test ($$line)"; \
	  else survived=$$((survived + 1)); echo "$$mutant: survived $$test ($$line)"; fi; \
	done; \
	echo "unit-mutants: $$killed killed, $$survived survived"; \
	[ $$survived -eq 0 ]

# The mutated module is synthesized and proved equal to the release module
# from a reset, with every input free, so the mutant cannot change a port.
UNIT_EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS)))

unit-equivalent: unit-source
	@proved=0; open=0; \
	for pair in $(UNIT_EQUIVALENT); do \
	  mutant=$${pair%%:*}; module=$${pair##*:}; folder=$(UNIT_BUILD)/$$mutant; \
	  rm -rf $$folder && mkdir -p $$folder/equiv/in && cp -r $(UNIT_SOURCE)/rtl $$folder/ && \
	  patch -s -p1 -d $$folder < unit/mutants/$$mutant.patch || { echo "$$mutant: the patch does not apply"; exit 1; }; \
	  $(SYNTH_TOOL) --top $$module $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --threads $(UNIT_THREADS) --same-polarity \
	    -o $$folder/equiv/in/net.v $$folder/rtl/mdet_clock_gate.sv $$folder/rtl/$$module.sv > $$folder/equiv/synth.log 2>&1 && \
	  $(SYNTH_TOOL) ref --top $$module $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --findings $$folder/equiv/in/findings.txt \
	    -o $$folder/equiv/in/ref.v $(UNIT_SOURCE)/rtl/mdet_clock_gate.sv $(UNIT_SOURCE)/rtl/$$module.sv > $$folder/equiv/ref.log 2>&1 && \
	  sed -e "s|@TOP@|$$module|g" -e 's|@LIBS@|$(UNIT_EQUIV_LIBS)|' tools/unit_equiv.yaml > $$folder/equiv/job.yaml && \
	  (cd "$$(realpath $$folder/equiv)" && timeout $(UNIT_TIMEOUT) $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1); \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then proved=$$((proved + 1)); echo "$$mutant: proved equal to the release $$module"; \
	  else open=$$((open + 1)); echo "$$mutant: not proved equal to the release $$module (exit $$status)"; \
	    tail -3 $$folder/equiv/*.log; fi; \
	done; \
	echo "unit-equivalent: $$proved proved, $$open not proved"; \
	[ $$open -eq 0 ]
