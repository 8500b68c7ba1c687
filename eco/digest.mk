# =============================================================================
# digest.mk : production database digest and its check
# =============================================================================

ECO_BUILD          ?= build/eco
PYTHON_EXE         ?= python3
DIGEST_FILE        ?= eco/production_digest.txt
DIGEST_LIST        ?= $(ECO_BUILD)/production_instances.txt
DIGEST_DATABASE    ?= $(ECO_BUILD)/6_final.odb
DIGEST_GDS         ?= $(ECO_BUILD)/6_final.gds
DIGEST_CHECK_BUILD ?= $(ECO_BUILD)/digest_check

# The database is read on one thread while a second process hashes the GDS
DIGEST_OPENROAD = DIGEST_FILE=$(DIGEST_FILE) DIGEST_LIST=$(DIGEST_LIST) PYTHON_EXE=$(PYTHON_EXE) \
                  DIGEST_DATABASE=$(DIGEST_DATABASE) DIGEST_GDS=$(DIGEST_GDS) \
                  openroad -threads 1 -no_init

.PHONY: production_digest production_digest_check

# Neither target names a database as a prerequisite, so that neither can start
# a rebuild of the database that it describes or checks

# Written at the release from the kit update ECO's final database, and
# committed. The full instance list stays beside the database.
production_digest:
	@mkdir -p $(dir $(DIGEST_LIST)) $(ECO_BUILD)/logs
	DIGEST_MODE=write $(DIGEST_OPENROAD) -log $(ECO_BUILD)/logs/production_digest.log -exit eco/production_digest.tcl

# The metal-only flow's start against the committed digest
production_digest_check:
	@mkdir -p $(DIGEST_CHECK_BUILD)
	DIGEST_MODE=check DIGEST_CHECK_BUILD=$(DIGEST_CHECK_BUILD) \
	  $(DIGEST_OPENROAD) -log $(DIGEST_CHECK_BUILD)/production_digest_check.log -exit eco/production_digest.tcl
