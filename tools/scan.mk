# ============================================================================
# scan.mk : simulator command line of the scan shift check
# ============================================================================

# The netlists carry no time scale, so one is given for every file.  The
# simulator exits 1 on the testbench's $error.
# $(call scan_sim,FILE_LIST,TESTBENCH,LOG)
define scan_sim
$(POPPY) sim -f $(1) $(2) --top tb_scan_shift --timescale 1ps/1ps --seed 1 \
  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) > $(3) 2>&1
endef
