source constraints/lavenham_mcc_func.sdc

# Deliberate fault: no register of this name exists.
set_false_path -hold -to [get_pins u_no_such_unit.stage1_q/D]
