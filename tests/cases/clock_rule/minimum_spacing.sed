# ----------------------------------------------------------------------------
# minimum_spacing.sed : clock rule cut to the minimum spacing
# ----------------------------------------------------------------------------
# Deliberate bad input. Every layer of every rule in NONDEFAULTRULES gets
# the minimum spacing of the ASAP7 technology LEF, in DEF units of 1 nm, so
# each clock net still names a rule but none is twice the minimum.
#
# expect: below 2

/^NONDEFAULTRULES/,/^END NONDEFAULTRULES/{
s/\(+ LAYER M[123] .*SPACING \)[0-9][0-9]*/\118/
s/\(+ LAYER M[45] .*SPACING \)[0-9][0-9]*/\124/
s/\(+ LAYER M[67] .*SPACING \)[0-9][0-9]*/\132/
s/\(+ LAYER M[89] .*SPACING \)[0-9][0-9]*/\140/
s/\(+ LAYER Pad .*SPACING \)[0-9][0-9]*/\12000/
}
