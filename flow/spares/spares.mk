# ----------------------------------------------------------------------------
# spares.mk : spare cell clusters of the 1,125 MHz grade
# ----------------------------------------------------------------------------

# Levels that take spare clusters after routing
SPARE_FOLDERS := tue_bank_1125 tue_norm_1125 tue_top_1125 tue_bank_1125_r2 tue_norm_1125_r2 tue_top_1125_r2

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
spare_anchors_tue_top_1125    := u_regs:3 u_capture:2
spare_anchors_tue_top_1125_r2 := u_regs:3 u_capture:2

# The grade entry's own settings (flow/grades.mk) enter only where it has them,
# so that release 1.3's stamps stay as they were.
spare_settings = share=$(SPARE_SHARE) pitch=$(SPARE_PITCH) clock_tolerance=$(SPARE_CLOCK_TOLERANCE) \
  anchors=$(spare_anchors_$(1)) \
  $(if $(spare_ungated_$(grade_$(1))),ungated=$(spare_ungated_$(grade_$(1)))) \
  $(if $(call spare_regions,$(1)),regions=$(call spare_regions,$(1)))

# The grade's extra regions belong to its top.
spare_regions = $(if $(filter tue_top,$(module_$(1))),$(spare_regions_$(grade_$(1))))
