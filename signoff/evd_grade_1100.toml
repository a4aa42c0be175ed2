# Modes of the 1.1 GHz grade evd_1100: the grade's period file, then the mode's SDC

[[mode]]
name = "func"
sdc = ["constraints/evd_grade_1100.sdc", "constraints/evd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evd_grade_1100.sdc", "constraints/evd_shift.sdc"]
