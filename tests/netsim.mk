# NETLIST SIMULATION MODELS
# The kit ships Verilog models of its RVT cells only. The LVT and SLVT cells share their logic, so
# run-time copies of the RVT models under the other flavours' names serve the netlist simulations.
# Every model file declares the same primitives, so each copy gives them a prefix of its own.
NETSIM_DIR = build/netsim
KIT_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

$(NETSIM_DIR)/cells.f: $(KIT_MODELS) tests/netsim.mk
	@mkdir -p $(@D)
	@rm -f $@.new
	@for model in $(KIT_MODELS); do \
	    name=$$(basename $$model .v); \
	    for flavour in R:RVT L:LVT SL:SLVT; do \
	        suffix=$${flavour%%:*}; vt=$${flavour#*:}; copy=$$(echo $$name | sed "s/_RVT_/_$${vt}_/"); \
	        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$suffix/g" -e "s/\baltos_/$${copy}_altos_/g" -e "s/_udp_def_altos_/_udp_def_$${copy}_altos_/g" $$model > $(@D)/$$copy.v; \
	    done; \
	done
	@for model in $(@D)/asap7sc7p5t_*.v; do echo "-v $$model" >> $@.new; done
	@for model in $(sort $(wildcard rtl/models/*.v)); do echo "-v $$model" >> $@.new; done
	@mv $@.new $@

.PHONY: netsim-cells
netsim-cells: $(NETSIM_DIR)/cells.f
