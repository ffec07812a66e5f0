# Bad input for the shift capture check: the top's constraints with the APB registers cut from
# the core, as an asynchronous exception would do. The check must fail on it.
source constraints/acl_top.sdc
set_false_path -from [get_cells u_control.u_apb.*] -to [get_cells u_control.*]
set_false_path -from [get_cells u_control.*] -to [get_cells u_control.u_apb.*]
