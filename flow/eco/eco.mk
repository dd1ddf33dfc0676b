# Release 1.2: STATUS.IDLE as a functional ECO on release 1.1's routed top
# (specification, "Release 1.2: STATUS.IDLE as a functional ECO").
#
# rtl/ and tb/ stay as at release 1.1; the change to them is kept as patches in
# eco/, which are applied here to copies under build/eco/src.
ECO := $(B)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch

$(ECO_SRC)/src.sum: FORCE
	$(call stamp,$(wildcard rtl/*.sv rtl/models/*.sv tb/*) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_SRC)/src.sum
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for p in $(ECO_PATCHES); do \
	  if [ -s $$p ]; then patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$p || exit 1; fi; \
	done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "eco: a patch left rejects"; exit 1; fi
	touch $@

eco-src: $(ECO_SRC)/applied

.PHONY: eco-src
