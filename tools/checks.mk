# ============================================================================
# checks.mk : simulator and timer command lines of the checks
# ============================================================================

# The simulator is four-state by default, so an unknown that reaches an output
# stays unknown.  The harness exits 1 on an $error.
# $(call xprop_sim,FILE_LIST,TOP,LOG[,PLUSARGS])
define xprop_sim
$(POPPY) sim -f $(1) --top $(2) --seed 1 --threads $(CHECK_THREADS) $(4) > $(3) 2>&1
endef

# Timing sessions of the checks across both levels, one corner each.  The
# session's own settings come in the environment.
# $(call timing_session,SCRIPT,LOG)
define timing_session
PLATFORM_DIR='$(PLATFORM_DIR)' LIBS_SS='$(LIBS_SS)' LIBS_FF='$(LIBS_FF)' LIBS_TT='$(LIBS_TT)' \
$(LAYPNR) -threads $(FLAT_THREADS) -no_splash -exit $(1) > $(2) 2>&1
endef
