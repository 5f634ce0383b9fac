# ============================================================================
# latency.mk : simulator command line of the netlist latency check
# ============================================================================

# The netlists carry no time scale, so one is given for every file.  The
# simulator exits 1 on the testbench's $error.
# $(call latency_sim,FILE_LIST,TOP,LOG,PLUSARGS)
define latency_sim
$(POPPY) sim -f $(1) --top $(2) $(4) --timescale 1ps/1ps --seed 1 \
  --threads $(LATENCY_THREADS) --build-threads $(LATENCY_THREADS) > $(3) 2>&1
endef
