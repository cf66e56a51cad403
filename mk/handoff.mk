# ============================================================================
# handoff.mk  Hand-off views of both levels and their manifest
# ============================================================================

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_OPENS   := $(HANDOFF_DIR)/opens
HANDOFF_LEVELS  ?= $(LEVELS)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
HANDOFF_THREADS ?= 2
HANDOFF_JOBS    ?= 3
HANDOFF_HEAD     = $(shell git describe --always --dirty --abbrev=7)

# ----------------------------------------------------------------------------
# Databases handed off
# ----------------------------------------------------------------------------

# The run and commit that built each level's final stage have no default,
# because the build folder does not record them. They are given on the
# command line, for example HANDOFF_RUN_lane_pair=R17
# HANDOFF_COMMIT_lane_pair=99fc2ea, and go into the manifest as given.
HANDOFF_RUN_lane_pair        ?=
HANDOFF_COMMIT_lane_pair     ?=
HANDOFF_RUN_murmanite_dll    ?=
HANDOFF_COMMIT_murmanite_dll ?=

HANDOFF_FINAL := final.odb final.def final.v final.gds final.spef final_func.sdc final_shift.sdc

# Views that the stage rules could rebuild are held old, so that the check
# compares stamps and never starts a stage.
HANDOFF_HELD := $(PARTITION_LEF) $(PARTITION_LIB) $(PARTITION_ROUTED_LEF) $(PARTITION_ROUTED_LIBS) \
                $(PARTITION_TYPICAL_LIB) $(PARTITION_GDS) \
                $(foreach level,$(LEVELS),$(addprefix $(BUILD)/$(level)/,final.odb final.gds))

# A level without its final files stops the hand-off before anything is
# copied, and so does a level without its run and commit. The top's views
# are written with the partition's, so the top needs the partition too.
handoff-inputs:
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  missing=""; \
	  for name in $(HANDOFF_FINAL); do \
	    [ -s $(BUILD)/$$level/$$name ] || missing="$$missing $$name"; \
	  done; \
	  if [ -n "$$missing" ]; then \
	    echo "handoff: FAILED $$level: no final database to hand off, missing in $(BUILD)/$$level:$$missing"; \
	    status=1; \
	  fi; \
	done; \
	$(foreach level,$(HANDOFF_LEVELS),$(if $(and $(HANDOFF_RUN_$(level)),$(HANDOFF_COMMIT_$(level))),, \
	  echo "handoff: FAILED $(level): HANDOFF_RUN_$(level) and HANDOFF_COMMIT_$(level) must name the run and commit of its final stage"; \
	  status=1;)) \
	$(if $(filter murmanite_dll,$(HANDOFF_LEVELS)),$(if $(filter lane_pair,$(HANDOFF_LEVELS)),, \
	  echo "handoff: FAILED murmanite_dll: its views are written with the partition's views and need lane_pair handed off too"; \
	  status=1;)) \
	exit $$status

# ----------------------------------------------------------------------------
# Files taken from the flow
# ----------------------------------------------------------------------------

# level, view, corner or mode, source, name in the hand-off folder. The
# files are copied, because the flow may write a level's files again in
# place, which would change a linked hand-off under its manifest.
define handoff_take
	cp -p $(4) $(HANDOFF_DIR)/$(1)/$(5)
	printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $(1)/$(5) $(1) $(2) '$(3)' $(4) \
	  '$(HANDOFF_RUN_$(1))' '$(HANDOFF_COMMIT_$(1))' >> $(HANDOFF_DIR)/files.tsv

endef

# ASAP7 has one rule set for extraction, so each corner's SPEF is a copy of
# the one extraction, delivered under the corner's name.
handoff-take:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_OPENS) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS)) $(addprefix $(HANDOFF_WORK)/,$(HANDOFF_LEVELS))
	$(foreach level,$(HANDOFF_LEVELS), \
	  $(call handoff_take,$(level),gds,all,$(BUILD)/$(level)/final.gds,$(level).gds) \
	  $(call handoff_take,$(level),netlist,all,$(BUILD)/$(level)/final.v,$(level).v) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_take,$(level),spef,$(corner),$(BUILD)/$(level)/final.spef,$(level)_$(corner).spef)) \
	  $(foreach mode,$(HANDOFF_MODES),$(call handoff_take,$(level),sdc,$(mode),$(BUILD)/$(level)/final_$(mode).sdc,$(level)_$(mode).sdc)))
	$(foreach level,$(HANDOFF_LEVELS),ln -f $(BUILD)/$(level)/final.odb $(BUILD)/$(level)/final.spef $(HANDOFF_WORK)/$(level)/;)

# Each level's stage stamps against the present sources
handoff-stamps:
	for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory -f Makefile -f scripts/handoff/stamp_check.mk $(addprefix -o ,$(HANDOFF_HELD)) \
	    $(BUILD)/$$level/final.stamp > $(HANDOFF_DIR)/stamps_$$level.txt || exit 1; \
	  changed=$$(grep -cv '^current ' $(HANDOFF_DIR)/stamps_$$level.txt); \
	  if [ $$changed -eq 0 ]; then state=current; \
	  else state="$$changed changed from $$(grep -v '^current ' $(HANDOFF_DIR)/stamps_$$level.txt | head -1 | awk '{print $$2}')"; fi; \
	  printf '%s\t%s\n' $$level "$$state" >> $(HANDOFF_DIR)/stamps.tsv; \
	  echo "stamps $$level: $$state"; \
	done

# ----------------------------------------------------------------------------
# Views written here
# ----------------------------------------------------------------------------

# The flow's level setups fix their own thread count, which capped.tcl
# holds to HANDOFF_THREADS. Every view is written in a session of its own,
# one corner a session, and the sessions run one at a time.
HANDOFF_OPENROAD = HANDOFF_THREADS=$(HANDOFF_THREADS) FLOW_THREADS=$(HANDOFF_THREADS) \
                   HANDOFF_SCRIPT=$(1) $(OPENROAD) scripts/handoff/capped.tcl

define handoff_listed
printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $(1)/$(2) $(1) $(3) $(4) "views.tcl on $(BUILD)/$(1)/final.odb" "make handoff on $(HANDOFF_RUN_$(1))" $(HANDOFF_HEAD) >> $(HANDOFF_DIR)/files.tsv
endef
# The partition's views come from its final database and SPEF, hard-linked
# into the work folder, and the SS session also writes the abstract.
$(HANDOFF_DIR)/lane_pair/lane_pair_%.lib:
	FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(HANDOFF_WORK)/lane_pair SDC=$(SDC_VIEWS) STAGE=final CORNER=$* \
	$(call HANDOFF_OPENROAD,$(FLOW_DIR)/lane_pair/views.tcl) > $(HANDOFF_WORK)/lane_pair/views_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/lane_pair/views_$*.log; exit 1; }
	cp -p $(HANDOFF_WORK)/lane_pair/lane_pair_routed_$*.lib $@
	$(call handoff_listed,lane_pair,lane_pair_$*.lib,liberty,$*)
	if [ $* = ss ]; then \
	  cp -p $(HANDOFF_WORK)/lane_pair/lane_pair_routed.lef $(HANDOFF_DIR)/lane_pair/lane_pair.lef && \
	  $(call handoff_listed,lane_pair,lane_pair.lef,lef,all); \
	fi

# The top's view of a corner takes the partition's view of the same corner.
$(HANDOFF_DIR)/murmanite_dll/murmanite_dll_%.lib: $(HANDOFF_DIR)/lane_pair/lane_pair_%.lib $(HANDOFF_DIR)/lane_pair/lane_pair_ss.lib
	FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(HANDOFF_WORK)/murmanite_dll \
	PARTITION_LEF=$(HANDOFF_DIR)/lane_pair/lane_pair.lef PARTITION_LIB=$(HANDOFF_DIR)/lane_pair/lane_pair_$*.lib \
	SPEF=$(HANDOFF_DIR)/murmanite_dll/murmanite_dll_$*.spef CORNER=$* VIEWS_DIR=$(HANDOFF_DIR)/murmanite_dll \
	$(call HANDOFF_OPENROAD,$(FLOW_DIR)/murmanite_dll/views.tcl) > $(HANDOFF_WORK)/murmanite_dll/views_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/murmanite_dll/views_$*.log; exit 1; }
	$(call handoff_listed,murmanite_dll,murmanite_dll_$*.lib,liberty,$*)
	if [ $* = ss ]; then $(call handoff_listed,murmanite_dll,murmanite_dll.lef,lef,all); fi

handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(level)/$(level)_%.lib))

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Outline, blocks, keep-out and pins by edge and layer from each level's
# DEF, and the scan chains of each hand-off netlist
HANDOFF_MACRO_LEFS := $(foreach master,fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64, \
                        $(FLOW_HOME)/platforms/asap7/lef/$(master).lef)
HANDOFF_REPORT_LEFS_lane_pair     :=
HANDOFF_REPORT_LEFS_murmanite_dll := $(HANDOFF_DIR)/lane_pair/lane_pair.lef $(HANDOFF_MACRO_LEFS)
HANDOFF_CHAINS_lane_pair          := 6
HANDOFF_CHAINS_murmanite_dll      := 29

handoff-reports:
	mkdir -p $(HANDOFF_DIR)/reports
	$(foreach level,$(HANDOFF_LEVELS), \
	  $(PYTHON) scripts/handoff/floorplan.py --def $(BUILD)/$(level)/final.def \
	    $(addprefix --lef ,$(HANDOFF_REPORT_LEFS_$(level))) > $(HANDOFF_DIR)/reports/floorplan_$(level).txt && \
	  $(PYTHON) scripts/handoff/scan_chains.py --netlist $(HANDOFF_DIR)/$(level)/$(level).v --top $(level) \
	    --chains $(HANDOFF_CHAINS_$(level)) > $(HANDOFF_DIR)/reports/scan_chains_$(level).txt && ) true
	tail -n 1 $(HANDOFF_DIR)/reports/scan_chains_*.txt

# ----------------------------------------------------------------------------
# Opens
# ----------------------------------------------------------------------------

# Every open writes its log with a first line naming the tool and the files
# it opens, and its exit status beside it. A failed open does not stop the
# others, and the manifest judges them all.
HANDOFF_STA_OPENS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
                       $(HANDOFF_OPENS)/sta_$(level)_$(corner)_$(mode).log)))
HANDOFF_OTHER_OPENS := $(HANDOFF_OPENS)/liberty.log $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OPENS)/lef_$(level).log \
                       $(HANDOFF_OPENS)/gds_$(level).log)

HANDOFF_BLOCK_LIBS_lane_pair     :=
HANDOFF_BLOCK_LIBS_murmanite_dll  = $(HANDOFF_DIR)/lane_pair/lane_pair_$(1).lib

# The top's sessions link the partition's Liberty view of their corner.
define handoff_sta_open
$(HANDOFF_OPENS)/sta_$(1)_$(2)_$(3).log:
	echo "opens: sta $(1)/$(1).v $(1)/$(1)_$(2).spef $(1)/$(1)_$(3).sdc $(if $(filter murmanite_dll,$(1)),lane_pair/lane_pair_$(2).lib)" > $$@
	FLOW_DIR=$(FLOW_DIR) LEVEL=$(1) CORNER=$(2) MODE=$(3) BLOCK_LIBS="$(call HANDOFF_BLOCK_LIBS_$(1),$(2))" \
	NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(3).sdc \
	$$(STA) scripts/handoff/open_sta.tcl >> $$@ 2>&1; echo $$$$? > $$(@:.log=.status)
endef

$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
  $(eval $(call handoff_sta_open,$(level),$(corner),$(mode))))))

HANDOFF_LIBERTY ?= $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(level) $(level)/$(level)_$(corner).lib))

$(HANDOFF_OPENS)/liberty.log:
	echo "opens: sta $(filter %.lib,$(HANDOFF_LIBERTY))" > $@
	cd $(HANDOFF_DIR) && LIBERTY="$(HANDOFF_LIBERTY)" $(STA) $(CURDIR)/scripts/handoff/open_liberty.tcl >> $(CURDIR)/$@ 2>&1; \
	  echo $$? > $(CURDIR)/$(@:.log=.status)

$(HANDOFF_OPENS)/lef_%.log:
	echo "opens: openroad $*/$*.lef" > $@
	FLOW_DIR=$(FLOW_DIR) DESIGN=$* LEF=$(HANDOFF_DIR)/$*/$*.lef \
	$(OPENROAD) scripts/handoff/open_lef.tcl >> $@ 2>&1; echo $$? > $(@:.log=.status)

# The kit has no layout for the SRAM abstracts, which stay empty in the GDS.
$(HANDOFF_OPENS)/gds_%.log:
	echo "opens: klayout $*/$*.gds" > $@
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd gds_file=$(HANDOFF_DIR)/$*/$*.gds -rd design=$* \
	  -rd lef_file=$(HANDOFF_DIR)/$*/$*.lef -rd 'allow_empty=fake.*' \
	  -r scripts/handoff/open_gds.py >> $@ 2>&1; echo $$? > $(@:.log=.status)

handoff-opens: $(HANDOFF_STA_OPENS) $(HANDOFF_OTHER_OPENS)

# ----------------------------------------------------------------------------
# Whole hand-off
# ----------------------------------------------------------------------------

# The stage rules are never entered: the final files are taken as the build
# holds them, and the stamp check records whether make would rebuild them.
# A hand-off of some levels only ends in an error, after its manifest. The
# previous hand-off is removed first, so that a failed one leaves none.
HANDOFF_LEFT_OUT := $(filter-out $(HANDOFF_LEVELS),$(LEVELS))

handoff:
	@start=$$(date +%s); rm -rf $(HANDOFF_DIR); \
	$(MAKE) --no-print-directory handoff-inputs && \
	$(MAKE) --no-print-directory handoff-take && \
	$(MAKE) --no-print-directory handoff-stamps && \
	$(MAKE) --no-print-directory handoff-views && \
	$(MAKE) --no-print-directory handoff-reports && \
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-opens && \
	$(PYTHON) scripts/handoff/manifest.py --files $(HANDOFF_DIR)/files.tsv --stamps $(HANDOFF_DIR)/stamps.tsv \
	  --opens $(HANDOFF_OPENS) --out $(HANDOFF_DIR)/manifest.csv; \
	status=$$?; echo "handoff: $$(( $$(date +%s) - start )) s"; \
	$(if $(HANDOFF_LEFT_OUT),echo "handoff: FAILED as a partial hand-off without $(HANDOFF_LEFT_OUT)"; status=1;) \
	exit $$status

.PHONY: handoff handoff-inputs handoff-take handoff-stamps handoff-reports handoff-views handoff-opens

# ----------------------------------------------------------------------------
# Self-test on spoiled views
# ----------------------------------------------------------------------------

# Copies of the partition's views are spoiled one way each: the GDS cut
# short, the LEF's pins removed, the Liberty cut short and the SPEF cut
# short. Every open must fail, and so must the manifest. A netlist whose
# first scan input is tied low must fail the chain trace, and a build
# folder without a final database must stop the hand-off.
HANDOFF_CHECK := $(BUILD)/check/handoff

handoff-selftest:
	@rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)/lane_pair $(HANDOFF_CHECK)/opens $(HANDOFF_CHECK)/empty
	@head -c 4000000 $(PARTITION_GDS) > $(HANDOFF_CHECK)/lane_pair/lane_pair.gds
	@sed '/^  PIN /,/^  END /d' $(PARTITION_ROUTED_LEF) > $(HANDOFF_CHECK)/lane_pair/lane_pair.lef
	@head -n 2000 $(PARTITION_ROUTED_LIB) > $(HANDOFF_CHECK)/lane_pair/lane_pair_ss.lib
	@head -c 20000000 $(BUILD)/lane_pair/final.spef > $(HANDOFF_CHECK)/lane_pair/lane_pair_ss.spef
	@cp $(BUILD)/lane_pair/final.v $(HANDOFF_CHECK)/lane_pair/lane_pair.v
	@cp $(BUILD)/lane_pair/final_func.sdc $(HANDOFF_CHECK)/lane_pair/lane_pair_func.sdc
	@for name in lane_pair.gds lane_pair.lef lane_pair_ss.lib lane_pair_ss.spef lane_pair.v lane_pair_func.sdc; do \
	  printf 'lane_pair/%s\tlane_pair\tselftest\tss\tspoiled copy\tnone\tnone\n' $$name >> $(HANDOFF_CHECK)/files.tsv; \
	done
	@printf 'lane_pair\tcurrent\n' > $(HANDOFF_CHECK)/stamps.tsv
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) HANDOFF_DIR=$(HANDOFF_CHECK) HANDOFF_LEVELS=lane_pair HANDOFF_CORNERS=ss \
	  HANDOFF_MODES=func HANDOFF_LIBERTY="lane_pair lane_pair/lane_pair_ss.lib" \
	  $(addprefix $(HANDOFF_CHECK)/opens/,sta_lane_pair_ss_func.log liberty.log lef_lane_pair.log gds_lane_pair.log) \
	  > $(HANDOFF_CHECK)/opens.log 2>&1
	@$(PYTHON) scripts/handoff/manifest.py --files $(HANDOFF_CHECK)/files.tsv --stamps $(HANDOFF_CHECK)/stamps.tsv \
	  --opens $(HANDOFF_CHECK)/opens --out $(HANDOFF_CHECK)/manifest.csv > $(HANDOFF_CHECK)/manifest.log 2>&1; \
	  status=$$?; grep '^failed' $(HANDOFF_CHECK)/manifest.log; \
	  if [ $$status -ne 0 ] && [ $$(grep -c '^failed' $(HANDOFF_CHECK)/manifest.log) -eq 6 ]; then \
	    echo "selftest: every spoiled view failed to open"; \
	  else \
	    echo "selftest: a spoiled view opened, or the manifest passed"; exit 1; \
	  fi
	@sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(BUILD)/lane_pair/final.v > $(HANDOFF_CHECK)/lane_pair_tied.v
	@$(PYTHON) scripts/handoff/scan_chains.py --netlist $(HANDOFF_CHECK)/lane_pair_tied.v --top lane_pair \
	  --chains 6 > $(HANDOFF_CHECK)/scan_chains.log 2>&1; \
	  status=$$?; grep -v '^chain ' $(HANDOFF_CHECK)/scan_chains.log; \
	  if [ $$status -ne 0 ] && grep -q '^chain .* stopped at undriven net' $(HANDOFF_CHECK)/scan_chains.log; then \
	    echo "selftest: the tied scan input broke its chain in the trace"; \
	  else \
	    echo "selftest: the tied scan input was not caught"; exit 1; \
	  fi
	@$(MAKE) --no-print-directory BUILD=$(HANDOFF_CHECK)/empty HANDOFF_LEVELS=lane_pair \
	  HANDOFF_RUN_lane_pair=none HANDOFF_COMMIT_lane_pair=none handoff-inputs > $(HANDOFF_CHECK)/inputs.log 2>&1; \
	  status=$$?; cat $(HANDOFF_CHECK)/inputs.log; \
	  if [ $$status -ne 0 ] && grep -q 'FAILED lane_pair: no final database' $(HANDOFF_CHECK)/inputs.log; then \
	    echo "selftest: the missing database stopped the hand-off"; \
	  else \
	    echo "selftest: the missing database was not caught"; exit 1; \
	  fi

.PHONY: handoff-selftest
