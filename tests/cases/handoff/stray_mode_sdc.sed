# ----------------------------------------------------------------------------
# stray_mode_sdc.sed : bank SDC for the func mode at no corner
# ----------------------------------------------------------------------------
# Deliberate bad input. A tue_bank_func.sdc beside the three corners' files
# would be taken for a view that holds at every corner, which none does. It
# is written from the slow SDC, so its content alone is good.
#
# level:  tue_bank
# file:   tue_bank_func.sdc
# from:   tue_bank_func_slow.sdc
# modes:  func
# expect: level=tue_bank error="tue_bank_func\.sdc serves no mode and corner"

/^#/s/_func_slow\.sdc/_func.sdc/
