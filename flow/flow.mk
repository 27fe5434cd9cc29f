# Synthesis and layout targets for the top-level Makefile; the rules are in flow/Makefile.

.PHONY: synth place clean-flow

synth:
	$(MAKE) -f flow/Makefile synth

place:
	$(MAKE) -f flow/Makefile place

clean-flow:
	$(MAKE) -f flow/Makefile clean

# past placement, outside CI
.PHONY: cts route-global

cts:
	$(MAKE) -f flow/Makefile cts

route-global:
	$(MAKE) -f flow/Makefile route-global

# detailed routing, and the filled block streamed to GDS
.PHONY: route gds

route:
	$(MAKE) -f flow/Makefile route

gds:
	$(MAKE) -f flow/Makefile gds
