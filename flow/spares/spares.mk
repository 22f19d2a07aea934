# ----------------------------------------------------------------------------
# spares.mk : spare cell clusters of the 1,125 MHz grade
# ----------------------------------------------------------------------------

# Levels that take spare clusters after routing
SPARE_FOLDERS := tue_bank_1125 tue_norm_1125 tue_top_1125

# About 1% of a level's own cells, in clusters about 20 um apart. The
# clusters take the gaps of the fill, so the placed cells stay as routed.
SPARE_SHARE := 0.01
SPARE_PITCH := 20

# A spare flop joins a leaf clock net only if the level's first and last
# clock arrivals stay within this many ps, because the top's tree is
# balanced on the partitions' insertion delays.
SPARE_CLOCK_TOLERANCE := 0.1

# The top's extra clusters, as module instance and count, beside the
# register block and the capture logic that feeds the crossbar, where ECO 1's
# cells went
spare_anchors_tue_top_1125 := u_regs:3 u_capture:2

spare_settings = share=$(SPARE_SHARE) pitch=$(SPARE_PITCH) clock_tolerance=$(SPARE_CLOCK_TOLERANCE) \
  anchors=$(spare_anchors_$(1))
