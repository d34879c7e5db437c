# Block top before setup repair after placement

# Hold scan_en at 0 for this repair
#
# The flow's constraints leave scan_en free, so that hold repair after the
# clock tree also covers the shift paths. Here it would put the enable's
# paths into the lanes' receive side first, which have no bound at this
# level and no fix, and the repair would stop before the functional paths.
set_case_analysis 0 [get_ports scan_en]
