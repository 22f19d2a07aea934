# ----------------------------------------------------------------------------
# typical_reference_at_slow.sed : bank func slow SDC, typical reference
# ----------------------------------------------------------------------------
# Deliberate bad input. The slow SDC is the typical one with its comments
# relabelled, so its budgets count from the register that sign-off names at
# TT, not at SS. The registers' arrivals may lie within the 1 ps tolerance,
# so the check must catch the register by name.
#
# level:  tue_bank
# file:   tue_bank_func_slow.sdc
# from:   tue_bank_func_typical.sdc
# modes:  func
# expect: mode=func corner=SS error="tue_bank_func_slow\.sdc counts clk from .*, sign-off's SS constraints

/^#/s/typical/slow/g
