# rcs modes of releases 1.0 and 1.1

[[mode]]
name = "func"
sdc = ["constraints/rcs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcs_shift.sdc"]
