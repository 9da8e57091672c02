# Scan shift and four-state simulations

SIM_THREADS ?= 2
# the routed databases, as sign-off reads them
SCAN_SLICE ?= build/comoe_slice/6_final.odb
SCAN_TOP ?= build/comoe_d2d/6_final.odb

.PHONY: scan-sim scan-sim-slice scan-sim-top xsim

scan-sim: scan-sim-slice scan-sim-top

scan-sim-slice:
	$(PYTHON) scripts/scan_shift.py $(SCAN_SLICE) --out build/scan_sim/comoe_slice --simulator icarus

# At the slice's rate Icarus would take about half an hour over the strip, so
# the top runs in Verilator. Every PHY input must stay low while the chains
# shift.
scan-sim-top:
	$(PYTHON) scripts/scan_shift.py $(SCAN_TOP) $(SCAN_SLICE) --out build/scan_sim/comoe_d2d \
	  --simulator verilator --threads $(SIM_THREADS) --held-low u_phy/rst_n --held-low u_phy/reg_req \
	  --held-low u_phy/reg_write --held-low u_phy/reg_addr --held-low u_phy/reg_wdata --held-low u_phy/tx_data

xsim:
	$(PYTHON) scripts/xprop_sim.py --out build/xsim
