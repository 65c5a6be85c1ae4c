.PHONY: interface-probe interface-probe-negative

# the figures of the interface description, measured on the mended RTL
interface-probe: r14-sources
	SIM_THREADS=$(or $(SIM_THREADS),1) scripts/interface_probe.sh $(R14_SOURCE)/rtl

# the RTL as delivered must fail the core reset cycles and the SLVERR window, which its shorter
# core reset moves, and the pause inside a group
interface-probe-negative: r14-sources eco2-sources
	SIM_THREADS=$(or $(SIM_THREADS),1) scripts/interface_probe.sh --expect-fail slverr,reset_ready,pause $(ECO2_SOURCE)/rtl
