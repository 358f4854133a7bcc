# synthesis: gatesyn, by its own Tcl script
SYNTH_VERSION := gatesyn --version
synthesize = THREADS=$(THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }; \
	if grep 'SDC-002' $(1)/synth.log; then echo "synthesis: a constraint names nothing"; exit 1; fi

# layout: laypnr runs the flow's OpenROAD scripts
LAYOUT_VERSION := laypnr -version
layout = FLOW_HOOK=tools/hooks/layout.tcl laypnr -exit $(1) > $(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }

# a layout log fails on a constraint that matches nothing
check_layout_log = tools/check_log.sh $(1)

# equivalence: eqcheck, against gatesyn's reference of the rtl
EQUIV_VERSION := eqcheck --version
equivalence = THREADS=$(THREADS) tools/equivalence.sh $(1) $(2) $(3) $(4) > $(3).log 2>&1 \
	|| { tail -20 $(3).log; exit 1; }

# simulation: poppy
SIM_VERSION := poppy --version
