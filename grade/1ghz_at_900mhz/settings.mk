# rcs release 1.4: the routed layout of release 1.3 with 900 MHz constraints. The layout and its
# settings are release 1.3's; only the constraints differ.

include grade/1ghz/settings.mk

export SDC_FILE = grade/1ghz_at_900mhz/rcs_func.sdc
export SHIFT_SDC_FILE = grade/1ghz_at_900mhz/rcs_shift.sdc
