# ============================================================================
# own.mk  Flat timing, clock figures, lane table and utilization
# ============================================================================

STA          ?= sta -no_init -exit
PYTHON       ?= python3
OWN_BUILD    ?= $(BUILD)/own
OWN_STAGE    ?= final
OWN_CORNERS  := ss ff
OWN_CASES    := tests/cases/own_mini

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# OWN_STAGE=placed times the placed levels with estimated parasitics and
# ideal clocks, from netlists and SPEF written by own-placed-inputs. ASAP7
# has one RC set, so both corners read the same SPEF unless told otherwise.
ifeq ($(OWN_STAGE),placed)
LANE_ODB      ?= $(BUILD)/lane_pair/place.odb
TOP_ODB       ?= $(BUILD)/murmanite_dll/place.odb
LANE_NETLIST  ?= $(OWN_BUILD)/placed/lane_pair.v
TOP_NETLIST   ?= $(OWN_BUILD)/placed/murmanite_dll.v
LANE_SPEF_ss  ?= $(OWN_BUILD)/placed/lane_pair.spef
LANE_SPEF_ff  ?= $(OWN_BUILD)/placed/lane_pair.spef
TOP_SPEF_ss   ?= $(OWN_BUILD)/placed/murmanite_dll.spef
TOP_SPEF_ff   ?= $(OWN_BUILD)/placed/murmanite_dll.spef
FLAT_CLOCKS   ?= ideal
LANE_TABLE    ?= $(OWN_BUILD)/placed/lane_table.csv
else
LANE_ODB      ?= $(BUILD)/lane_pair/final.odb
TOP_ODB       ?= $(BUILD)/murmanite_dll/final.odb
LANE_NETLIST  ?= $(BUILD)/lane_pair/final.v
TOP_NETLIST   ?= $(BUILD)/murmanite_dll/final.v
LANE_SPEF_ss  ?= $(BUILD)/lane_pair/final.spef
LANE_SPEF_ff  ?= $(BUILD)/lane_pair/final.spef
TOP_SPEF_ss   ?= $(BUILD)/murmanite_dll/final.spef
TOP_SPEF_ff   ?= $(BUILD)/murmanite_dll/final.spef
FLAT_CLOCKS   ?= propagated
LANE_TABLE    ?= $(RUNS)/lane_table.csv
endif

# One OpenSTA session: script, mode, corner, clocks, log. The result lines
# are printed, or the end of the log when the script stopped on an error.
define own_sta
	@mkdir -p $(OWN_BUILD)
	@FLOW_DIR=$(FLOW_DIR) CORNER=$(3) MODE=$(2) CLOCKS=$(4) OUT_DIR=$(OWN_BUILD) \
	LANE_NETLIST=$(LANE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
	LANE_SPEF=$(LANE_SPEF_$(3)) TOP_SPEF=$(TOP_SPEF_$(3)) SDC=constraints/murmanite_dll_$(2).sdc \
	$(STA) scripts/timing/$(1).tcl > $(5) 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)  ' $(5) || tail -5 $(5); exit $$status
endef

# ----------------------------------------------------------------------------
# Placed inputs
# ----------------------------------------------------------------------------

own-placed-inputs:
	@mkdir -p $(OWN_BUILD)/placed
	for level in $(LEVELS); do \
	  FLOW_DIR=$(FLOW_DIR) ODB=$(BUILD)/$$level/place.odb \
	  NETLIST_OUT=$(OWN_BUILD)/placed/$$level.v SPEF_OUT=$(OWN_BUILD)/placed/$$level.spef \
	  $(OPENROAD) scripts/timing/placed_inputs.tcl > $(OWN_BUILD)/placed/$$level.log 2>&1 \
	    || { tail -5 $(OWN_BUILD)/placed/$$level.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

own-flat-timing: $(OWN_CORNERS:%=own-flat-timing-%)
own-shift-timing: $(OWN_CORNERS:%=own-shift-timing-%)

own-flat-timing-%:
	$(call own_sta,flat_timing,func,$*,$(FLAT_CLOCKS),$(OWN_BUILD)/flat_func_$*.log)

own-shift-timing-%:
	$(call own_sta,flat_timing,shift,$*,$(FLAT_CLOCKS),$(OWN_BUILD)/flat_shift_$*.log)

# ----------------------------------------------------------------------------
# Clocks and lane table
# ----------------------------------------------------------------------------

# One session a corner serves both targets. It writes its corner's table
# even when a limit is missed, and own-clocks then judges its log.
$(OWN_BUILD)/lane_table_%.csv: FORCE
	@rm -f $@
	-$(call own_sta,clocks,func,$*,propagated,$(OWN_BUILD)/clocks_$*.log)

own-clocks: $(OWN_CORNERS:%=$(OWN_BUILD)/lane_table_%.csv)
	@status=0; for corner in $(OWN_CORNERS); do \
	  grep -q '^PASS  clocks' $(OWN_BUILD)/clocks_$$corner.log || status=1; \
	done; exit $$status

# The merged table is written even when a lane misses a limit, and the
# target then fails. A corner whose session stopped leaves no table, which
# fails the merge.
LANE_INPUTS = $(sort $(TOP_NETLIST) $(LANE_NETLIST) $(foreach corner,$(OWN_CORNERS),$(TOP_SPEF_$(corner)) $(LANE_SPEF_$(corner))))

own-lane-table: $(OWN_CORNERS:%=$(OWN_BUILD)/lane_table_%.csv)
	@$(PYTHON) scripts/timing/lane_table.py --target own-lane-table --out $(LANE_TABLE) \
	  $(addprefix --input ,$(LANE_INPUTS)) $(foreach corner,$(OWN_CORNERS),--table $(corner)=$(OWN_BUILD)/lane_table_$(corner).csv)

# ----------------------------------------------------------------------------
# Utilization and SLVT share
# ----------------------------------------------------------------------------

own-util: own-util-lane_pair own-util-murmanite_dll

own-util-lane_pair:       UTIL_ODB = $(LANE_ODB)
own-util-murmanite_dll:   UTIL_ODB = $(TOP_ODB)

own-util-%:
	@mkdir -p $(OWN_BUILD)
	@LEVEL=$* ODB=$(UTIL_ODB) $(OPENROAD) scripts/floorplan_figures/utilization.tcl > $(OWN_BUILD)/util_$*.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)  ' $(OWN_BUILD)/util_$*.log || tail -5 $(OWN_BUILD)/util_$*.log; exit $$status

# ----------------------------------------------------------------------------
# Self-test on bad inputs
# ----------------------------------------------------------------------------

# The small case plants a slow net before lane 0's launch flops, which also
# crosses into a lane 1 flop, and a slow branch to one lane 0 capture flop.
# Lane 0 of every copy must fail and lane 1 must pass, which shows that each
# copy's parasitics were read. A slow top net on rxclk_5 alone must fail
# lane 5's insertion in the lane table, which is counted from the port.
OWN_SELFTEST := $(OWN_BUILD)/selftest
OWN_MINI     := $(OWN_SELFTEST)/mini
OWN_CASE_ENV := FLOW_DIR=$(FLOW_DIR) CORNER=ss MODE=func CLOCKS=propagated OUT_DIR=$(OWN_SELFTEST) \
                LANE_NETLIST=$(OWN_MINI)/lane_pair.v TOP_NETLIST=$(OWN_MINI)/murmanite_dll.v \
                LANE_SPEF=$(OWN_MINI)/lane_pair.spef TOP_SPEF=$(OWN_MINI)/murmanite_dll.spef \
                SDC=$(OWN_CASES)/func.sdc

own-selftest:
	@mkdir -p $(OWN_SELFTEST)
	@$(PYTHON) $(OWN_CASES)/generate.py $(OWN_MINI)

	@$(OWN_CASE_ENV) $(STA) scripts/timing/flat_timing.tcl > $(OWN_SELFTEST)/flat_timing.log 2>&1; \
	  status=$$?; grep '^FAIL  flat timing' $(OWN_SELFTEST)/flat_timing.log; \
	  if [ $$status -ne 0 ] && grep -q '^Endpoint: u_pair./u_tx_lane0/u_launch/flop_' $(OWN_SELFTEST)/flat_timing.log \
	     && grep -qE '^setup  rxclk_1 +-' $(OWN_SELFTEST)/flat_timing.log; then \
	    echo "selftest: the slow launch net was caught on core_clk and on the rxclk_1 crossing"; \
	  else \
	    echo "selftest: the slow launch net was not caught on both clocks"; exit 1; \
	  fi

	@$(OWN_CASE_ENV) $(STA) scripts/timing/clocks.tcl > $(OWN_SELFTEST)/clocks.log 2>&1; \
	  status=$$?; grep '^FAIL  rxclk_. capture spread' $(OWN_SELFTEST)/clocks.log; \
	  if [ $$status -ne 0 ] && [ $$(grep -c '^FAIL  rxclk_[0246] capture spread' $(OWN_SELFTEST)/clocks.log) -eq 4 ] \
	     && [ $$(grep -c '^PASS  rxclk_[1357] capture spread' $(OWN_SELFTEST)/clocks.log) -eq 4 ]; then \
	    echo "selftest: the slow capture branch was caught in every copy"; \
	  else \
	    echo "selftest: the slow capture branch was not caught in every copy"; exit 1; \
	  fi

	@$(OWN_CASE_ENV) TOP_SPEF=$(OWN_MINI)/murmanite_dll_slow_port.spef OUT_DIR=$(OWN_SELFTEST)/slow_port \
	  $(STA) scripts/timing/clocks.tcl > $(OWN_SELFTEST)/slow_port.log 2>&1; \
	  $(PYTHON) scripts/timing/lane_table.py --target own-selftest --out $(OWN_SELFTEST)/slow_port/lane_table.csv \
	    --input $(OWN_MINI)/murmanite_dll_slow_port.spef --table ss=$(OWN_SELFTEST)/slow_port/lane_table_ss.csv \
	    > $(OWN_SELFTEST)/slow_port_table.log 2>&1; \
	  status=$$?; grep 'rxclk_insertion' $(OWN_SELFTEST)/slow_port_table.log; \
	  if [ $$status -ne 0 ] && grep -q '^5,ss,rxclk_insertion,.*,FAIL$$' $(OWN_SELFTEST)/slow_port/lane_table.csv \
	     && [ $$(grep -c '^[137],ss,rxclk_insertion,.*,PASS$$' $(OWN_SELFTEST)/slow_port/lane_table.csv) -eq 3 ]; then \
	    echo "selftest: the slow top stage of rxclk_5 failed lane 5 in the lane table"; \
	  else \
	    echo "selftest: the slow top stage of rxclk_5 was not marked in the lane table"; exit 1; \
	  fi

	@$(OWN_CASE_ENV) LANE_SPEF=$(OWN_MINI)/missing.spef \
	  $(STA) scripts/timing/flat_timing.tcl > $(OWN_SELFTEST)/missing.log 2>&1; \
	  status=$$?; grep '^Error' $(OWN_SELFTEST)/missing.log; \
	  if [ $$status -ne 0 ] && grep -q 'missing input .*missing.spef' $(OWN_SELFTEST)/missing.log; then \
	    echo "selftest: the missing SPEF stopped the session"; \
	  else \
	    echo "selftest: the missing SPEF did not stop the session"; exit 1; \
	  fi

	@ODB=$(LANE_ODB) ODB_OUT=$(OWN_SELFTEST)/slvt.odb $(OPENROAD) tests/cases/own_util/slvt_swap.tcl \
	  > $(OWN_SELFTEST)/slvt_swap.log 2>&1 || { tail -5 $(OWN_SELFTEST)/slvt_swap.log; exit 1; }
	@LEVEL=lane_pair ODB=$(OWN_SELFTEST)/slvt.odb $(OPENROAD) scripts/floorplan_figures/utilization.tcl \
	  > $(OWN_SELFTEST)/util.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)  ' $(OWN_SELFTEST)/util.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL  lane_pair: .*SLVT' $(OWN_SELFTEST)/util.log; then \
	    echo "selftest: the SLVT share over the limit was caught"; \
	  else \
	    echo "selftest: the SLVT share over the limit was not caught"; exit 1; \
	  fi

.PHONY: own-placed-inputs own-flat-timing own-shift-timing own-clocks own-lane-table own-util own-selftest
