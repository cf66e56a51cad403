# ============================================================================
# backend.mk  Scan, clock tree, routing and final stages
# ============================================================================

BACKEND_COMMON := $(FLOW_COMMON) $(addprefix $(FLOW_DIR)/common/,backend.tcl clocks.tcl)
SCAN_COMMON    := $(FLOW_COMMON) $(FLOW_DIR)/common/scan.tcl
REPORT_COMMON  := $(addprefix $(FLOW_DIR)/common/,stage_report.tcl mode_sdc.tcl stream_gds.py)

SDC_SHIFT       = $(subst _func.sdc,_shift.sdc,$(SDC_$(1)))

# ----------------------------------------------------------------------------
# Level settings
# ----------------------------------------------------------------------------

# Ports whose capture registers and forwarded clocks the corner reports
# measure, as pattern lists and clock and data pairs.
CAPTURE_PORTS_lane_pair    := rx_data_0* rx_data_1*
FORWARDED_CLOCKS_lane_pair := txclk_0 tx_data_0* txclk_1 tx_data_1*

# The stage that each level's final stage opens. The partition is repaired
# once more from its extracted parasitics and routed again (eco). The top's
# eco stage swaps threshold flavours, adds taps, load buffers, clock delays
# and hold buffers, and routes only the nets that they split; its eco_ports
# stage then swaps the cells of input-port paths that miss against the flat
# clock reference, with no wire changed.
FINAL_FROM_lane_pair     := eco
FINAL_FROM_murmanite_dll := eco_ports

# The stage that the route stage opens. The top's first global route and
# repair (route_global) take over two hours and are saved as a stage of
# their own, so that a stopped run restarts after them.
ROUTE_FROM_lane_pair     := cts
ROUTE_FROM_murmanite_dll := route_global

# The top's stages from the clock tree on take the routed partition, and
# its corner reports the partition's view of the same corner.
BACKEND_VIEWS_murmanite_dll := $(PARTITION_ROUTED_LEF) $(PARTITION_ROUTED_LIBS) $(PARTITION_GDS)
BACKEND_ENV_murmanite_dll   := PARTITION_LEF=$(PARTITION_ROUTED_LEF) \
                               PARTITION_LIB=$(PARTITION_ROUTED_LIB) PARTITION_GDS=$(PARTITION_GDS)
CORNER_ENV_murmanite_dll    := PARTITION_LIB=$(subst _ss.lib,_$$$$corner.lib,$(PARTITION_ROUTED_LIB))

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# Each stage report runs once a corner in a session of its own, because a
# generated clock mixes the corners' latencies when both are loaded.
define corner_reports
	for corner in ss ff; do \
	  $$($(1)_ENV) $(3) $(CORNER_ENV_$(1)) LEVEL=$(1) STAGE=$(2) CORNER=$$$$corner SDC=$(SDC_$(1)) \
	  CAPTURE_PORTS="$(CAPTURE_PORTS_$(1))" FORWARDED_CLOCKS="$(FORWARDED_CLOCKS_$(1))" \
	  $(OPENROAD) $(FLOW_DIR)/common/stage_report.tcl >> $(BUILD)/$(1)/$(2).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }; \
	done
endef

define backend_rules
$(1)_BACKEND_ENV = $$($(1)_ENV) $(BACKEND_ENV_$(1)) SDC=$(SDC_$(1))

$(BUILD)/$(1)/scan.stamp: FORCE $(BUILD)/$(1)/place.stamp
	$$(call update_stamp,$(SCAN_COMMON) $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/$(1)/scan.tcl $(call SDC_INPUTS,$(1)) $(BUILD)/$(1)/place.stamp)

$(BUILD)/$(1)/cts.stamp: FORCE $(BUILD)/$(1)/scan.stamp $(BACKEND_VIEWS_$(1))
	$$(call update_stamp,$(BACKEND_COMMON) $(REPORT_COMMON) $(FLOW_DIR)/common/shift_repair.tcl $(wildcard $(FLOW_DIR)/$(1)/clock.tcl) $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/$(1)/cts.tcl $(call SDC_INPUTS,$(1)) $(call SDC_SHIFT,$(1)) $(BACKEND_VIEWS_$(1)) $(BUILD)/$(1)/scan.stamp)

$(BUILD)/$(1)/route.stamp: FORCE $(BUILD)/$(1)/$(ROUTE_FROM_$(1)).stamp
	$$(call update_stamp,$(BACKEND_COMMON) $(wildcard $(FLOW_DIR)/$(1)/clock.tcl) $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/$(1)/route.tcl $(wildcard $(FLOW_DIR)/$(1)/repair.tcl) $(if $(wildcard $(FLOW_DIR)/$(1)/route_detail.tcl),$(FLOW_DIR)/common/eco.tcl $(FLOW_DIR)/$(1)/route_detail.tcl $(call SDC_SHIFT,$(1))) $(BUILD)/$(1)/$(ROUTE_FROM_$(1)).stamp)

$(BUILD)/$(1)/eco.stamp: FORCE $(BUILD)/$(1)/route.stamp
	$$(call update_stamp,$(BACKEND_COMMON) $(FLOW_DIR)/common/eco.tcl $(wildcard $(FLOW_DIR)/$(1)/clock.tcl) $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/$(1)/eco.tcl $(wildcard $(FLOW_DIR)/$(1)/strip_feed.tcl $(FLOW_DIR)/$(1)/extract.tcl $(FLOW_DIR)/$(1)/repair.tcl $(FLOW_DIR)/$(1)/eco_checks.tcl) $(if $(wildcard $(FLOW_DIR)/$(1)/eco_route.tcl),$(FLOW_DIR)/$(1)/eco_route.tcl $(call SDC_SHIFT,$(1))) $(BUILD)/$(1)/route.stamp)

$(BUILD)/$(1)/final.stamp: FORCE $(BUILD)/$(1)/$(FINAL_FROM_$(1)).stamp
	$$(call update_stamp,$(BACKEND_COMMON) $(REPORT_COMMON) $(wildcard $(FLOW_DIR)/$(1)/clock.tcl) $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/$(1)/final.tcl $(call SDC_SHIFT,$(1)) $(BUILD)/$(1)/$(FINAL_FROM_$(1)).stamp)

$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/scan.stamp $(BUILD)/$(1)/place.odb
	$$($(1)_ENV) SDC=$(SDC_$(1)) \
	$(OPENROAD) $(FLOW_DIR)/$(1)/scan.tcl > $(BUILD)/$(1)/scan.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/scan.log; exit 1; }

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.stamp $(BUILD)/$(1)/scan.odb
	$$($(1)_BACKEND_ENV) \
	$(OPENROAD) $(FLOW_DIR)/$(1)/cts.tcl > $(BUILD)/$(1)/cts.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/cts.log; exit 1; }
	$$($(1)_BACKEND_ENV) LEVEL=$(1) SDC_SHIFT=$(call SDC_SHIFT,$(1)) \
	$(OPENROAD) $(FLOW_DIR)/common/shift_repair.tcl > $(BUILD)/$(1)/cts_shift.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/cts_shift.log; exit 1; }
	$(call corner_reports,$(1),cts,$(BACKEND_ENV_$(1)))

# The top repairs on a fresh global route, then in a second session
# repairs shift-mode hold and routes in detail.
$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.stamp $(BUILD)/$(1)/$(ROUTE_FROM_$(1)).odb
	$$($(1)_BACKEND_ENV) \
	$(OPENROAD) $(FLOW_DIR)/$(1)/route.tcl > $(BUILD)/$(1)/route.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/route.log; exit 1; }
	$(if $(wildcard $(FLOW_DIR)/$(1)/route_detail.tcl),$$($(1)_BACKEND_ENV) SDC_SHIFT=$(call SDC_SHIFT,$(1)) \
	ROUTE_FROM=route_repair ROUTE_TO=route \
	$(OPENROAD) $(FLOW_DIR)/$(1)/route_detail.tcl > $(BUILD)/$(1)/route_detail.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/route_detail.log; exit 1; })

# The routed database is repaired once more from its extracted parasitics.
# The top then repairs shift-mode hold and routes the nets that changed.
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.stamp $(BUILD)/$(1)/route.odb
	$$($(1)_BACKEND_ENV) \
	$(OPENROAD) $(FLOW_DIR)/$(1)/eco.tcl > $(BUILD)/$(1)/eco.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/eco.log; exit 1; }
	$(if $(wildcard $(FLOW_DIR)/$(1)/eco_route.tcl),rm -f $(BUILD)/$(1)/eco_route_pins.txt; \
	for attempt in 1 2 3 4; do \
	  $$($(1)_BACKEND_ENV) SDC_SHIFT=$(call SDC_SHIFT,$(1)) \
	  $(OPENROAD) $(FLOW_DIR)/$(1)/eco_route.tcl > $(BUILD)/$(1)/eco_route.log 2>&1 && break; \
	  cp $(BUILD)/$(1)/eco_route.log $(BUILD)/$(1)/eco_route_$$$$attempt.log; \
	  if [ $$$$attempt = 4 ] || ! grep -q 'written to .* for the next attempt' $(BUILD)/$(1)/eco_route.log; then \
	    tail -20 $(BUILD)/$(1)/eco_route.log; exit 1; fi; \
	done)

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.gds &: \
    $(BUILD)/$(1)/final.stamp $(BUILD)/$(1)/$(FINAL_FROM_$(1)).odb
	$$($(1)_BACKEND_ENV) SDC_SHIFT=$(call SDC_SHIFT,$(1)) FINAL_FROM=$(FINAL_FROM_$(1)) \
	$(OPENROAD) $(FLOW_DIR)/$(1)/final.tcl > $(BUILD)/$(1)/final.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/final.log; exit 1; }
	$(call corner_reports,$(1),final,$(BACKEND_ENV_$(1)) SPEF=$(BUILD)/$(1)/final.spef)

$(1)-scan:  $(BUILD)/$(1)/scan.odb
$(1)-cts:   $(BUILD)/$(1)/cts.odb
$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-eco:   $(BUILD)/$(1)/eco.odb
$(1)-final: $(BUILD)/$(1)/final.odb
$(1)-gds:   $(BUILD)/$(1)/final.gds

.PHONY: $(1)-scan $(1)-cts $(1)-route $(1)-eco $(1)-final $(1)-gds
endef

$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))

# The top's first global route and its repair
$(BUILD)/murmanite_dll/route_global.stamp: FORCE $(BUILD)/murmanite_dll/cts.stamp
	$(call update_stamp,$(BACKEND_COMMON) $(FLOW_DIR)/common/eco.tcl $(FLOW_DIR)/murmanite_dll/clock.tcl $(FLOW_DIR)/murmanite_dll/setup.tcl $(FLOW_DIR)/murmanite_dll/groute.tcl $(FLOW_DIR)/murmanite_dll/repair.tcl $(BUILD)/murmanite_dll/cts.stamp)

$(BUILD)/murmanite_dll/route_global.odb: $(BUILD)/murmanite_dll/route_global.stamp $(BUILD)/murmanite_dll/cts.odb
	$(murmanite_dll_BACKEND_ENV) \
	$(OPENROAD) $(FLOW_DIR)/murmanite_dll/groute.tcl > $(BUILD)/murmanite_dll/groute.log 2>&1 \
	  || { tail -20 $(BUILD)/murmanite_dll/groute.log; exit 1; }

murmanite_dll-route_global: $(BUILD)/murmanite_dll/route_global.odb
.PHONY: murmanite_dll-route_global

# The top's input-port paths are judged against the clock reference that
# flat timing of the hierarchy uses, and their cells take SLVT twins where
# they miss it (eco_ports.tcl), on the ECO's routed database.
$(BUILD)/murmanite_dll/eco_ports.stamp: FORCE $(BUILD)/murmanite_dll/eco.stamp
	$(call update_stamp,$(BACKEND_COMMON) $(FLOW_DIR)/murmanite_dll/clock.tcl $(FLOW_DIR)/murmanite_dll/setup.tcl $(FLOW_DIR)/murmanite_dll/extract.tcl $(FLOW_DIR)/murmanite_dll/eco_ports.tcl $(call SDC_INPUTS,murmanite_dll) $(BUILD)/murmanite_dll/eco.stamp)

$(BUILD)/murmanite_dll/eco_ports.odb: $(BUILD)/murmanite_dll/eco_ports.stamp $(BUILD)/murmanite_dll/eco.odb
	$(murmanite_dll_BACKEND_ENV) \
	$(OPENROAD) $(FLOW_DIR)/murmanite_dll/eco_ports.tcl > $(BUILD)/murmanite_dll/eco_ports.log 2>&1 \
	  || { tail -20 $(BUILD)/murmanite_dll/eco_ports.log; exit 1; }

murmanite_dll-eco_ports: $(BUILD)/murmanite_dll/eco_ports.odb
.PHONY: murmanite_dll-eco_ports

# ----------------------------------------------------------------------------
# Whole flow
# ----------------------------------------------------------------------------

gds: $(foreach level,$(LEVELS),$(level)-gds)
.PHONY: gds

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# The top's readers of partition views and congestion reports, on cases
# that must give a figure or stop with an error.
clock-selftest:
	tclsh $(FLOW_DIR)/murmanite_dll/clock_selftest.tcl

.PHONY: clock-selftest
