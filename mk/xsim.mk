# ============================================================================
# xsim.mk  Four-state reset simulation of RTL and netlists
# ============================================================================

XSIM_DIR          ?= $(BUILD)/xsim
XSIM_STAGE        ?= synth
XSIM_NETLIST_PAIR ?= $(BUILD)/lane_pair/$(XSIM_STAGE).v
XSIM_NETLIST_TOP  ?= $(BUILD)/murmanite_dll/$(XSIM_STAGE).v
XSIM_TIMEOUT      ?= 1800
XSIM_ARGS         ?=
ASAP7_VERILOG     ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Icarus cannot elaborate these three, so they are read through Yosys.
XSIM_ELABORATE    := rtl/top/dllp_rx.sv rtl/top/dllp_tx.sv rtl/top/rx_egress.sv
XSIM_PACKAGES     := $(filter %_pkg.sv,$(RTL_murmanite_dll))
XSIM_RTL          := $(XSIM_PACKAGES) $(filter-out %_pkg.sv $(XSIM_ELABORATE),$(RTL_murmanite_dll))
XSIM_MODELS       := $(wildcard rtl/models/*.sv)
XSIM_CASE         := tests/cases/xsim_unreset_flop.sv tests/cases/xsim_case_pair.sv

XSIM_ENV = XSIM_DIR=$(XSIM_DIR) XSIM_TIMEOUT=$(XSIM_TIMEOUT) XSIM_ARGS="$(XSIM_ARGS)" \
           IVERILOG=$(IVERILOG) VVP=$(VVP) YOSYS=$(YOSYS) ASAP7_VERILOG=$(ASAP7_VERILOG)

# ----------------------------------------------------------------------------
# RTL and netlists
# ----------------------------------------------------------------------------

xsim-rtl:
	@$(XSIM_ENV) XSIM_RTL="$(XSIM_RTL)" XSIM_MODELS="$(XSIM_MODELS)" \
	  XSIM_ELABORATE="$(XSIM_ELABORATE)" XSIM_PACKAGES="$(XSIM_PACKAGES)" \
	  scripts/xsim/run_xsim.sh rtl

# The top netlist instantiates lane_pair as a module, so both are read.
xsim-netlist:
	@echo "info  netlists $(XSIM_NETLIST_PAIR) $(XSIM_NETLIST_TOP)"
	@$(XSIM_ENV) XSIM_NETLISTS="$(XSIM_NETLIST_PAIR) $(XSIM_NETLIST_TOP)" XSIM_MODELS="$(XSIM_MODELS)" \
	  scripts/xsim/run_xsim.sh netlist netlist_$(XSIM_STAGE)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# The case top leaves tl_tx_ready and hresp on flops without reset, so
# exactly the tl_tx and ahb groups must fail. With XSIM_STUCK_RESET its
# partitions never leave reset, which the reset group must also catch.
# $(1) run name, $(2) defines, $(3) groups that must fail
define xsim_expect
	@$(XSIM_ENV) XSIM_CASE="$(XSIM_CASE)" XSIM_DEFINES="$(2)" \
	  scripts/xsim/run_xsim.sh case $(1) > $(XSIM_DIR)/$(1).log 2>&1; \
	  status=$$?; failed=$$(grep -E '^FAIL  ' $(XSIM_DIR)/$(1).log | awk '{ print $$2 }' | xargs); \
	  if [ $$status -ne 0 ] && [ "$$failed" = "$(3)" ]; then \
	    echo "selftest: $(1) failed in $(3), as expected"; \
	  else \
	    echo "selftest: $(1) failed in '$$failed' with status $$status, not in '$(3)' (log in $(XSIM_DIR)/$(1).log)"; \
	    exit 1; \
	  fi
endef

xsim-selftest:
	@mkdir -p $(XSIM_DIR)
	$(call xsim_expect,selftest_unreset,,tl_tx ahb)
	$(call xsim_expect,selftest_stuck,XSIM_STUCK_RESET,tl_tx ahb reset)
	@$(XSIM_ENV) XSIM_NETLISTS="$(XSIM_DIR)/selftest_absent/lane_pair.v" \
	  scripts/xsim/run_xsim.sh netlist selftest_absent > $(XSIM_DIR)/selftest_absent.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL  selftest_absent: missing file' $(XSIM_DIR)/selftest_absent.log; then \
	    echo "selftest: selftest_absent stopped on the missing netlist, as expected"; \
	  else \
	    echo "selftest: selftest_absent did not stop on the missing netlist (log in $(XSIM_DIR)/selftest_absent.log)"; \
	    exit 1; \
	  fi

.PHONY: xsim-rtl xsim-netlist xsim-selftest
