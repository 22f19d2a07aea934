# ----------------------------------------------------------------------------
# helper_sourced.sed : bank func slow SDC that sources the sign-off helper
# ----------------------------------------------------------------------------
# Deliberate bad input. A hand-off SDC must read no file outside the
# hand-off folder, so this one must fail before any timing is compared.
#
# level:  tue_bank
# file:   tue_bank_func_slow.sdc
# modes:  func
# expect: names a path outside the hand-off folder

/^set_units /a\
source /opt/signoff/sdc.tcl
