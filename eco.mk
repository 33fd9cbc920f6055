# ----------------------------------------------------------------------------
# eco.mk    Functional change 1: patched source copy
# ----------------------------------------------------------------------------
# The released rtl/, tb/, model/ and tests/ stay as they are. The change's
# patches in eco/ are applied in order to a copy under
# build/acl_top_eco1/source, which designs/acl_top_eco1.json names.

ECO1_SOURCE  := build/acl_top_eco1/source
ECO1_PATCHES := eco/eco1_rtl.patch $(wildcard eco/eco1_model.patch) $(wildcard eco/eco1_bench.patch)
ECO1_COPIED  := $(shell find rtl tb model tests -type f -not -name '*.pyc' -not -path '*/__pycache__/*' 2>/dev/null | sort)

build/acl_top_eco1/stamps/source.sha: FORCE
	$(STAGE) $@ --inputs $(ECO1_COPIED) $(ECO1_PATCHES) \
	  -- sh -c 'rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE) && \
	            cp -r rtl tb model tests $(ECO1_SOURCE)/ && \
	            for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SOURCE) < $$patch || exit 1; done'

.PHONY: eco1-source
eco1-source: build/acl_top_eco1/stamps/source.sha
