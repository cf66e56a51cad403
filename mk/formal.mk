# ============================================================================
# formal.mk  Formal proof of the transmit framer's carry storage
# ============================================================================

SBY               ?= sby
FORMAL_DIR        ?= $(BUILD)/formal
FORMAL_JOBS       ?= 4

FRAMER_CARRY_PASS := x8 x4x4 x2x4 x1x8 x8_reach x4x4_reach x2x4_reach x1x8_reach
FRAMER_CARRY_FAIL := wide_chunk

# ----------------------------------------------------------------------------
# Carry storage
# ----------------------------------------------------------------------------

# The proof tasks and the reach tasks must pass and wide_chunk must fail.
# A task that times out, ends unknown or in error fails the target.
formal-framer-carry:
	@mkdir -p $(FORMAL_DIR)
	rm -rf $(FORMAL_DIR)/tx_framer_carry_*
	@cd formal && nice -n 10 $(SBY) -f -j $(FORMAL_JOBS) \
	  --prefix $(abspath $(FORMAL_DIR))/tx_framer_carry tx_framer_carry.sby \
	  > $(abspath $(FORMAL_DIR))/tx_framer_carry.log 2>&1; \
	  status=0; \
	  for task in $(FRAMER_CARRY_PASS) $(FRAMER_CARRY_FAIL); do \
	    want=PASS; \
	    case " $(FRAMER_CARRY_FAIL) " in *" $$task "*) want=FAIL ;; esac; \
	    got=$$(awk '{ print $$1 }' $(abspath $(FORMAL_DIR))/tx_framer_carry_$$task/status 2>/dev/null); \
	    time=$$(grep -o 'Elapsed clock time.*' $(abspath $(FORMAL_DIR))/tx_framer_carry_$$task/logfile.txt 2>/dev/null | grep -o '([0-9]*)' | tr -d '()'); \
	    if [ "$$got" = "$$want" ]; then \
	      echo "PASS  $$task: $$got as expected, $$time s"; \
	    else \
	      echo "FAIL  $$task: $${got:-no status}, $$want expected (log in $(FORMAL_DIR)/tx_framer_carry_$$task)"; \
	      status=1; \
	    fi; \
	  done; \
	  exit $$status

.PHONY: formal-framer-carry
