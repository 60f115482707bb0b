# 1.0 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# power at the workload from release 2.1, with the fixed per-macro figures included
[[goal]]
figure = "power_mw"
max = 93.0
