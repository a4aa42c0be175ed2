# Modes of the 1.0 GHz grade of releases 1.2 and 1.3: the grade's period file, then the mode's SDC

[[mode]]
name = "func"
sdc = ["constraints/evd_grade_1000.sdc", "constraints/evd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evd_grade_1000.sdc", "constraints/evd_shift.sdc"]
