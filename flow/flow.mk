# Synthesis and layout targets for the top-level Makefile; the rules are in flow/Makefile.

.PHONY: synth place clean-flow

synth:
	$(MAKE) -f flow/Makefile synth

place:
	$(MAKE) -f flow/Makefile place

clean-flow:
	$(MAKE) -f flow/Makefile clean
