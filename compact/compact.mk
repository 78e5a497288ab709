# Awka-AME release 3.0: the compact derivative

COMPACT_BUILD = build/ame_compact
COMPACT_SRC = $(COMPACT_BUILD)/src
COMPACT_PATCHES = $(sort $(wildcard compact/rtl/*.patch))
COMPACT_MAKE = $(MAKE) --no-print-directory FLOW_SETTINGS=compact/settings.mk

.PHONY: compact-src

compact-src: $(COMPACT_SRC)/applied

# Copy the 2.2 source, then apply the patches of 3.0 in order. The copy is made again only when
# the 2.2 source or a patch of 3.0 changes in content.
$(COMPACT_BUILD)/src.inputs: FORCE $(LP_SRC)/applied $(COMPACT_PATCHES)
	@mkdir -p $(COMPACT_BUILD)
	@(cd $(LP_SRC) && find rtl tb model tests design.json -type f | sort | xargs sha256sum; cd $(CURDIR); \
	    sha256sum $(COMPACT_PATCHES) /dev/null) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "compact: sources changed"; fi

$(COMPACT_SRC)/applied: $(COMPACT_BUILD)/src.inputs
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/model $(LP_SRC)/tests $(LP_SRC)/design.json $(COMPACT_SRC)/
	rm -f $(COMPACT_SRC)/applied
	@for patch in $(COMPACT_PATCHES); do \
	    echo "compact: applying $$patch"; \
	    patch -p1 -s -N -d $(COMPACT_SRC) < $$patch || { echo "compact: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@if find $(COMPACT_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "compact: FAIL, rejected hunks"; exit 1; fi
	touch $@

# Layout stages of 3.0, through the flow of release 1.0 with the settings of 3.0
.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-groute compact-route compact-gds compact-ir
compact-synth compact-floorplan compact-place compact-cts compact-groute compact-route compact-gds compact-ir: compact-src
	$(COMPACT_MAKE) $(subst compact-,,$@)
