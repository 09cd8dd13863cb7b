# a squarer outline than the plan's
export CORE_ASPECT_RATIO = 1.4
