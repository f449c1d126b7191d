# OUTLINE EQUIVALENCE
# The narrow outline's final netlist against the base outline's, in functional mode. Neither is
# built here: run it after both outlines reach final (make pin-compare PIN_STAGE=final does that).
.PHONY: equiv-outlines equiv-outlines-fault equiv-outlines-metal equiv-outlines-metal-fault

CHECK_THREADS ?= 4
OUTLINE_NETLISTS := build/base/final/$(TOP).v build/narrow/final/$(TOP).v
OUTLINES_WORK ?= build/narrow/equiv-outlines

equiv-outlines: $(OUTLINE_NETLISTS)
	env THREADS=$(CHECK_THREADS) tools/eqcheck/outlines $(OUTLINE_NETLISTS) $(OUTLINES_WORK)

# Passes only when the proof finds the moved gate input in the damaged copy.
equiv-outlines-fault: $(OUTLINE_NETLISTS)
	@status=0; \
	env THREADS=$(CHECK_THREADS) tools/eqcheck/outlines $(OUTLINE_NETLISTS) $(OUTLINES_WORK)-fault --damage \
	    || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -Eq '"verdict": ?"NOT-EQUIVALENT"' $(OUTLINES_WORK)-fault/report.json; then \
	    echo "equiv-outlines-fault: the damaged copy was not found different (exit $$status)"; exit 1; \
	fi
	@echo "equiv-outlines-fault: the damaged copy fails as it should"

# OUTLINE EQUIVALENCE OF A METAL-ONLY CHANGE
# Each outline uses its own nearest spares, so the used spare flops are paired by their role in
# the two tables of used spares.
METAL_NETLISTS := build/base-metal/final/$(TOP).v build/narrow-metal/final/$(TOP).v
USED_SPARE_TABLES := build/base-metal/connect/used_spares.csv build/narrow-metal/connect/used_spares.csv
METAL_OUTLINES_WORK ?= build/narrow-metal/equiv-outlines

equiv-outlines-metal: $(METAL_NETLISTS)
	env THREADS=$(CHECK_THREADS) tools/eqcheck/outlines $(METAL_NETLISTS) $(METAL_OUTLINES_WORK) --pair $(USED_SPARE_TABLES)

# Passes only when the proof fails without the pairing (finding E3's case) and with a moved gate
# input in the paired copy.
equiv-outlines-metal-fault: $(METAL_NETLISTS)
	@for damage in unpaired:"" damaged:"--damage --pair $(USED_SPARE_TABLES)"; do \
	    work=$(METAL_OUTLINES_WORK)-$${damage%%:*}; status=0; \
	    env THREADS=$(CHECK_THREADS) tools/eqcheck/outlines $(METAL_NETLISTS) $$work $${damage#*:} || status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -Eq '"verdict": ?"NOT-EQUIVALENT"' $$work/report.json; then \
	        echo "equiv-outlines-metal-fault: the $${damage%%:*} copy was not found different (exit $$status)"; exit 1; \
	    fi; \
	done
	@echo "equiv-outlines-metal-fault: the unpaired and the damaged copies fail as they should"

# RELEASE EQUIVALENCE
# This checkout's RTL against the RTL of an earlier commit: make equiv-release RELEASE_REF=COMMIT.
.PHONY: equiv-release

RELEASE_REF ?=
RELEASE_WORK ?= build/equiv-release

equiv-release:
	@if [ -z "$(RELEASE_REF)" ]; then echo "equiv-release: name the earlier commit with RELEASE_REF"; exit 1; fi
	env THREADS=$(CHECK_THREADS) tools/eqcheck/release $(RELEASE_REF) $(RELEASE_WORK)
