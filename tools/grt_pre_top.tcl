# ----------------------------------------------------------------------------
# grt_pre_top.tcl : top-level global-route hook, no crosstalk repair
# ----------------------------------------------------------------------------

# The repair after global routing buffers nets against crosstalk, which no
# limit asks for. At the top it put 7,156 buffers on the nets into and over
# the partitions, and global routing then failed on them (run P09).
set_signoff_parts -noise_cures 0
