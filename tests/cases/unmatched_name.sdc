# Constraint on a port that does not exist

source constraints/gdr_chain_func.sdc

# kept_dta is a misspelling of kept_data, so this exception matches nothing.
set_false_path -to [get_ports {kept_dta[*]}]
