# ============================================================================
# stamp_check.mk  Stage stamps compared with the sources, never written
# ============================================================================

# Read after the Makefile, this replaces the stamp rule so that a stage
# stamp is only compared with the hash of its present inputs. The views it
# depends on must be given with -o, so that nothing is rebuilt.
define update_stamp
	@new=$$({ sha256sum $(1); echo '$(2)'; } | sha256sum); \
	if [ ! -f $@ ]; then echo "missing  $@"; \
	elif [ "$$new" = "$$(cat $@)" ]; then echo "current  $@"; \
	else echo "changed  $@"; fi
endef
