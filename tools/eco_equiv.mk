# Equivalence of each ECO's routed netlist with its patched RTL in eqcheck

.PHONY: eco1-equiv eco2-equiv

# ECO_EQUIV_NETLIST and ECO_EQUIV_OUT put another netlist to the proof, such as a faulty copy.
ECO_EQUIV_THREADS ?= 4
ECO_EQUIV_BUDGET ?= 900
ECO_EQUIV_LIB = $(or $(PLATFORM_DIR),$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7)/lib/NLDM

# eqcheck finds no partner for the registers behind the clock tree's copied clock gates
# and buffers, on the routed base as well, so the routed netlist is first folded back to
# the clocks of synthesis by flow/eco/merge_clock_tree.py, which checks that each copied
# gate has its original's enable. The reference is written from the patched tree's own
# file list, whose paths are absolute, and the proof runs in the real folder, since eqcheck
# refuses a path through a link and inputs in its working folder. Before the proof the
# patched RTL must still have the SHA-256 sums that its synthesis recorded, and the routed
# netlist must be newer than that synthesis. Only exit 0 of eqcheck passes: 1 is a
# difference, 2 no answer in the budget.
define eco_equiv
$(1)-equiv: $(BUILD)/eco/$(1)/final/ffd_top.v $(BUILD)/eco/$(1)/synth/ffd_top.v
	@set -euo pipefail; \
	out=$$$$(realpath -m $$(or $$(ECO_EQUIV_OUT),$(BUILD)/eco/$(1)/equiv)); \
	synth=$(BUILD)/eco/$(1)/synth; \
	netlist=$$(or $$(ECO_EQUIV_NETLIST),$(BUILD)/eco/$(1)/final/ffd_top.v); \
	lib_dir=$$$$(realpath -e $(ECO_EQUIV_LIB)); \
	test -f $$$$synth/stages/hints.lec -a -f $$$$synth/inputs.sha256 -a -f $(BUILD)/eco/$(1)/design.json \
	  || { echo "$(1)-equiv: the synthesis of $(1) is missing"; exit 6; }; \
	grep -E '  .*/src/rtl/.*\.sv$$$$' $$$$synth/inputs.sha256 | sha256sum --check --quiet --strict \
	  || { echo "$(1)-equiv: the patched RTL differs from what synthesis read, so it must run again"; exit 6; }; \
	test $$$$netlist -nt $$$$synth/stages/hints.lec \
	  || { echo "$(1)-equiv: $$$$netlist is older than its synthesis, so the layout must run again"; exit 6; }; \
	rm -rf $$$$out && mkdir -p $$$$out/in; \
	(cd $(BUILD)/eco/$(1) && python3 $(CURDIR)/flow/sources.py $$$$out/sources.f); \
	libs=(); \
	for vt in LVT RVT SLVT; do \
	  for group in INVBUF_$$$${vt}_SS_nldm_220122.lib.gz SIMPLE_$$$${vt}_SS_nldm_211120.lib.gz \
	    AO_$$$${vt}_SS_nldm_211120.lib.gz OA_$$$${vt}_SS_nldm_211120.lib.gz SEQ_$$$${vt}_SS_nldm_220123.lib; do \
	    libs+=(--lib $$$$lib_dir/asap7sc7p5t_$$$$group); \
	  done; \
	done; \
	for macro in fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128; do libs+=(--lib $$$$lib_dir/$$$$macro.lib); done; \
	gatesyn ref --top ffd_top "$$$${libs[@]}" --threads $(ECO_EQUIV_THREADS) --remove-port scan_out \
	  --findings $$$$out/in/findings.txt -o $$$$out/in/ref.v -f $$$$out/sources.f > $$$$out/ref.log 2>&1 \
	  || { tail -n 20 $$$$out/ref.log; echo "$(1)-equiv: the reference was not written"; exit 6; }; \
	unexpected=$$$$(awk '$$$$1 !~ /^(wire|memory|module|file|box|x|undriven|full_case|parallel_case|warning)$$$$/' $$$$out/in/findings.txt); \
	if [ -n "$$$$unexpected" ]; then echo "$$$$unexpected" | head -n 10; echo "$(1)-equiv: the reference has findings that the job does not cover"; exit 6; fi; \
	libraries=$$$$(for lib in "$$$${libs[@]}"; do [ "$$$$lib" = --lib ] || echo $$$$lib; done); \
	python3 flow/eco/merge_clock_tree.py $$$$netlist $$$$out/clocks_merged.v --clock clk_core --clock clk_apb \
	  --liberty $$$$libraries || { echo "$(1)-equiv: the clock tree could not be folded back"; exit 6; }; \
	python3 tools/equiv/strip_netlist.py $$$$out/clocks_merged.v $$$$out/in/net.v --remove-port scan_out --drop-cell TAPCELL_ASAP7_75t_R; \
	cp -r $$$$synth/stages $$$$out/in/stages; \
	sed -e "s|@LIB_DIR@|$$$$lib_dir|" -e "s|@THREADS@|$(ECO_EQUIV_THREADS)|" -e "s|@BUDGET@|$(ECO_EQUIV_BUDGET)|" \
	  tools/equiv/job.yaml.in > $$$$out/job.yaml; \
	start=$$$$(date +%s); status=0; \
	(cd $$$$out && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$$$$?; \
	grep -E "Verdict|Found difference|diagnosis" $$$$out/eqcheck.out | head -n 20 || true; \
	echo "$(1)-equiv: eqcheck exit $$$$status after $$$$(( $$$$(date +%s) - start )) s (0 equivalent, 1 not equivalent, 2 no answer), report in $$$$out"; \
	exit $$$$status
endef

$(eval $(call eco_equiv,eco1))
$(eval $(call eco_equiv,eco2))

# ECO 2's proof for make signoff. A proof that ends without an answer (eqcheck exit 2) is not
# a pass: it lets the sign-off run of ECO 2 go on only while signoff/pending lists ECO 2's
# equivalence as open, and says so. A difference, or any other failure, stops the target.
.PHONY: eco2-equiv-or-open
PENDING ?= signoff/pending
eco2-equiv-or-open:
	@mkdir -p $(BUILD)/eco
	@set -o pipefail; status=0; $(MAKE) eco2-equiv 2>&1 | tee $(BUILD)/eco/eco2-equiv.log || status=$$?; \
	if [ $$status -ne 0 ]; then \
	  if grep -q 'eco2-equiv: eqcheck exit 2 ' $(BUILD)/eco/eco2-equiv.log && grep -q '^ffd-eco2:equiv' $(PENDING); then \
	    echo "eco2-equiv: no answer, so ECO 2 is not proved equal to its patched RTL; signoff/pending lists ECO 2's equivalence as open"; \
	  else \
	    echo "eco2-equiv: failed"; exit 1; \
	  fi; \
	fi
