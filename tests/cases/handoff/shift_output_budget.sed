# ----------------------------------------------------------------------------
# shift_output_budget.sed : bank shift slow SDC, output budget 10 ps longer
# ----------------------------------------------------------------------------
# Deliberate bad input. Every output of tue_bank takes the shift budget of
# 3470 ps. Here it reads 3480 ps, so the worst shift setup path, which ends
# at an output, must come out 10 ps below sign-off's.
#
# level:  tue_bank
# file:   tue_bank_shift_slow.sdc
# modes:  shift
# expect: mode=shift corner=SS .* setup_diff_ps=-(9\.9|10\.0)

s/^set_output_delay 3470\.0000 \(.* -max \)/set_output_delay 3480.0000 \1/
