# ============================================================================
# checks.mk : simulator command line of the four-state check
# ============================================================================

# The simulator is four-state by default, so an unknown that reaches an output
# stays unknown.  The harness exits 1 on an $error.
# $(call xprop_sim,FILE_LIST,TOP,LOG)
define xprop_sim
$(POPPY) sim -f $(1) --top $(2) --seed 1 --threads $(CHECK_THREADS) > $(3) 2>&1
endef
