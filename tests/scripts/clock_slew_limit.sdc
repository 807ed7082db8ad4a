source constraints/lavenham_mcc_func.sdc

# LIMIT THAT NO TREE MEETS
# 20 ps on every clock path, far below any buffer's output slew on this kit, so the slew measurement must fail.
set_max_transition -clock_path 0.02 [all_clocks]
