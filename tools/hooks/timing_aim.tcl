# Repair and reports aim at sign-off's timing: the router's own setting.
set_signoff_aim
