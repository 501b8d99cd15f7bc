PYTHON ?= python3
BUILD_REVB ?= build/revb
REVB_SRC := $(abspath $(BUILD_REVB))/src

.PHONY: revb-src revb-model

# REVISION B SOURCES
# Revision A's sources are frozen, so revision B is a copy of them with the ECO patches applied.
# Model, RTL and bench patches go first in that order, then any other patch by name.
REVB_TREES := rtl model tb tests doc design.json
REVB_FILES := $(shell find $(REVB_TREES) -type f ! -path '*/__pycache__/*' ! -path '*/.pytest_cache/*' ! -name '*.pyc' 2>/dev/null | LC_ALL=C sort)
REVB_FIRST := $(wildcard eco/model.patch eco/rtl.patch eco/tb.patch)
REVB_PATCHES := $(REVB_FIRST) $(filter-out $(REVB_FIRST),$(sort $(wildcard eco/*.patch)))

$(BUILD_REVB)/stamps/src: FORCE
	$(call stamp,$(REVB_PATCHES) /dev/null,sha256sum $(REVB_FILES); echo $(REVB_PATCHES); git --version)

# The ceiling keeps git apply from taking an enclosing checkout as its repository. Inside one it
# would skip every path of the patch without an error, and the copy would stay unpatched.
$(REVB_SRC)/.applied: $(BUILD_REVB)/stamps/src
	@test -n "$(REVB_FILES)" || { echo "revb-src: no revision A sources found"; exit 1; }
	rm -rf $(REVB_SRC)
	@mkdir -p $(REVB_SRC)
	@echo "copy $(words $(REVB_FILES)) files of revision A to $(REVB_SRC)"
	@tar -cf - $(REVB_FILES) | tar -xf - -C $(REVB_SRC)
	@for patch in $(REVB_PATCHES); do \
	  echo "git apply $$patch"; \
	  ( cd $(REVB_SRC) && GIT_CEILING_DIRECTORIES=$(abspath $(BUILD_REVB)) git apply $(CURDIR)/$$patch ) || exit 1; \
	done
	@touch $@

revb-src: $(REVB_SRC)/.applied

# MODEL OF REVISION B
revb-model: revb-src
	cd $(REVB_SRC) && $(PYTHON) -m pytest model -q -p no:cacheprovider
